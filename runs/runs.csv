run,level,stage,slice_views,cells,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,commit
slice_place_depth_16,rmc_slice,synth,,,,,,,,11002,uncommitted
slice_place_depth_16,rmc_slice,3_3_place_gp,,,-0.172,-0.495,0.008,0.194,,,uncommitted
slice_place_depth_16,rmc_slice,3_4_place_resized,,,-0.002,-0.002,0.008,,,,uncommitted
slice_place_depth_16,rmc_slice,3_place,,,0.000,0.000,0.008,,,11945,uncommitted
slice_place_depth_8,rmc_slice,synth,,,,,,,,6274,uncommitted
slice_place_depth_8,rmc_slice,3_place,,,0.000,0.000,0.008,,,6809,uncommitted
slice_place_3,rmc_slice,3_place,,48996,0.000,0.000,0.007,,,7059,6110af5
top_floorplan_stub,rmc_top,floorplan,stand-in,,,,,,,,uncommitted
top_synth_1,rmc_top,synthesis,stand-in,91934,,,,,,13078,uncommitted
top_synth_2,rmc_top,synthesis,stand-in,69334,,,,,,11703,uncommitted
top_place_1,rmc_top,floorplan (stopped in repair),stand-in,69334,-1.327,-12965.264,,,,,uncommitted
top_place_2,rmc_top,global placement (GPL-0119),stand-in,69334,,,,,,,uncommitted
top_place_3,rmc_top,global placement (scan stitch error),stand-in,69334,,,,,,,uncommitted
top_synth_3_hier_noabc,rmc_top,synthesis,stand-in,57878,,,,,,9277,uncommitted
top_synth_3_hier_speed,rmc_top,synthesis,stand-in,57738,,,,,,9266,uncommitted
top_synth_3_hier_area,rmc_top,synthesis,stand-in,59973,,,,,,9275,uncommitted
top_synth_3_flat_area,rmc_top,synthesis,stand-in,54312,,,,,,8915,uncommitted
top_synth_3_flat_area_adders,rmc_top,synthesis,stand-in,54765,,,,,,8937,uncommitted
top_synth_3_flat_speed,rmc_top,synthesis,stand-in,51878,,,,,,8872,uncommitted
top_synth_3_flat_speed_brent_kung,rmc_top,synthesis,stand-in,51767,,,,,,8830,uncommitted
top_place_4,rmc_top,placement (3_place),stand-in,58510,-0.711,-363.446,0.017,,,11527,uncommitted
top_synth_4,rmc_top,synthesis,stand-in,49535,,,,,,8713,7f026c4
top_place_5,rmc_top,placement (3_place),stand-in,53379,-0.055,-7.680,0.018,,,10581,7f026c4
top_place_6,rmc_top,placement (3_place),placed slice,,-0.065,-10.470,0.016,,,,6a129d9
top_place_7,rmc_top,placement (3_place),placed slice,54040,-0.107,-14.884,0.020,,,10663,f4f9081
top_synth_8,rmc_top,synthesis,placed slice,49772,,,,,,8740,bb3429c
top_place_8,rmc_top,placement (3_place),placed slice,52905,0.016,0.000,0.019,,,10588,bb3429c
slice_route_1,rmc_slice,4_1_cts (20 ps hold margin),,,,,-0.041,,,,uncommitted
slice_route_4,rmc_slice,3_place,,48996,,,,,,7059,e13d689
slice_route_4,rmc_slice,4_1_cts,,,0.000,0.000,0.010,,,,f8cf300
slice_route_4,rmc_slice,5_1_grt,,,0.002,0.000,0.010,0,,,f8cf300
slice_route_4,rmc_slice,5_2_route (first optimization pass),,,,,,,3303,,f8cf300
top_place_9,rmc_top,3_3_place_gp (RSZ-2008),placed slice,,,,,,,,uncommitted
top_place_10,rmc_top,3_place,placed slice,,-3.735,-34156.072,,,,,uncommitted
top_place_11,rmc_top,3_3_place_gp (RSZ-2008),placed slice,,,,,,,,uncommitted
top_place_12,rmc_top,3_place,placed slice,,-3.219,-31815.100,,,,,uncommitted
top_place_13,rmc_top,3_place,placed slice,,-0.745,-5834.113,,,,,uncommitted
top_place_14,rmc_top,3_place,placed slice,,-0.386,-0.642,,,,,uncommitted
top_place_15,rmc_top,3_place,placed slice,,-0.194,-0.222,,,,,f8cf300
top_cts_2,rmc_top,4_1_cts (stopped in setup repair),placed slice,,-5.447,,,,,,uncommitted
top_cts_3,rmc_top,4_1_cts (stopped in setup repair),slice after its tree,,-0.153,,,,,,uncommitted
top_cts_4,rmc_top,4_1_cts (stopped in hold repair),slice after its tree,,-0.024,-0.024,-0.187,,,,uncommitted
top_cts_5,rmc_top,4_1_cts (stopped in setup repair),slice after its tree,,-0.326,,,,,,uncommitted
top_cts_6,rmc_top,4_1_cts (stopped in hold repair),slice after its tree,,-0.084,-0.746,-0.446,,,,uncommitted
top_place_16,rmc_top,3_place (scan outputs behind test_mode),slice after its tree,,,,,,,,e4a8bfe
top_cts_7,rmc_top,4_1_cts (clock-balance stage; hold repair ended unable),slice after its tree,,-0.020,-1.231,-0.158,,,,e4a8bfe
top_cts_8,rmc_top,4_1_cts (one tree with -no_insertion_delay; stopped in hold repair),slice after its tree,,,,,,,,e4a8bfe
top_route_7,rmc_top,5_1_grt (stopped in setup repair at 7449 endpoints; WNS -0.072 at pwr_sw_good),slice after its tree,,-0.072,,,0,,,5df8353
slice_route_5,rmc_slice,5_route (detailed route to 0 violations from slice_route_4's global route),,,,,,0,0,13840,5df8353
top_route_8,rmc_top,5_2_route (stopped in the first pass: 10838 violations at 40%),slice after its tree,,,,,0,,,5df8353
slice_eco_6,rmc_slice,ECO on 5_route (stopped in the router's first pass: 3382 violations at 90%),,,,,,,,,a685117
top_route_9,rmc_top,5_2_route (first pass: 26837 violations; stopped in the second pass),slice after its tree,,,,,0,26837,,a685117
slice_swap_7,rmc_slice,Vt swap on 5_route (327 cells to SL; routing unchanged),,55283,0.014,0,0.0015,,0,7788,427a993
top_cts_9,rmc_top,4_1_cts (wide clock gates copied; chains stitched by branch; max_passes 40000),slice after its tree,,-0.0729,-0.089,0.0,,,,uncommitted
top_cts_10,rmc_top,4_1_cts (top_cts_9 with slice clock pins off during the tree),slice after its tree,,-0.0138,-0.0138,-0.0040,,,,uncommitted
top_cts_11,rmc_top,4_1_cts (top_cts_9 with constraints read again after the clock stages),slice after its tree,,-0.0729,-0.078,0.0,,,,uncommitted
top_cts_12,rmc_top,4_1_cts (top_cts_10 with an H of buffers for the slices),slice after its tree,,-0.0153,-0.091,0.0,,,,uncommitted
top_route_10,rmc_top,5_route (0 violations after 7 passes; 5 h 05 min at 10 threads),slice after its tree,,,,,0,0,,6a137e0
top_eco_11,rmc_top,5_4_eco (flow mode; stopped in setup repair on scan_en and test_mode paths),routed slice,,,,,,,,bc80938
top_eco_12,rmc_top,5_4_eco (func; hold repair stopped after 4420 passes at TNS -36.4 ns),routed slice,,-0.1091,-0.816,-0.1674,,,,bc80938
top_eco_13,rmc_top,5_4_eco (port buffers and wide port nets; router stopped with DRT-1231),routed slice,,,,,,,,bc80938
top_cts_13,rmc_top,4_1_cts (flow of 8cca2de on the routed slice views),routed slice,,0.0013,0.0,0.0,,,,78c634d
top_grt_13,rmc_top,5_1_grt (tree of top_cts_13),routed slice,,,,,0,,,78c634d
top_route_11,rmc_top,5_2_route (tree of top_cts_13; stopped in the second pass for the landing; 29703 violations after the first),routed slice,,,,,0,,,78c634d
top_eco_14,rmc_top,5_4_eco (port buffers and wide port nets; the retry after DRT-1231 looked the pin up without its escapes and stopped),routed slice,,,,,,,,e780a58
top_eco_15,rmc_top,5_4_eco (as top_eco_14 with the lookup fixed; the retry routed past DRT-1231; stopped in the first pass for the landing),routed slice,,,,,,,,6013a6b
slice_route_8,rmc_slice,3_place (density 0.55; slew margin 20%),,49564,,,,,,7113,57e618a
slice_route_8,rmc_slice,4_1_cts (3 data SRAMs on clock buffers of their own),,54466,0.0018,0.0,0.0100,,,7667,c7757d1
slice_route_8,rmc_slice,5_1_grt (625893 um),,54899,0.0001,0.0,0.0100,0,,7700,c7757d1
top_cts_14,rmc_top,4_1_cts (flow of 1b3b14c; slew margin 30%),slice after its tree,60169,0.0004,0.0,0.0100,,,11602,1b3b14c
top_grt_14,rmc_top,5_1_grt (1285654 um; own timing in func with placement parasitics),slice after its tree,60169,-0.0560,-0.215,-0.0081,0,,11602,1b3b14c
slice_route_8,rmc_slice,5_route and 6_final (0 violations after 8 passes; 3 h 41 min at 10 threads; 523215 um; 0 antenna violations),,54899,,,,0,0,7700,c7757d1
rmc_slice_route8,rmc_slice,signoff --only lock parasitics electrical slack clocks ir routing (before the swap; slew clean; clock slew 106.6 ps at 104 pins),,54899,-0.0396,-0.316,0.0027,,,7700,c7757d1
slice_swap_9,rmc_slice,Vt swap on 5_route of slice_route_8 (209 cells to SL; routing unchanged; own timing on sign-off's extraction),,54899,0.0136,0.0,0.0027,,,,c7757d1
slice_leaf_cts_1,rmc_slice,4_1_cts on slice_route_8's placement with leaves wider than 30 um split (112 leaves; 228 buffers; widest leaf 124.0 to 32.7 um; not routed),,,,,,,,,f7b9d0e
grid_probe_before,rmc_slice,grid probe of the grid of slice_route_8 (worst SRAM drop VDD 9.02 mV; VSS 10.47 mV; g_tag[1]),,,,,,,,,f7b9d0e
grid_probe_tag,rmc_slice,grid probe with the tag SRAMs' own M5 straps (worst SRAM drop VDD 1.74 mV; VSS 2.01 mV; g_tag[3]),,,,,,,,,f7b9d0e
rmc_slice_swap9,rmc_slice,signoff run in full on slice_swap_9 (SIGNOFF FAIL: 25 pass; ir and clocks open; record failed on the wire length figure of slice_route_5),,54899,0.0135,0.0,0.0027,,0,7700,c7757d1
slice_next_grt_1,rmc_slice,5_1_grt from a new floorplan grid (tag SRAM straps) through placement and tree (111 leaves split with 223 buffers; 637128 um; 689 hold buffers at global route),,,0.0010,0.0,0.0100,0,,,f7b9d0e
top_leaf_cts_1,rmc_top,4_1_cts of top_cts_14's placement with leaves wider than 30 um split (134 leaves; 239 buffers; 4 of them on the slices' H; leaves over 30 um 144 to 11; setup +0.35 ps; 3117 hold buffers),slice after its tree,,0.0004,0.0,0.0100,,,,e8589ca
top_grid_probe_before,rmc_top,grid probe of the top's grid of top_route_10 with 47.7 mW slices (VDD_SW worst 17.30 mV at g_slice[7]; mean 14.91 mV),,,,,,,,,8fa5224
top_grid_probe_m7,rmc_top,grid probe with M7 slice straps every 2.7 um and 5 um halfway M8 and M9 straps (VDD_SW worst 11.83 mV at g_slice[7]; mean 9.49 mV),,,,,,,,,bd70d0c
top_route_15,rmc_top,5_route and 6_final of top_grt_14 (0 violations after 8 passes: 30205 3937 2785 74 8 6 6 0; 4 h 41 min at 13 threads; 1146646 um; 856027 vias; 0 antenna violations; 7 clock nets renamed after routing),slice after its tree (routed slice of slice_swap_9 at finish),60169,,,,0,0,11602,1b3b14c
rmc_top_route15,rmc_top,signoff run on top_route_15 stopped for the landing before drc routing and record ended (slack and clocks fail; electrical and ir open; 21 checks pass; clock slew 161.2 ps at 46 pins; IR VDD_SW 2.48% VSS 2.17%),slice of slice_swap_9,60169,-0.1048,-3.796,-0.0223,,,11602,bd70d0c
slice_route_9,rmc_slice,5_route and 6_final (flow of f7b9d0e: tag SRAM grid and leaf split; 111 leaves split; 0 violations after seven passes: 22529 3461 2450 61 1 1 0; 1 h 27 min at 12 threads; 528327 um; 692292 vias; 0 antenna violations),,,0.0010,0.0,0.0100,0,0,,f7b9d0e
rmc_slice_route9,rmc_slice,signoff run in full on slice_route_9 before the swap (SIGNOFF FAIL: 24 pass; IR VDD 0.299% VSS 0.287% and clock slew 54.8 ps now pass; setup -21.7 ps at SS on 42 endpoints; record on the setup figure),,,-0.0217,-0.324,0.0033,,0,,f7b9d0e
slice_swap_10,rmc_slice,Vt swap on 5_route of slice_route_9 (384 cells; routing unchanged; own timing on sign-off's extraction of rmc_slice_route9),,,0.0164,0.0,0.0033,,,,f7b9d0e
top_place_16,rmc_top,3_place (boundary registers and port buffers; test_mode free in the flow's mode; timing-driven placement spread the spine's cells),slice_route_9 after its tree,,-0.1805,-18.017,,,,11634,4fddc3d
top_place_16a,rmc_top,3_place as top_place_16 without timing-driven placement (four groups),slice_route_9 after its tree,,-0.4471,-85.942,,,,11368,4fddc3d
top_cts_16,rmc_top,4_1_cts of top_place_16 (283 gate copies; 525 leaves split; repair stuck near -0.22 ns at 7639 endpoints in the flow's mode; stopped; own timing in func of the tree before its repair),slice_route_9 after its tree,,-0.3832,-67.741,-0.1561,,,12738,4fddc3d
top_cts_16b,rmc_top,4_1_cts of top_place_16 with CTS_CLUSTER_DIAMETER 20 (525 leaves split; stopped before repair),slice_route_9 after its tree,,,,,,,,4fddc3d
top_place_17,rmc_top,3_place (test_mode held at 0 in the flow's mode; 140 boundary registers; 493 port buffers),slice_route_9 after its tree,,0.0033,0.0,,,,,d16b018
top_cts_17,rmc_top,4_1_cts (54 gate copies; 140 leaves split with 254 buffers; 3115 hold buffers; slices' registers 701.1 ps against the ungated median 619.3),slice_route_9 after its tree,61598,-0.0369,-0.882,-0.0156,,,11772,d16b018
top_cts_17b,rmc_top,4_1_cts as top_cts_17 with the slice H fed from within 400 um (slices 698.0 ps against 641.5; change not kept),slice_route_9 after its tree,,,,,,,,d16b018
top_grt_17,rmc_top,5_1_grt of top_cts_17 (1292022 um; 0 antenna violations; own timing with placement parasitics),slice_route_9 after its tree,61598,-0.0369,-0.882,-0.0311,0,,11772,d16b018
top_cts_17c,rmc_top,4_1_cts as top_cts_17 with the slice H fed by a trunk of two buffers from the clk port (slices 733.9 ps against 619.9; change not kept),slice_route_9 after its tree,,,,,,,,d16b018
rmc_slice_swap10,rmc_slice,signoff run in full on slice_swap_10 (SIGNOFF PASS: 28 checks pass; setup +16.4 ps at SS; hold +3.3 ps at FF; IR VDD 0.299% VSS 0.287%; clock slew 54.8 ps; DRC 0 on 56 of 280 windows; 47.94 mW),,55399,0.0164,0.0,0.0033,,0,7786,f7b9d0e
top_route_17,rmc_top,5_2_route of top_grt_17 (31998 violations after the first pass in 46 min and 4126 after the second in 59 min at 10 threads; stopped in the third),slice_route_9 after its tree,61598,,,,0,,11772,d16b018
top_place_17a,rmc_top,3_place with a repair of test_mode's net in the placement hook (net left unbuffered; 2.78 ns; not kept),slice_route_9 after its tree,,,,,,,,d16b018
top_place_17b,rmc_top,3_4 and 3_5 again on top_place_17a's global placement with test_mode free for the repair (PRE_RESIZE_TCL; worst slew 0.36 ns on a port net across a slice),slice_route_9 after its tree,,,,,,,,176f34a
top_place_18,rmc_top,3_place (flow of 176f34a: test_mode free for the repair after global placement; 93 slew pins over 0.32 ns with placement parasitics; worst 0.36 ns on port nets across the slices),slice_route_9 after its tree,,0.0016,0.0,,,,,176f34a
top_cts_18,rmc_top,4_1_cts of top_place_18 (54 gate copies; 159 leaves split with 282 buffers; 83 setup misses before repair; 2809 hold buffers; slices' registers 700.5 ps against the ungated median 599.3; 5 min at 10 threads),slice_route_9 after its tree,61315,,,,,,11754,176f34a
top_grt_18,rmc_top,5_1_grt of top_cts_18 (1294214 um; 0 antenna violations; own timing with placement parasitics: u_lease and u_registers into u_lease),slice_route_9 after its tree,61315,-0.0952,-1.142,-0.0009,0,,11754,176f34a
rmc_top_early18,rmc_top,signoff --early on 5_1_grt of top_grt_18 (lock placement exceptions constrained sdc pass; SIGNOFF PARTIAL),slice_route_9 after its tree,61315,,,,,,,176f34a
top_route_18,rmc_top,5_2_route of top_grt_18 (32675 violations after the first pass in 48 min at 10 threads; stopped for the landing),slice_route_9 after its tree,61315,,,,0,,11754,176f34a
top_place_19b,rmc_top,3_place again from top_grt_18's floorplan with the 320 ps design slew limit (1229 repair buffers; slice input pins over 320 ps: 8 clock pins before the tree against 622; 199 output ports over),slice_route_9 after its tree,,,,,,,,d856fde
top_cts_19b,rmc_top,4_1_cts of top_place_19b (52 gate copies; 135 leaves split with 240 buffers; 38 setup endpoints before repair; 2923 hold buffers; 8 min at 3 threads; its global route stopped: built on the tree's slice views),slice_route_9 after its tree,,,,,,,,d856fde
top_place_20,rmc_top,3_place of the flow of d856fde (738 port buffers; 1574 repair buffers; over 320 ps: 73 north and south output ports about 0.51 ns and 93 port-net wire buffers about 0.36 ns),slice_swap_10 final,,,,,,,,d856fde
top_route_19,rmc_top,5_route and 6_final of top_grt_18 (0 violations after seven passes: 32675 4543 2928 66 7 7 0; 2 h 14 min at 12 threads; GDS written; sign-off not run),slice_route_9 after its tree (slice_swap_10 at finish),61315,,,,0,0,11754,176f34a
top_cts_20,rmc_top,4_1_cts of top_place_20 (55 gate copies; 141 leaves split; 507 setup endpoints before repair; 2810 hold buffers; slices' registers 643.2 ps against 589.8),slice_swap_10 final,,,,,,,,d856fde
top_grt_20,rmc_top,5_1_grt of top_cts_20 (1290347 um; 0 antenna; own timing with placement parasitics),slice_swap_10 final,,-0.0475,-0.488,-0.0499,0,,,d856fde
top_place_21,rmc_top,3_place from a new synthesis and floorplan (build folder lost again; 759 port buffers; 140 boundary registers; the floorplan check failed all five top chains: its own defect since e4a8bfe; fixed in 5c73a56),slice_route_10 after its tree,,,,,,,,d856fde
top_cts_21,rmc_top,4_1_cts of top_place_21 (32 gate copies; 3220 hold buffers),slice_route_10 after its tree,,,,,,,,d856fde
top_grt_21,rmc_top,5_1_grt of top_cts_21 (1285625 um; no overflow; own timing with placement parasitics: 732 endpoints behind the spine reset that the mem_rsp_ready port buffer carried from the east edge and back; detailed route stopped after 18 min),slice_route_10 after its tree,,-0.2041,-84.656,-0.0024,0,,,d856fde
top_place_22,rmc_top,3_place with the output port buffer on the port alone (759 port buffers; 1764 repair buffers in 813 nets; floorplan check and its 8 bad cases pass),slice_route_10 after its tree,,,,,,,,6094571
top_cts_22,rmc_top,4_1_cts of top_place_22 (31 gate copies; 161 leaves split with 295 buffers; setup met after repair in the flow's mode; 3695 hold buffers; slices' registers 694.4 ps against the ungated median 596.3 on the tree's views; 7.6 min at 6 threads),slice_route_10 after its tree,,,,,,,,6094571
top_grt_22,rmc_top,5_1_grt of top_cts_22 (1283038 um; no overflow; 0 antenna; 9.9 min at 6 threads; own timing with placement parasitics on the tree's views),slice_route_10 after its tree,,-0.0628,-0.080,-0.0245,0,,,6094571
slice_route_10,rmc_slice,synthesis to 6_final again from a new build folder (flow of f7b9d0e; 0 violations after seven passes: 22529 3461 2450 61 1 1 0 as slice_route_9; 528325 um; 692292 vias; 2 h 09 min at 8 threads beside the top's placement; 10 min from synthesis to the tree at 10 threads),,,,,,0,0,,e98cb97
slice_swap_11,rmc_slice,Vt swap on 5_route of slice_route_10 with sign-off's extraction of it (the same swaps and figures as slice_swap_10: setup -21.69 ps to +16.4 ps; hold +3.34 ps at FF),,,0.0164,0.0,0.0033,,,,e98cb97
rmc_slice_swap11,rmc_slice,signoff run in full on slice_swap_11 (SIGNOFF PASS: 28 checks pass; every figure as in rmc_slice_swap10; 47.94 mW; 43 min at -j 6 beside the top's detailed route),,,0.0164,0.0,0.0033,,0,7786,e98cb97
top_route_22,rmc_top,5_route and 6_final of top_grt_22 (0 violations after seven passes: 29992 3853 2565 62 9 3 0; 1140178 um; 843480 vias; 2 h 14 min at 12 threads; 21.1 GB; GDS written with the slice of slice_swap_11),slice_route_10 after its tree (slice_swap_11 at finish),,,,,0,0,,6094571
rmc_top_route22p,rmc_top,"signoff run --only (22 checks; drc, routing, record, rtl, bench, coverage and mutants left out) on top_route_22 (SIGNOFF FAIL: 16 pass; macros and lvs fail on the stand-in's slice pins; setup SS -54.8 ps at 16 endpoints; TT met; hold -6.1/-10.4/-26.4 ps; 163 to 179 slew pins; clock slew 120.4 ps at 15 pins; IR VSS 2.11% VDD_SW 2.32% VDD_AON 1.17%; 396.5 mW; 17 min at -j 14)",slice_swap_11 final (stand-in LEF in the database),,-0.0548,-0.243,-0.0264,,,12017,6094571
flat_route22,rmc_top,"flat timing of top_route_22 with slice_swap_11 on sign-off parasitics (slow: setup -54.8 ps, hold -6.1 ps, boundary setup +85.5 ps, boundary hold +40.0 ps; fast: hold -26.4 ps, boundary hold -14.9 ps; boundary nets at the stand-in pin places)",slice_swap_11 final,,-0.0548,-0.2877,-0.0264,,,,6094571
top_grid_probe_23,rmc_top,"grid probe on the tapped floorplan of top_place_23 with the slice's final LEF (VDD_SW 11.83 mV = 1.69% at g_slice[7], mean 9.49 mV, as top_grid_probe_m7; sign-off's own IR script on 2_floorplan.odb read 11.85 mV, so the 2.32% of rmc_top_route22p came with the stand-in's slice pins)",slice_swap_11 final,,,,,,,,6cbc940
top_place_23,rmc_top,"synthesis (1_synth.odb) again on the slice's final LEF, then 2_floorplan to 3_place (floorplan check passes; 738 port buffers; 140 boundary registers; 6628 and 1031 repair buffers; 5.4 min at 8 threads)",slice_swap_11 final,,,,,,,,6cbc940
top_cts_23,rmc_top,"4_1_cts of top_place_23 (56 gate copies; 136 leaves split with 246 buffers; setup met after repair; 2844 hold buffers to the 10 ps margin; slices' registers 644.1 ps against the ungated median 615.8; 4.9 min at 8 threads)",slice_swap_11 final,,,,,,,,6cbc940
top_grt_23,rmc_top,"5_1_grt of top_cts_23 (1291367 um; no overflow; 0 antenna; 7.3 min at 8 threads; own timing with placement parasitics in func at SS: setup -14.8 ps at 11 endpoints, hold -5.1 ps)",slice_swap_11 final,62526,-0.0148,-0.080,-0.0051,0,,11930,6cbc940
top_route_23,rmc_top,"5_route and 6_final of top_grt_23 (0 violations after six passes: 32318 4319 3059 113 3 0; 1147432 um; 861232 vias; 0 antenna; 2 h 09 min at 12 threads; 19.4 GB; GDS written with the slice of slice_swap_11)",slice_swap_11 final,,,,,0,0,,6cbc940
rmc_top_route23p,rmc_top,"signoff run --only (23 checks; drc, rtl, bench, coverage and mutants left out) on top_route_23 before its ECO (SIGNOFF FAIL: 17 pass; macros, ir, lvs and clock slew pass and only their pending rows fail; setup SS -63.5 ps at 127 endpoints; output mem_rsp_ready -15.7 ps; hold -39.4/-59.0/-68.8 ps at 74/236/439 endpoints; 163 to 197 slew pins; port skew 73.9 ps at 23 registers; IR VDD_AON 1.26% VDD_SW 1.69% VSS 1.53%; routing 6 of 6; 397.1 mW; 23 min at -j 12)",slice_swap_11 final,,-0.0635,-3.218,-0.0688,,,11930,6cbc940
top_eco_23,rmc_top,"ECO on top_route_23 with the extraction of rmc_top_route23p, three tries: the first stopped in repair_design (RSZ-0074 on a net that the ECO's own port buffer had split while its old wire stayed); the second, without those buffers, took hold from -68.8 ps (TNS -6.3 ns) to -33.2 ps (TNS -0.06 ns) in about 1700 passes and then held one endpoint for over 1000 more, and was stopped; the third, bounded at 2000 passes: setup +10.6 ps after 13 buffers and 47 resized cells, 4421 new hold buffers (the repair's message counts 488) and about 1650 cells moved by legalisation, 6306 cells new resized or moved in all; global-route parasitics setup -13.4 ps and hold -27.9 ps; the router's first pass stood at 16277 violations at 90% after 31 minutes at 12 threads and was stopped for the landing; no database written",slice_swap_11 final,,,,,,,,64e5b7b
top_place_strips_1,rmc_top,"2_floorplan to 3_place with rows in the west and east edge strips and the north and south pins over them, from top_place_23's synthesis (0 of 165 port pins over 0.32 ns; setup -78.6 ps on core_rst_n to mem_rsp_ready; pwr_sw_en +38.4 ps; 3 threads)",slice_swap_11 final,,-0.0786,-0.0786,0.0282,,,,uncommitted
top_place_strips_2,rmc_top,"the same with the review's fixes (boundary registers behind one buffer or inverter, pins off the straps on M5 and M7, scan pins by chain end, per-strip checks; 0 port pins over 0.32 ns; setup -97.6 ps on core_rst_n to mem_rsp_ready; pwr_sw_en +163.1 ps; floorplan check passes and its 12 bad inputs fail; 3 threads)",slice_swap_11 final,,-0.0976,-0.0976,0.0281,,,,acf9e16
flat_route23,rmc_top,"flat timing of top_route_23 with slice_swap_11 on sign-off parasitics, before the ECO (slow: setup -63.5 ps, TNS -3.224 ns, hold -39.4 ps, boundary setup +55.6 ps, boundary hold +47.0 ps; fast: hold -68.8 ps, boundary hold -14.2 ps)",slice_swap_11 final,,-0.0635,-3.2242,-0.0688,,,,64e5b7b
top_eco_23_dry,rmc_top,"ECO_DRY=1 runs of the ECO stage on top_route_23 with unchanged cells locked during legalisation (4650 cells new or resized against 6306 unlocked: 4421 new hold buffers, 189 other new cells, 40 resized, none moved; global-route parasitics setup -13.4 ps and hold -27.9 ps; stops before routing)",slice_swap_11 final,,-0.0134,,-0.0279,,,,a141ee2
top_place_24,rmc_top,"2_floorplan to 3_place with the edge strips (flow of acf9e16) from top_place_23's synthesis in a work folder of its own (the same placement as top_place_strips_2: setup -97.6 ps at mem_rsp_ready alone; 431 boundary registers; 495 port buffers; 2 scan pins moved; floorplan check passes; spine 26.2% and strips 2.5 to 6.8%; 6 threads)",slice_swap_11 final,57110,-0.0976,-0.0976,0.0281,,,11136,acf9e16
top_cts_24,rmc_top,"4_1_cts of top_place_24 (53 gate copies; 138 leaves split with 240 buffers; setup repaired; 2459 hold buffers to the 10 ps margin; slices' registers 641.5 ps against the ungated median 612.4; 6 threads)",slice_swap_11 final,,,,,,,,acf9e16
top_grt_24,rmc_top,"5_1_grt of top_cts_24 (1276176 um; no overflow, M7 0.41%; 0 antenna; 6.5 min at 6 threads; own timing with placement parasitics in func at SS: setup -42.2 ps at 7 endpoints, worst u_ingress.spine_wdata[31] into g_slice[4]; hold -19.0 ps)",slice_swap_11 final,,-0.0422,-0.1016,-0.0190,0,,,acf9e16
top_eco_23_dry5,rmc_top,"ECO_DRY=1 run as top_eco_23_dry with a hold margin of 5 ps (808 endpoints under it; 1301 new hold buffers, 1530 cells new or resized, 3040 nets to route again; global-route parasitics on the changed nets: setup -13.4 ps, hold -14.3 ps)",slice_swap_11 final,,-0.0134,,-0.0143,,,,eb46254
rmc_top_route23,rmc_top,"signoff run in full (every check, DRC included) on top_route_23 before its ECO (SIGNOFF FAIL: 25 checks pass, among them rtl, bench, coverage, mutants, macros, lvs, routing, ir and clock slew; drc fails on 3 rules in the 579 windows drawn of 2891: M4.W.3 1274 markers on the tag SRAMs' via pads inside the slices, M8.W.5 36 and M9.W.5 67 on the 5 um bump straps; open: setup SS -63.5 ps in func and capture (127 endpoints, TNS -3.218 ns), TT +84.7 ps, FF +141.8 ps, shift +481.6 ps at SS; mem_rsp_ready -15.7 ps; hold SS -39.4, TT -59.0, FF -68.8 ps in every mode; 163 to 197 slew pins, worst 1.50 ns; port skew 73.9 ps SS; IR VDD_SW 1.69%; 397.1 mW; 51 min at -j 14)",slice_swap_11 final,,-0.0635,-3.218,-0.0688,,1377,11930,6cbc940
top_cts_25,rmc_top,"4_1_cts of top_place_24 with CTS_BUF_DISTANCE=60, to shorten the long branch nets behind the worst hold endpoints (judged on the tree: 24 clock nets still reach over 90 um from their driver against 21 in top_cts_24, the level-4 branches of clk_regs up to 157 um as before; the builder buffers wires, not the span of a cluster, so the idea was dropped before global route; 7.3 min at 2 threads)",slice_swap_11 final,,,,,,,,082a496 with CTS_BUF_DISTANCE=60
slice_tag_12,rmc_slice,"the tag SRAM vias (tag_vias.tcl) swapped on slice_swap_11's routed slice (1376 vias onto the tag SRAMs' 96 nm M4 pins, pads of 96 nm made 72 nm; by make slice-tag-vias), then 6_final and GDS again: netlist and SPEF the same as slice_swap_11's but for the SPEF's date",slice_swap_11,,,,,,,,943d997
diag_grt23,rmc_top,"top_route_23's 5_1_grt.odb timed again with global-route parasitics in the flow's own session (make run with a script of its own, 1 thread): the worst sign-off hold path g_egress[3]...word_data[162] to head_mark[2] reads -62.2 ps at the fast corner, the capture leaf clkbuf_leaf_103_clk_regs 129.6 ps after its driver; placement parasitics had read -5.1 ps (top_grt_23)",slice_swap_11 final,,,,-0.0622,,,,6cbc940
diag_grt24,rmc_top,"top_grt_24's 5_1_grt.odb timed with global-route parasitics (as diag_grt23): setup -106.8 ps (TNS -0.640 ns; mem_rsp_ready -106.8 ps, u_lease.grant_bad -42.9 ps), hold -33.8 ps",slice_swap_11 final,,-0.1068,-0.640,-0.0338,,,,acf9e16
top_grt_26,rmc_top,"5_1_grt of top_cts_24 with hold repaired on global-route parasitics after the global route (post_global_route.tcl; 615 endpoints under the 10 ps margin, hold -33.8 ps and TNS -1.168 ns before; 848 hold buffers in 18 min; hold +10.0 ps after, setup -103.8 ps and TNS -0.637 ns against -106.8 and -0.640 before; 1277873 um; 0 antenna; pin access 19 min; 44 min in all at 2 threads beside the detailed route of top_route_24)",slice_swap_11 final,,-0.1038,-0.637,0.0100,0,,,ce02909
rmc_slice_tag12,rmc_slice,"signoff run in full on slice_tag_12 (SIGNOFF PASS: 27 checks pass; setup SS +16.4 ps, TT +135.0, FF +181.0; hold +9.5/+7.9/+3.3 ps; DRC 0 on the 56 windows drawn of 280, again none over a tag SRAM; IR VDD 0.299%, VSS 0.301% against 0.287% with the two-row tag vias; 47.94 mW; 62 min at -j 3 beside the top's detailed route)",slice_tag_12 final,,0.0164,0.0,0.0033,,0,,943d997
top_route_24,rmc_top,"5_route of top_grt_24, the edge strips (flow of acf9e16; 0 violations after eight passes: 31635 4106 2593 91 12 11 11 0; 1136343 um; 855069 vias; 0 antenna; 2 h 56 min at 12 threads beside other runs; 23.8 GB)",slice_swap_11 final,,,,,,0,,acf9e16
top_grid_eco_24,rmc_top,"make top-grid-eco on top_route_24's 5_route.odb (7335 M8 and M9 shapes and vias and 108 bump pins taken off; 26783 drawn and 324 bump pins, widest strap 2.0 um), then 6_final and GDS with the slice of slice_tag_12",slice_tag_12 final,,,,,,,,943d997
rmc_top_route24_stopped,rmc_top,"signoff run in full on top_route_24 after top_grid_eco_24, stopped at 6 min: the grid check found two VDD_SW M9 straps cut off (x = 574.334 to 576.0 um, the third strap of the last pad column's supply band, east of the M8 VDD_SW bands); bump_grid.tcl now keeps a VDD_SW strap only where those bands run (26781 shapes and vias, 320 bump pins)",slice_tag_12 final,,,,,,,,943d997
top_floorplan_grid,rmc_top,"make top-floorplan-again from top_place_24's synthesis in a work folder of its own, to test grid.tcl with bump_grid.tcl (passes; M8 and M9: 26783 shapes and vias, widest strap 2.0 um, 324 bump pins, the same as the ECO on top_grt_24's database; 2 threads)",slice_swap_11 final,,,,,,,,943d997
rmc_top_route24,rmc_top,"signoff run in full on top_route_24 after top_grid_eco_24 with 8f22e7d's bump grid (SIGNOFF FAIL: 25 checks pass, grid and IR among them: VDD_AON 1.67%, VDD_SW 1.69%, VSS 1.75%; drc fails on V6.S.1-2-3, 14224 markers in the edge strips, and M4.W.3, M8.W.5, M9.W.5 have none left; open: setup SS -48.4 ps in func and capture (41 endpoints, TNS -0.586 ns), TT +147.0 ps, FF +211.9 ps, shift +686.0 ps at SS; mem_rsp_ready -68.3 ps; hold SS -16.9, TT -18.8, FF -35.7 ps (195 endpoints, -0.998 ns) in every mode; 8 to 15 slew pins, worst 0.416 ns inside the spine; clock slew 166.8 ps at 21 pins; port skew passes, 35.1 ps at SS; 396.9 mW; 62 min at -j 15)",slice_tag_12 final,,-0.0484,-0.586,-0.0357,,14224,,8f22e7d
top_synth_close,rmc_top,"synthesis of the closing RTL (mem_rsp_ready's own register, the lease unit's held operands) in build/rmc_top_close; 46293 cells buffers and ties aside, 18904 registers",slice_tag_12 final,46293,,,,,,,5d3a2fb
fpdrc_close,rmc_top,"signoff run --only drc on a floorplan-only GDS of the closing top: no V6.S.1-2-3 marker on the 579 windows (14224 on top_route_24); the other two items belong to a floorplan's GDS (cells unplaced)",slice_tag_12 final,,,,,,0,,3d3b249
top_place_close,rmc_top,"placement from the floorplan with the strips' V6 cut pitch, fanout groups within 60 um and one side of the keep-out, boundary registers with their buffer chains (451 moved); make top-outputs: 311 of 383 outputs from boundary registers within 40 um, mem_rsp_ready 638.8 um pin to pin against 636.8",slice_tag_12 final,,,,,,,,fbe32d7
top_cts_close,rmc_top,"clock tree: 46 gate copies by keep-out side, 166 leaves split with 273 buffers (dummy loads counted), 3281 hold buffers; setup -16.0 ps in the flow's mode",slice_tag_12 final,,-0.016,,,,,,fbe32d7
top_grt_close,rmc_top,"global route: no overflow, 1267530 um; hold -25.8 to +10.0 ps with 1229 buffers on global-route parasitics (510 s); func SS setup -48.4 ps, TNS -0.994 ns; spine 28.4% placed; clock-pin slew 136.4 ps at SS with placement parasitics (clock report)",slice_tag_12 final,,-0.0484,-0.994,0.0097,0,,,fbe32d7
top_route_close,rmc_top,"detailed route of top_grt_close at 14 threads: 0 violations after passes 30578 4012 2786 ... 7 7 0; 1129500 um; 855091 vias; 1 h 55 min; 19.5 GB",slice_tag_12 final,,,,,,0,,fbe32d7
rmc_top_close,rmc_top,"signoff run in full on top_route_close (SIGNOFF FAIL: 27 checks pass, drc among them (0 judged markers on 579 windows), ir VDD_AON 1.50%, VDD_SW 1.69%, VSS 1.51%, lvs, routing, rebuilt; slack fails: setup SS -55.2 ps (37 endpoints, -0.538 ns), TT +141.1, FF +214.5; hold SS +9.1, TT +6.9, FF -4.6 ps (5 endpoints); clocks fails: port skew 116.6 ps at SS at 138 port registers; clock slew 46.8 ps at TT; electrical open: 6 slew pins at SS, worst 0.3315 ns; 397.2 mW; 92 min at -j 12)",slice_tag_12 final,,-0.0552,-0.538,-0.0046,,0,,aa6e9a2
rmc_slice_close,rmc_slice,"signoff run in full on slice_tag_12 with the die_area goal and the rebuilt check (SIGNOFF PASS, 30 checks; setup SS +16.4 ps, hold FF +3.3 ps; IR VDD 0.298%, VSS 0.301%)",,,0.0164,0,0.0033,,0,,7d74b2a
top_eco_close,rmc_top,"make top-eco on a copy of top_route_close with rmc_top_close_extraction's parasitics: stopped in repair_design (RSZ-0074: the global route of net _44000_ reached 1 of 2 pins)",slice_tag_12 final,,,,,,,,aa6e9a2
eco1_stopped,rmc_top,"make top-eco on a copy of top_route_close (build/rmc_top_close_eco) with rmc_top_close_extraction's parasitics, port-skew edit only: 4 delay buffers (gate's registers -114.1 to -13.5 ps from the mean at SS); repairs left setup -21.3 ps into u_ingress.check_error; stopped during its routing for the launch edit",slice_tag_12 final,,-0.0213,,,,,,fc79e42
eco1,rmc_top,"make top-eco as eco1_stopped plus the launch edit (u_ingress.buffer_read_pointer 608.5 to 556.6 ps at SS): repair_design 70 buffers in 64 nets; setup +4.8 ps after 12 buffers and 25 resizes; hold +5.0 ps after 23 hold buffers (session timing: extraction, changed nets estimated); 134 cells legalised, 166 nets unrouted; detailed route: DRT-1231 at the 2nd pass of the first attempt, second attempt redoes every net (33883 / 6903 / ... violations)",slice_tag_12 final,,0.0048,,0.0050,,,,fc79e42
slice_clocks_tag12,rmc_slice,"make slice-clocks on slice_tag_12 final with its 6_final.spef: insertion 161.2 to 364.5 ps at SS (mean 313.6), flop skew 85.0 ps; FF insertion mean 190.4 ps; clock-pin slew 77.4 ps at SS, 8 of 8094 sinks over 60 ps (sign-off judges 60 ps at TT: 54.8 ps)",,,,,,,,,fc79e42
eco1_route,rmc_top,"eco1's detailed route at 12 threads: DRT-1231 in the 3rd pass of the first attempt (net push_data[21] rerouted); second attempt 33883 / 6903 / 5262 / ... violations, stopped at the 64-pass limit with 2618 (2556 metal spacing, 31 shorts; 1201 on M1, 1380 on M2; 2591 on clock nets); 1129623 um; 3 h 52 min from the start of the stage",slice_tag_12 final,,,,,,2618,,fc79e42
top_final_eco1,rmc_top,"make top-final-again on eco1's database: 64131 cells (43991 without buffers and ties), 18904 flops, 208 clock gates; LVT 47.1%, RVT 48.5%, SLVT 4.4%",slice_tag_12 final,64131,,,,,2618,12076.5,fc79e42
rmc_top_eco_timing,rmc_top,"signoff run --only parasitics,slack,clocks,electrical on top_final_eco1 (not DRC clean): setup func/capture SS -12.2 ps (7 endpoints, -0.030 ns), TT +121.1, FF +190.7; shift SS +725.8; hold SS +9.2, TT +9.6, FF +1.2 ps; port skew 57.7 / 46.5 / 46.4 ps at SS / TT / FF; clock slew 46.5 ps at TT; no slew over 0.32 ns (worst 0.2956 at SS)",slice_tag_12 final,,-0.0122,-0.030,0.0012,,2618,,fc79e42
top_clocks_eco1,rmc_top,"make top-clocks on top_final_eco1 with rmc_top_eco_timing's SS extraction: insertion 342.8 to 705.7 ps late at SS (mean 621.7), flop skew 144.5 ps; clock-pin slew 133.9 ps at SS, 50 of 19120 sinks over 60 ps",slice_tag_12 final,,,,,,,,fc79e42
gates_eco1,rmc_top,"make gates on top_final_eco1 netlist with slice_tag_12: scan shift 37 of 37 chains (longest 4701 flops) PASS, four-state reset PASS, power-down PASS (0 failures)",slice_tag_12 final,,,,,,,,fc79e42
flat_eco1,rmc_top,"make flat-timing on rmc_top_eco_timing (eco1) with rmc_slice_close: setup -62.0 ps slow (TNS -175.0), hold -5.8 slow, -18.7 fast; boundary setup +84.5, boundary hold -0.1 ps fast",slice_tag_12 final,,-0.0620,-0.175,-0.0187,,,,f506d69
bench_issue26,rmc_top,"signoff run --only lock,design,bench on the repaired RTL: 16 of 16 bench items pass, with the sweeps of rows R6-1 to R6-3 (resets 0 of 234 wrong, ahb 0 of 201, counter clears 0 of 18 / 19 / 14); the runs take 43 s in all",,,,,,,,,9b62d0b
top_grt_trial,rmc_top,"global route of the RTL before the repairs (1a4aa33) on the committed slice views, with the clock edits, slew and setup repair at the global route: func SS setup -48.4 ps (TNS -0.970 ns) before; 6 delay buffers bring the host response gate's 138 registers from -118.9 to -8.8 ps of the mean at SS; read pointer 651.5 to 605.2 ps at SS; 220 slew buffers on 132 nets; 15 setup buffers and 25 resizes; setup +10.1 ps after; stopped during the hold repair (3 threads)",views/rmc_slice,,0.0101,0,,0,,,ef66774
top_synth_r6,rmc_top,"synthesis of the repaired RTL on the committed slice views: 49986 cells, 44196 without buffers and ties, 18911 registers, 162 clock gates; LVT 38.9%, RVT 51.8%, SLVT 9.3%",views/rmc_slice,44196,,,,,,,9b62d0b
top_place_r6,rmc_top,"placement: 452 boundary registers moved, 312 with the gates to their port (pwr_sw_en's NAND with test_mode among them); 496 port buffers",views/rmc_slice,,,,,,,,9b62d0b
top_cts_r6,rmc_top,"clock tree: 40 gate copies, 184 leaves split with 312 buffers, 2987 hold buffers (8 threads)",views/rmc_slice,,,,,,,,9b62d0b
gates_place_r6,rmc_top,"tests/gates/run.sh scan, reset and power on top_place_r6's and slice_route_13's placed netlists: scan 37 of 37 chains with pwr_sw_en 1 in all 9931 shift cycles, reset PASS, power-down PASS (runs/gates/place_r6_*.txt); the same scan check on the RTL before the repairs fails (pwr_sw_en not 1 in 2677 of 9929 cycles, runs/gates/place_pre_r6_scan.txt)",views/rmc_slice,,,,,,,,9b62d0b
top_grt_r6a,rmc_top,"global route of top_cts_r6 (11 threads): no overflow, 1277104 um; func SS setup -79.9 ps (TNS -0.208 ns) before the edits; 1 delay buffer brings the gate's 146 registers from -20.0 to +0.1 ps of the mean at SS; read pointer 643.0 to 568.7 ps at SS (412.4 to 359.0 at fast); 150 slew buffers on 102 nets; setup +11.9 ps after; hold -62.3 ps (TNS -1.244 ns) before its repair, which held at -40.0 ps on flush_region_seen[15]/SI (the read pointer's scan link) for 560 passes; stopped",views/rmc_slice,,0.0119,0,-0.0400,0,,,ef66774
top_grt_r6b,rmc_top,"global route of top_cts_r6 with the scan-link delay (11 threads, 39 min): no overflow, 1277104 um; func SS setup -79.9 ps (TNS -0.208 ns) before the edits, +11.9 ps after (gate 1 delay buffer, 146 registers -20.0 to +0.1 ps of the mean at SS; read pointer 643.0 to 568.7 ps at SS; 6 delay buffers on its scan link into flush_region_seen[15]/SI; 150 slew buffers on 102 nets); hold -29.9 ps (TNS -1.195 ns) before its repair, +10.0 ps after 1245 hold buffers in 810 passes (1296 s; u_ingress.spine_wdata[68]/SI held at -4.3 ps from pass 110 to 800); setup in the flow's mode after the hold repair -46.1 ps (TNS -0.121 ns), func not measured; 0 antenna",views/rmc_slice,,-0.0461,-0.121,0.0100,0,,,d1ddc01
slice_route_13,rmc_slice,"the slice rebuilt from committed files on a new machine (stages of make signoff, place and route at 12 threads beside other runs): 117 clock leaves split with 240 buffers, 3169 hold buffers; detailed route 0 violations after eight passes (17129 / 3134 / 2306 / 81 / 13 / 8 / 8 / 0), 526017 um, 692449 vias, 3 h 25 min, 25.3 GB; threshold swap on its sign-off extraction: setup -29.0 to +12.6 ps at SS with 249 cells; its LEF differs from the committed views' only in the implant and threshold-layer obstruction extents",,,0.0126,0,,,0,,1a4aa33
rmc_slice_r13,rmc_slice,"signoff run in full on slice_route_13 (SIGNOFF FAIL: 26 checks pass, drc 0, lvs, routing, gatesim, mutants, ir 0.301% among them; setup SS +12.6 ps, TT +129.7, FF +186.3; hold SS +22.9, TT +14.3, FF +4.3 ps; fails electrical: 23 pins over 0.32 ns at SS, 25 at FF, worst _69409_/B1 0.3876 ns at SS; clocks: clock slew 66.5 ps at TT at 2 of 8022 pins (u_memif.beat_data[27]); rebuilt stopped, no hand-off views built; 47.96 mW; 28 min at -j 10; excerpt runs/signoff_slice_r13.txt)",,,0.0126,0,0.0043,,0,,b7f1720
top_route_r6,rmc_top,"detailed route of top_grt_r6b (make top-drt-again, 11 threads): 0 violations after nine passes (30684 / 4019 / 2733 / 84 / 14 / 13 / 11 / 11 / 0), 1138938 um, 863648 vias, 3 h 50 min, 22.2 GB; final stage with slice_route_13's GDS",views/rmc_slice,,,,,,0,,61629ca
rmc_top_r6,rmc_top,"signoff run in full on top_route_r6 with slice_route_13's views (-j 10; SIGNOFF FAIL): setup SS -30.4 ps at 5 endpoints (TNS -0.071 ns) u_ingress.buffer_read_pointer to check_error; output pwr_sw_en -3.8 ps at SS; hold FF -6.8 ps at 10 endpoints (TNS -0.026 ns), scan link mrsp_rdata[41] to mrsp_rdata[40]/SI; port skew 91.2 ps SS at 4 of 876; slew 3 pins at TT and FF (fanout_tree_0_1_49/A 0.4426 ns TT); capacitance 1 pin at TT and FF (_58448_/Y 23.21 fF TT); VSS drop 2.0144%; macros: slice LEF differs in 12 implant and threshold-layer obstructions; lvs, routing, gatesim, mutants pass; excerpt runs/signoff_top_r6.txt",build/rmc_slice (slice_route_13),,-0.0304,-0.071,-0.0068,,,,61629ca
gates_route_r6,rmc_top,"tests/gates/run.sh scan, reset and power on top_route_r6's and slice_route_13's 6_final.v: scan 37 of 37 chains with pwr_sw_en 1 in all 9931 shift cycles, reset PASS, power-down PASS (runs/gates/route_r6_*.txt)",build/rmc_slice (slice_route_13),,,,,,,,61629ca
slice_eco_13a,rmc_slice,"make slice-eco-electrical on slice_route_13 with rmc_slice_r13's extraction (4 threads): 2 clock leaf drivers BUFx12 to BUFx16f, 1 slew buffer, 100 hold buffers, 103 cells changed, 105 nets unwired; the router laid every net again (22794 violations after its first pass, 70 min); stopped",,,,,,,,,uncommitted
slice_eco_13b,rmc_slice,"slice_eco_13a's edits with ECO_ROUTE_TOUCHED=1 (guides taken off 55495 untouched routed nets): the router routed 1603 vias and 878 um with 0 violations after two passes (one DRT-1231 retry), then the stage stopped on design_is_routed (unrouted nets not read); no database",,,,,,,,,uncommitted
slice_eco_13c,rmc_slice,"slice_eco_13b's edits with design_is_routed -verbose (4 threads): same DRT-1231 stop on sector_data[8]/SE and in-session retry; then 1001 nets named unrouted, and 5_route_unrouted.odb holds wires on 206 nets and none on 55501: the stopped router had left the untouched nets without wires",,,,,,,,,a04c740
slice_eco_13d,rmc_slice,"slice_eco_13c's edits with ECO_UNROUTE_NETS=net10050 (4 threads): pin access passed; first pass at 60% after 38 min with 611 violations, routing beside the other nets' wires; stopped by the kernel for want of memory at 23.5 GB while top_eco_r7 routed beside it",,,,,,,,,d732963
top_eco_dry,rmc_top,"make top-eco with ECO_DRY=1 on top_route_r6 and rmc_top_r6's extraction (8 threads, slice master and leaf move edits): leaf clkbuf_leaf_19 sinks 677.6 to 544.5 ps at SS (mean 586.0); setup -30.35 then -50.72 after the move then +10.00 ps, hold -6.76 then -35.61 then +5.14 ps on the session's parasitics; 41 slew buffers, 43 resized, 145 hold buffers; 8 min",build/rmc_slice (slice_route_13),,0.0100,0,0.0051,,,,a04c740
top_eco_dry2,rmc_top,"top_eco_dry with the two clock buffers moved off the rail end (eco_cell_moves.tcl): same timing figures; 232 cells new, resized or moved, 433 nets; 8 min",build/rmc_slice (slice_route_13),,0.0100,0,0.0051,,,,a04c740
top_eco_r7,rmc_top,"top_eco_dry2's edits routed (make top-eco, 8 threads, ECO_ROUTE_TOUCHED=1): pin access without a DRT-1231 stop; first pass 76 min, 4436 violations (1107 M1 and 1307 M2 metal spacing, 987 shorts), 1139153 um, 868258 vias; second pass 88 min, 2495 violations (M1 1105 and M2 1263 metal spacing, nearly as after the first pass; shorts 987 to 46); DRT-1231 stop in the third pass on u_lease.g_written[9].last_value[22]/SE (net fanout_tree_0_0_319_net); eco_attempts.sh's second session with that net off its wires was in its first pass when the session's runs ended; no database",build/rmc_slice (slice_route_13),,,,,,,,d732963
top_clocks_r6,rmc_top,"make top-clocks on top_route_r6 with rmc_top_r6's SS extraction: clk insertion 340.2 to 724.6 ps (mean 624.0), flop skew 169.1 ps, clock pin slew worst 80.2 ps at SS (21 of 19122 sinks over 60 ps); runs/top_clocks_r6.txt",build/rmc_slice (slice_route_13),,,,,,,,fda2b4f
slice_vt_probe,rmc_slice,"timer session on slice_route_13 with rmc_slice_r13's extraction (runs/probes/slice_vt_probe.tcl, not a flow stage): clkbuf_leaf_225 and 226 swapped to BUFx12 SLVT in memory: worst clock pin slew 66.5 to 62.4 ps at TT and 87.9 to 79.1 ps at SS; the slew net's driver place8533 is BUFx10 SLVT already (393.5 ps at TT, 387.6 ps at SS, 23 pins over 320)",,,,,,,,,fda2b4f
slice_eco_15a,rmc_slice,"held-wire route (flow/common/eco_route.py, commit 5c804a2, 6 threads) of slice_eco_13d's edits (103 cells, 206 nets) on slice_route_13 with rmc_slice_r13's extraction; 916 nets by the touched cells routed again, 54579 held with their pins on: 4108, 390, 258, 17, 4, 4, 0 violations in 39 min; the router crashed writing access points back (dbITerm::setAccessPoint); no database",build/rmc_slice (slice_route_13),,,,,,,,5c804a2
slice_eco_15c,rmc_slice,"slice_eco_15a with the held nets' pins off and nets on ports routed again (1562 routed again, 53933 held): 5589, 818, 483, 19, 4, 4, 0 violations in 41 min at 6 threads; the write-back ran, but the stage's own count found every held net without its wires (the router's write-back takes the wires off every net it read); the stage failed and wrote nothing",build/rmc_slice (slice_route_13),,,,,,,,5c804a2
slice_eco_15d,rmc_slice,"slice_eco_15c with the held nets' wires detached while held (commit b793e29): same seven passes to 0 violations; 48387 um and 53230 vias on the routed nets; 53933 held nets back with their wires unchanged, none unrouted, 0 antenna violations; 49 min at 6 threads; 5_route.odb of rmc_slice_r15; the eco.tcl session read setup +4.56 ps and hold +10.01 ps on its own parasitics",build/rmc_slice (slice_route_13),,0.0046,0,0.0100,,0,,b793e29
top_eco_r8c,rmc_top,"held-wire route of top_eco_dry2's edits (232 cells, 433 nets) on top_route_r6 (8 threads, flow of 5c804a2 with ports routed again): 2237 nets routed again, 63373 held; first pass 5972 violations; stopped in its second pass once slice_eco_15c showed the lost held wires",build/rmc_slice (slice_route_13),,,,,,,,5c804a2
top_eco_r8d,rmc_top,"held-wire route of top_eco_dry2's edits on top_route_r6 (flow of b793e29, 8 threads; 2237 nets routed again beside the 433 touched, 63373 held): 5972, 1253, 744, 54, 13, 13, then 4 violations from pass 7 to pass 64, 85 min; one held net (_41109_) among the markers' sources; its second round was stopped at 30% of its first pass for the session's landing; markers not read; no database",build/rmc_slice (slice_route_13),,,,,,4,,b793e29
rmc_slice_r15,rmc_slice,"signoff run --record on slice_eco_15d (final stage, views, extraction run rmc_slice_r15_extraction, hand-off views): SIGNOFF FAIL, 25 pass (rebuilt 8 of 8, slack, lvs, ir 0.342%, gatesim, mutants); routing fails (about 150 rule markers: corner spacing and end-of-line on M2 to M5), drc fails (10 M4.S.2, 2 M5.S.2 in 56 of 280 windows), electrical and clocks fail only on stale pending rows (nothing over: clock slew 58.6 ps at TT); setup +8.3 ps SS, hold +8.2 ps FF, port skew 28.6 ps, power 47.96 mW",views of slice_eco_15d,45789,0.0083,,0.0082,,,,b793e29
