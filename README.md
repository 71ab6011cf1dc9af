# Gumala-RMC remote-memory cache controller

Gumala-RMC caches lines of pooled memory for the host DMA of a far-memory NIC.
Eight identical cache slices (`rmc_slice`, four ways by 64 sets, 8 SRAMs each) are hardened partitions on the switched rail VDD_SW.
They sit in two rows of four around an always-on spine (`rmc_top`, VDD_AON), which checks every host request against 16 lease regions, steers it to a slice by line address, returns the responses through an eight-way arbiter and merges misses and writebacks onto one 128-bit port to the transport engine.
The block is built in ASAP7 at 850 MHz with OpenROAD-flow-scripts and our own Tcl.

<img src="runs/top_place.png" width="360" alt="placed top: eight slices around the spine, with the sensor keep-out on the spine">
<img src="runs/top_route.png" width="360" alt="routed top (top_route_22): the spine's routing between the two rows of slices">

The specification is [doc/spec.rst](doc/spec.rst).
Ports, registers and the outcome wherever requests meet are in [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst), the protocol models are described in [doc/protocol_models.rst](doc/protocol_models.rst), and [doc/integration.rst](doc/integration.rst) has the integration notes.

## Targets and results

Each figure names its run (`runs/runs.csv` and the records in `runs/`) and the commit it was made from.
SRAM timing rests on typical-only models with a 10% derate.
The slice's figures from sign-off come from `signoff run signoff/rmc_slice.toml` in full on the routed slice after its threshold-voltage swap (run rmc_slice_swap10: slice_swap_10 on the routing of slice_route_9, flow of f7b9d0e; excerpt in `runs/signoff_slice_swap10.txt`), which is SIGNOFF PASS; the earlier rmc_slice_swap9 (slice_swap_9 on slice_route_8, c7757d1) is named where its figures differ.
The top's newest routed figures come from top_route_22 (flow of 6094571, built on the slice stand-in's pins, so its macros and LVS checks fail) and its sign-off run of 22 checks, rmc_top_route22p (excerpt in `runs/signoff_top_route22p.txt`); the rows it did not measure keep the earlier figures. Before it, the top's routed figures came from top_route_15 (detailed route and finish of the tree of top_cts_14, flow of 1b3b14c, on the slice of slice_swap_9) and its sign-off run rmc_top_route15, which was stopped for the landing with every check but DRC, routing and record ended (excerpt in `runs/signoff_top_route15.txt`); rows not yet read there keep rmc_top_route10c's figures (top_route_10, the tree of top_cts_7; excerpt in `runs/signoff_top_route10c.txt`). The top built again in the last session (flow of d16b018, on the views of slice_route_9 after its tree) has its placement, tree and global route (top_place_17, top_cts_17, top_grt_17; record in `runs/top_route.rst`); its detailed route did not end within the session.
The machine has been replaced three times, each time with the build folder: the databases of the runs named in this table are gone, while their records in `runs/` stand. The latest session built the slice again from this checkout and signed it off again with the same figures (slice_route_10, slice_swap_11, rmc_slice_swap11: the flow repeats exactly at a fixed thread count), and built the top again through detailed route (top_place_22 to top_route_22).

| target | limit | measured | run, commit |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, none open (rmc_slice_swap9 before the fixes: FAIL on IR and clock slew); built again and signed off again with every figure the same (rmc_slice_swap11, `runs/signoff_slice_swap11.txt`) | rmc_slice_swap10, f7b9d0e; rmc_slice_swap11, e98cb97 |
| slice setup at SS, TT, FF in `func` and `capture` | WNS at least 0 | +16.4 ps at SS (TNS 0), +135.0 ps at TT, +181.0 ps at FF; `shift` +3.56 ns at SS (before the swap: -21.7 ps at SS on 42 endpoints, rmc_slice_route9) | rmc_slice_swap10, f7b9d0e |
| slice hold at SS, TT, FF in every mode | at least 0 | +9.5, +7.9 and +3.3 ps | rmc_slice_swap10, f7b9d0e |
| slice DRC and LVS | clean | 0 violations on 56 of 280 windows; 0 opens and shorts (the kit has no LVS deck: the GDS was traced to the cells' pins) | rmc_slice_swap10 |
| slice antennas | none | 0 after detailed route (flow's check; the kit has no antenna rules for sign-off) | slice_route_9, f7b9d0e |
| slice detailed route | no violation | 0 after seven passes (22,529 after the first), 528,327 um, 692,292 vias, 1 h 27 min at 12 threads (slice_route_8: eight passes, 3 h 41 min at 10 threads) | slice_route_9, f7b9d0e |
| slice utilization | 52% | 52.4% routed, sign-off's figure | rmc_slice_swap10 |
| slice static IR drop | 0.4% | VDD 0.299% (2.09 mV), VSS 0.287% (2.01 mV); mean 0.02% (`runs/ir_slice_vdd.png`, `runs/ir_slice_vss.png`); the tag SRAMs' own grid of f7b9d0e took it from 1.29% and 1.50% (rmc_slice_swap9) | rmc_slice_swap10, f7b9d0e |
| slice slew | 0.32 ns | 0 pins over in any mode or corner, worst 0.2935 ns at SS | rmc_slice_swap10, f7b9d0e |
| slice clock slew | 60 ps | 54.8 ps at TT, no pin over; the leaf split of f7b9d0e took it from 106.6 ps at 104 pins (rmc_slice_swap9) | rmc_slice_swap10, f7b9d0e |
| slice power at the workload | recorded | 47.94 mW at TT | rmc_slice_swap10, f7b9d0e |
| slice clock tree (own clock report, extracted) | balanced | 161 to 365 ps of insertion at SS (mean 313.6), 85.0 ps of skew among flops (62.2 at FF; slice_route_5: 60.9); sign-off's port skew 25.1 ps at SS (`runs/slice_clocks_route9.txt`) | slice_route_9 after slice_swap_10, f7b9d0e |
| top placed at SS | WNS at least -0.059 ns | WNS +1.6 ps, TNS 0 in `func` with 140 boundary registers and 493 port buffers (top_place_17: +3.3 ps with `test_mode`'s net unbuffered; top_place_16, before `test_mode` was held in the flow: -180.5 ps; top_place_15, flow's own mode: -0.194 ns) | top_place_18, 176f34a |
| top after its clock tree, slow corner, placement parasitics | no failing endpoint | setup -20 ps at 36 endpoints (`mem_rsp_ready`); hold -158 ps after 8,803 hold buffers, TNS -105 ns | top_cts_7, e4a8bfe |
| top after the new tree, on the routed slice's views, placement parasitics | no failing endpoint | setup +1.3 ps after repair of 70 endpoints; hold met with a 10 ps margin after 2,098 hold buffers; flops 541 to 630 ps, slices' registers about 634 ps | top_cts_13, 78c634d |
| top after the tree of top_cts_17, slice of slice_route_9 after its tree, placement parasitics | no failing endpoint | setup -36.9 ps at 52 endpoints (TNS -0.882 ns; `host_rsp_ready` and `mem_req_ready` into clock-gate enables, `u_lease`), hold -15.6 ps; 54 clock-gate copies, 140 leaves split, 3,115 hold buffers; slices' registers 82 ps after the top's median | top_cts_17, d16b018 |
| top global route | no overflow | 0 on every layer, 1,285,654 um (tree of top_cts_14); 0 on every layer, 1,292,022 um, no antenna violation (tree of top_cts_17, grid of bd70d0c); 0 on every layer, 1,294,214 um, setup -95.2 ps at 46 endpoints and hold -0.9 ps with placement parasitics (tree of top_cts_18); 0 on every layer, 1,283,038 um, no antenna violation, setup -62.8 ps at 3 endpoints and hold -24.5 ps with placement parasitics on the routed slice's views (tree of top_cts_22) | top_grt_14, 1b3b14c; top_grt_17, d16b018; top_grt_18, 176f34a; top_grt_22, 6094571 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL in a run of 22 checks (drc, routing, record, rtl, bench, coverage and mutants left out): 16 pass; macros and LVS fail because top_route_22 was built on the slice stand-in's pins (663 LEF differences, 32 shorts, 2,919 opens); slack, clocks and electrical fail, IR open (`runs/signoff_top_route22p.txt`); earlier: no verdict: stopped for the landing with DRC, routing and record not ended; lock, size, placement, design, structure, bench, crossings, coverage, equivalence, grid, gate simulation, macros, parasitics, corners, power, mutants, exceptions, constraints, SDC, LVS and RTL match pass; slack and clocks fail, electrical and IR open (rmc_top_route10c: DRC stopped after 155 of 579 windows) | rmc_top_route22p on top_route_22, 6094571; rmc_top_route15 on top_route_15, constraints of bd70d0c |
| top setup, SS / TT / FF, `func` and `capture` | WNS at least 0 | -54.8 ps at SS (16 endpoints, TNS -0.243 ns, `u_ingress` into `check_epoch[0]`) and -12.1 ps at the output `mem_rsp_ready`; TT and FF met; earlier: -104.8 ps at SS (135 endpoints, 3.796 ns; a port net across a slice into `u_mem_response`), -30.0 ps at TT (2 endpoints), met at FF; `shift` met | rmc_top_route22p; rmc_top_route15 |
| top hold, every mode | at least 0 | -6.1 ps at SS (2 endpoints), -10.4 at TT (91), -26.4 at FF (364), no ECO yet; earlier: -12.1 ps at SS (18 endpoints), -19.3 at TT (25), -22.3 at FF (59) on the tree of top_cts_14, without an ECO (rmc_top_route10c on the old tree: -167.4 ps) | rmc_top_route22p; rmc_top_route15 |
| top port buffers, slew and capacitance | every port buffered; 0.32 ns; Liberty's limits | every port buffered; 163 to 179 slew pins, worst 1.51 ns at the north and south outputs (`scan_out[17]`); no capacitance pin; earlier: 66 to 81 slew pins, worst 1.136 ns on the first load of a port net that crosses a slice; 8 capacitance pins in `shift` and `capture`; port buffers not read in this run (66 ports without one in rmc_top_route10c) | rmc_top_route22p; rmc_top_route15 |
| top clocks | sign-off's skew and slew limits | clock slew 120.4 ps at 15 of 18,819 pins; port-register skew 65.8 ps at SS against 58.8 (33 of 875 registers); earlier: port-register skew within the limit (row removed); clock slew 161.2 ps against 60 at 46 of 18,819 pins (111 on the old tree) | rmc_top_route22p; rmc_top_route15 |
| flat timing across the hierarchy | met | slow: setup -54.8 ps, hold -6.1 ps, boundary +85.5 and +40.0 ps; fast: hold -26.4 ps, boundary hold -14.9 ps, with the top's boundary nets at the stand-in's pin places (`runs/flat_timing_route22.txt`); earlier: slow corner: setup -149.1 ps (`func`, `capture`), hold -168.5 ps; fast corner: setup met, hold -157.9 ps; worst hold across the slice boundary -77.6 ps (`runs/flat_timing_route10.txt`) | flat_route22 on top_route_22 and slice_swap_11, 6094571; flat_route10 on top_route_10 and slice_swap_7, 78c634d |
| top static IR drop | 2% | VDD_AON 1.17%, VDD_SW 2.32%, VSS 2.11% with the grid of bd70d0c (`runs/ir_top_*.png` from rmc_top_route22p); earlier: VDD_AON passes, VDD_SW 2.48%, VSS 2.17% (`runs/ir_top_vdd_aon.png`, `runs/ir_top_vdd_sw.png`, `runs/ir_top_vss.png` from top_route_10); the grid of bd70d0c probes VDD_SW at 1.69%, not yet built | rmc_top_route22p; top_route_10; rmc_top_route15; top_grid_probe_m7 |
| top gate-level checks on the final netlists | pass | scan shift 37 of 37 chains, four-state reset and power-down pass (`runs/gates/final15_*.txt`); again on the global-route netlist of top_grt_17 with the slice of slice_swap_10 (`runs/gates/grt17_*.txt`); again on top_grt_22's netlist with the slice of slice_swap_11 (`runs/gates/grt22_*.txt`) | top_route_15 and slice_swap_9; top_grt_17 and slice_swap_10, d16b018; top_grt_22 and slice_swap_11, 6094571 |
| top detailed route | no violation | 0 after seven passes (29,992 after the first), 1,140,178 um, 843,480 vias, no antenna violation, 2 h 14 min at 12 threads, on the stand-in's slice pins; earlier: 0 after eight passes (30,205 after the first), 1,146,646 um, 856,027 vias, no antenna violation; 4 h 41 min at 13 threads | top_route_22, 6094571; top_route_15, 1b3b14c |
| read hit, port to port | at most 11 cycles | 11 | bench `workload`, 53809a1; again in slice_route_5 |
| hit stream at the host port | at least 95% | 100% over all slices, 100% to one slice | bench `workload`, 53809a1; again in slice_route_5 |
| peak table occupancy on a miss stream | `TABLE_DEPTH` (8) | 8 | bench `workload`, 53809a1 |
| slice cells in synthesis (1.5 times the locked 48,000) | 72,000 | 50,275 (43,668 without buffers and ties) | slice_route_4, e13d689 |
| top cells in synthesis (1.5 times the locked 32,000) | 48,000 | 46,172 buffers and ties aside (49,772 in all) | top_synth_8, bb3429c |
| SLVT share | at most 28% | slice 14.4% after synthesis and 7.7% placed, top 8.7% and 5.2% | slice_place_3; top_synth_8, top_place_8 |
| channels between slices | at most 12 um | 6 um between slices, 11.6 um at the east and west edges | top_place_8 |
| top outline | near 1.2:1 | 586.0 x 488.4 um (1.20) | top_place_8 |
| bench on RTL | every run passes | 16 of 16 items | `signoff run --only lock,design,bench`, e4a8bfe |
| coverage, in CI | 90% of lines and branches | top 98.6% of lines and 97.7% of branches, slice 94.7% and 91.9% | `signoff run --only coverage`, e13d689 |
| mutants, top's draw | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | `signoff run --only lock,design,bench,coverage,mutants` as in CI, RTL of e4a8bfe |
| mutants, slice's draw | 85% and 70% | 93.3% and 85% with all twelve bench runs (28 of 30 and 17 of 20; survivors below) | rmc_slice_swap9, rmc_slice_swap10 |
| protocol models | each model within five minutes, no error | pass (three configurations), six reduced ones fail as expected | `make model`, 0db37e3 |
| scan shift | every chain at its length | 37 of 37, on the placed netlists and again with the routed slice's final netlist | `runs/gates/place16_scan.txt`, `runs/gates/final5_scan.txt`, e4a8bfe |
| four-state reset | no control output unknown after reset | pass, all 18 output groups known, host port open at cycle 206; the same with the routed slice's netlist | `runs/gates/place16_reset.txt`, `runs/gates/final5_reset.txt`, e4a8bfe |
| four-state power-down of VDD_SW | no unknown at a top output or an always-on flop, traffic resumes | pass, 72 requests after power-on; the same with the routed slice's netlist | `runs/gates/place16_power.txt`, `runs/gates/final5_power.txt`, e4a8bfe |

## What is closed and what is open

Closed: the specification and the review table, the two protocol models, the full RTL of both levels at full size, the reference model and the self-checking testbench with its mutants and coverage in CI, the constraints of all three modes, the UPF and its clamp check, both levels placed on the designed floorplans, the slice routed to a clean GDS and signed off (SIGNOFF PASS on slice_swap_10, rmc_slice_swap10, after a threshold-voltage swap), the top routed to a clean GDS on its new tree (top_route_15) with a sign-off run in which every check but DRC, routing and record ended (rmc_top_route15), flat timing across both levels (on top_route_10), the gate-level checks on both final netlists and IR maps of its three rails, the scripted ECO stage, and the RTL and outline freeze (specification, section Freeze: RTL at e4a8bfe, slice die 136.188 x 199.26 um, top die 586.0 x 488.4 um, bump map `flow/rmc_top/bumps.csv`).
The four-state reset miss on `scan_out` is fixed: every `scan_out` bit is 0 outside test mode (RTL for the slices' chains, an AND cell at stitching for the top's).

Open:
- The slice is signed off: SIGNOFF PASS on slice_swap_10 (rmc_slice_swap10, flow of f7b9d0e), with no pending row. The two classes that remained in rmc_slice_swap9 are closed by the changes of f7b9d0e, now routed: the clock-leaf split took clock slew from 106.6 ps at 104 pins to 54.8 ps with none over, and the tag SRAMs' own grid of M5 straps took the drop from 1.29% and 1.50% to 0.299% and 0.287% (records in `runs/slice_route.rst`). Setup at SS came out -21.7 ps after routing (rmc_slice_route9) and the threshold-voltage swap (`make slice-vt-swap`, 384 cells) brought it to +16.4 ps with the routing unchanged.
  - The split leaves' buffers made the slice's own tree longer (mean insertion 313.6 ps at SS against 294.1 on slice_route_5, 85.0 ps of skew among flops against 60.9), so the slices' registers now arrive 82 ps after the top's at the top (top_cts_17). The slice clock H can only add delay, and neither a wider reach for its feed nor a trunk of its own from the port made them earlier (top_cts_17b, top_cts_17c). The top repairs hold against it with buffers; setup out of the slices loses the same time.
  - The ECO stage that re-routes (`make slice-eco`) stalled in its router's first pass in slice_eco_6 (3,382 violations at 90% after 65 minutes); the swap (`make slice-vt-swap`), which leaves the routing as it is, has closed setup instead in slice_swap_7, slice_swap_9 and slice_swap_10.
  - The slice's detailed route took 1 h 27 min at twelve threads for slice_route_9, against 2 h 44 min to 3 h 41 min for the earlier routes.
- The top is built again in the last session on the slice of slice_route_9 (views after its tree) with the grid of bd70d0c, the leaf split of 8fa5224, the boundary registers (`flow/rmc_top/boundary_registers.tcl`) and a buffer at every port (`flow/rmc_top/port_buffers.tcl`), through global route (record in `runs/top_route.rst`):
  - The flow's own mode left `test_mode` free, and its port paths through the clamp enable steered the timing-driven placer, which spread the spine's cells along its whole length (top_place_16, placed WNS -180.5 ps), and the tree's repair, which could not converge on them (top_cts_16, 7,639 endpoints). The flow now holds `test_mode` at 0, as every sign-off mode holds it constant (d16b018): placed WNS +3.3 ps, 54 clock-gate copies against 283, 140 leaves split against 525.
  - After the tree (top_cts_17): setup -36.9 ps at 52 endpoints, hold -15.6 ps, with placement parasitics; global route without overflow (top_grt_17: 1,292,022 um).
  - Held at 0, `test_mode` became a constant net, which repair leaves as it is: its port buffer's 38 loads along the spine read 2.8 ns of slew on top_grt_17, which sign-off's slew check reads in every mode. The repair after global placement now runs with the port free (`flow/rmc_top/pre_resize.tcl`, 176f34a); placed again with it (top_place_18) the top has WNS +1.6 ps and TNS 0, and its worst slew pins are the wire buffers of the north and south port nets over the slices, 0.36 ns against 0.32. top_grt_17 and its route carry the unbuffered net. The tree and global route with this flow (top_cts_18, top_grt_18): no overflow, 1,294,214 um, setup -95.2 ps at 46 endpoints in `u_lease` and at the `host_rsp_ready` port (TNS -1.142 ns), hold -0.9 ps with placement parasitics; this is the global route to route next; its router's first pass left 32,675 violations in 48 minutes at ten threads (top_route_18), and the run was stopped there for the landing. `signoff run --early` on it passes taps and constraints in every mode (rmc_top_early18).
  - The detailed route of top_grt_17 (top_route_17, ten threads) left 31,998 violations after its first pass of 46 minutes and 4,126 after the second of 59 (top_route_15: 30,205 and 3,937) and was stopped in the third; the route of top_grt_18, the finish, the top's sign-off with DRC and flat timing are the next session's work. The whole top run from a clean build folder, about 5 hours to GDS and 2.5 hours of sign-off, does not fit one session; the build folder has twice not survived to the next.
  - The gate-level checks on the new slice's final netlist (slice_swap_10) with the top's global-route netlist (top_grt_17), which carries the new port buffers on the scan ports: scan shift through all 37 chains, the four-state reset and the power-down of VDD_SW pass (`runs/gates/grt17_*.txt`). The first scan attempt stopped in Verilator's hierarchical build on a generated header of the slice that was read while incomplete; the same command passed on the second attempt, so the build can fail on its own once in a while.
- The top is routed again on its new tree (top_route_15, `runs/top_route.png`): clean after eight passes in 4 h 41 min at thirteen threads, no antenna violation, GDS written. Its first sign-off run found that the slices' clock H named nets after their buffers, which Verilog does not allow; `slice_clock.tcl` is fixed and the routed database's seven nets were renamed by a scripted stage (`make top-net-names`). The sign-off run on the renamed top (rmc_top_route15) was stopped for the landing before DRC, routing and record ended; the classes it found, largest first:
  - setup -104.8 ps at SS (135 endpoints) and -30.0 ps at TT (2), on port nets that cross a slice from the north or south edge and reach their flops with up to 0.575 ns of slew; the same nets give most of the 66 to 81 slew pins (worst 1.136 ns). The ECO stage's port buffers and wide M7 rule for these nets (`TOP_ECO_PORT_BUFFERS`, `TOP_ECO_PORT_WIDE`) are the fix in hand; their routing has stalled before (top_eco_15).
  - clock slew 161.2 ps at 46 clock pins on leaves of top_cts_14 that spread up to 136 um; the leaf split (8fa5224) left 11 of 1,499 leaves over 30 um on the same placement (top_leaf_cts_1) and needs the tree built again.
  - IR: VDD_SW 2.48%, VSS 2.17% against 2%; the grid of bd70d0c (M7 slice straps every 2.7 um, 5 um halfway M8 and M9 straps) probes VDD_SW at 1.69% and needs the floorplan built again.
  - hold -12.1 to -22.3 ps at 18 to 59 endpoints (the old tree: -167.4 ps at thousands), 8 capacitance pins in `shift` and `capture`, and port buffers, which the ECO stage adds.
  - the top's DRC is still not measured: DRC takes about 2.5 hours at fourteen threads.
- The earlier route of the top (top_route_10, on the old tree) had a GDS: clean after seven passes of the router in 5 h 05 min at ten threads, 1,085,280 um of wire, no antenna violation in the flow's check. It carries the old tree of top_cts_7 and is a first pass to see every class of violation, not a candidate for sign-off. Its full `signoff run` (rmc_top_route10c, `runs/signoff_top_route10c.txt`) ended every check but DRC, which was stopped after 155 of its 579 windows to give the cores to the next route, so the top's DRC is not measured. The classes that fail, largest first:
  - hold on scan links and a few functional paths between clock branches of the old tree, -167.4 ps at SS and -157.7 ps at FF (3,318 to 5,349 endpoints). Hold repair on the routed database (top_eco_12) took the total from -119.6 to -36.4 ns in 50 minutes with its worst endpoint unchanged at -134 ps, and was stopped; the new tree removes the skew at its source.
  - 64 to 191 slew pins. At SS 57 of them are the first loads of the north and south port nets, which cross a slice on M7 for about 210 um from the locked BUFx4 port driver with no row for a buffer (the floorplan of the architecture); a 0.16 um rule on M7 for those nets is in the ECO stage (`TOP_ECO_PORT_WIDE=1`) but has not yet routed.
  - 66 ports without a buffer of their own (the slices' scan inputs, the gated scan outputs, `host_rsp_ready`, `mem_req_ready`); the ECO stage now adds them (`flow/rmc_top/eco_ports.tcl`).
  - setup -109.1 ps at SS on the request bus from the spine into the slices (31 endpoints), which flat timing reads at -149.1 ps (`runs/flat_timing_route10.txt`).
  - clock slew of 162 ps at 111 clock pins and port-register skew of 121.7 ps at 15 of 875 registers, both on the old tree.
  - static IR drop of 2.47% on VDD_SW and 2.16% on VSS against 2%.
- The new tree (top_cts_13, flow of 8cca2de on the routed slice's views, `runs/top_clocks_cts13.txt`) meets hold with 2,098 hold buffers and setup after repair at the tree stage, with 88.9 ps of skew among flops; its global route has no overflow (1,272,249 um). With global-route parasitics in `func` it reads -102.3 ps of setup on one ingress path (`u_ingress.check_epoch[1]`, 86 ps of skew against it and a 53-load select) and -23.6 ps of hold. Its detailed route (top_route_11, fourteen threads) ended the first pass with 29,703 violations in 62 minutes and was stopped in the second pass for the landing, so the routed top is still the old tree's. The next session routes it from the saved global route, then runs the ECO stage and the full sign-off.
- The ECO stage now reads sign-off's extracted parasitics per corner, times `func`, gives every port a buffer, can widen the north and south input nets, and routes again a net whose pin loses its access point (DRT-1231, which stopped top_eco_13). `make signoff` runs it on the top. Its routing has not yet ended on the top: in top_eco_15 the retry got the router past DRT-1231, but the first pass over the port buffers and the wide port nets stood at 13,506 violations at 50% after 46 minutes and was stopped for the landing (record in `runs/top_route.rst`).
- Surviving mutants that no test at the ports can see (top's draw), with the reason for each: a request's epoch bit of one region (every walk removes a region's lines before it can be granted again), the fill-read branch of the slice's write data (the top drops the data of fill reads), and the lock term of the column-0 south FIFO (nothing is pushed or picked while it matters). The slice's own draw, with all twelve bench runs and the new checks in `lease` and `mem_errors`, leaves six survivors: two that change only which ready table entry is sent first (the specification leaves that order free), one that changes the beat field of a fill read (the top drives the beat of every read to 0), two on the evict branch for a dirty line of another epoch (no legal stimulus was found that reaches it, since every flush invalidates its range before a region is granted again), and one that drops the clearing of one entry's pending slots when a writeback is allocated to it. That clear always writes 0 over 0, because a writeback only takes a free entry and a free entry has no pending slot; across the twelve runs 64 writebacks went into that entry and each found its slots empty. `signoff` sets that mutant aside when its own proof of it finishes (in slice_mut and in a later run of the same draw, which then caught 17 of 20 control mutants) and lists it as a survivor when the proof times out, as it did in slice_swap_7 on the loaded machine. In rmc_slice_swap9 (28 of 30 and 17 of 20) the five other survivors above remained and that one was not among them.
- The plan's size estimates do not hold: the slice is about 50,000 cells and the top about 48,000, against 24,000 and 16,000 (derived in the specification, "Size").
- `make model` takes about 12 minutes in all, although each model finishes within five.
- CI took 20.5 minutes (1,228 s) at the last landing, just over its 20-minute aim; it runs three groups side by side: the function checks (bench, coverage, mutants), the top's synthesis with its UPF check and early sign-off on the slice's stand-in, and the slice's flow through global placement with its checks and early sign-off. The slice group sets the length. Clean clones of 4fddc3d, 1676e99 and b95ad36 passed `.ci/run` here, the last in about 21 minutes beside the top's route.
- `make signoff` has not yet run from end to end: it takes longer than a session, and the top's route alone takes three to five hours.
- The session before the last (figures from commit d856fde and the runs named; record in `runs/top_route.rst`): top_grt_18 was routed clean (top_route_19: seven passes, 2 h 14 min at twelve threads) and finished to a GDS, but its sign-off was not run before the landing. A query found 622 slice input pins over 320 ps (up to 1.05 ns) and 198 output ports up to 0.75 ns, which no limit covered; the constraints now hold the whole design to 320 ps and the port-buffer stage buffers ports whose own driver is over 50 um away (d856fde). The slice's views after its tree give clock-to-output 55 to 70 ps later than its final views, so the top is now built on the final views. Rebuilt so (top_place_20 to top_grt_20): no overflow, setup -47.5 ps and hold -49.9 ps with placement parasitics; its route, the ECO stage and the top's full sign-off are open.
- The last session (figures from commit 6094571 and the runs named; records in `runs/top_route.rst` and `runs/slice_route.rst`): the build folder was lost again, so both levels were built from this checkout. The slice came out the same to the last figure (slice_route_10, slice_swap_11) and passed sign-off again in full (rmc_slice_swap11). The top was synthesized while the slice had no view yet, on the stand-in abstract, and ORFS keeps the slice master of synthesis through every stage, so top_route_22, routed clean in 2 h 14 min, ends its wires at the stand-in's pin places: its sign-off run of 22 checks (rmc_top_route22p) fails macros (663 differences) and LVS (32 shorts, 2,919 opens), and it is no candidate for sign-off. The flow now stops a floorplan whose slice LEF is not the one synthesis read (`make top-slice-same`). Its timing, taken from the slice's real views, shows the classes left after the fixes of this and the last session: setup -54.8 ps at SS at 16 endpoints (from -104.8 ps at 135), hold -6.1 to -26.4 ps with no ECO yet, 163 to 179 slew pins at the north and south port nets over the slices (worst 1.51 ns at `scan_out[17]`), clock slew 120.4 ps at 15 pins, port-register skew 65.8 ps, IR VDD_SW 2.32% and VSS 2.11%. Two flow faults were found and fixed on the way: the port-buffer stage put an output's buffer on the whole net, so the spine reset reached 490 flops through the `mem_rsp_ready` buffer at the east edge (top_grt_21: -204 ps), and the floorplan check had failed every top chain since the chain tails' AND (and one of its bad inputs had stopped breaking anything). Next: synthesize the top on the slice's final views, place, build the tree, route (about 3 hours), run the ECO stage, then the top's full sign-off (about 2.5 hours); together they take longer than one session.
- The design is not signed off: the slice is (rmc_slice_swap10, again rmc_slice_swap11), the top is not.

## Building

The project needs the machine's tools: OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, KLayout, rumur for the models, and `signoff`, the sign-off command, which the project does not contain.
Results go to `build/`, which is not committed.

| command | what it does |
|---|---|
| `.ci/run` | the CI test, in three groups side by side: lock, design, bench and coverage of both levels and mutants of the top (its draw covers the slice modules too), the slice through global placement with its checks and their bad inputs, and early sign-off of both levels |
| `make bench` | `signoff run --only lock,design,bench` on the top |
| `make model` | both Murphi models, outside CI |
| `make signoff` | both levels from this checkout to GDS, `signoff run` on the slice and then the top, and the project's own checks below; it takes hours and runs outside CI |
| `make slice-place slice-abstract` | the slice from RTL through detailed placement, then views of the placed slice for the top |
| `make slice-cts slice-cts-views` | the slice's clock tree, then views of it with propagated clocks |
| `make slice-final slice-views` | the slice through routing and GDS, then its views from the extracted parasitics, one corner a session |
| `make slice-vt-swap` | the threshold-voltage swap on the routed slice (`flow/common/vt_swap.tcl`), timed on sign-off's extraction (`SLICE_SWAP_PARASITICS`); `make slice-final-again slice-views` then writes the final stage and views |
| `make slice-eco`, `make top-eco` | the scripted ECO stage on the routed database (`flow/common/eco.tcl`): the design's own edits (at the top, port buffers and the wide rule for the port nets over the slices), slew, setup and hold repair on sign-off's extraction (`TOP_ECO_SPEF`) in `func`, legalisation, and routing of the touched nets; `make slice-final-again` or `top-final-again` then finishes from it |
| `make slice-grid-probe` | a slice grid's static drop at each SRAM on the tapped floorplan, with only the SRAMs drawing (`flow/rmc_slice/grid_probe.tcl`; `SLICE_PROBE_PDN` names another grid script), for comparing grids before placement; sign-off's ir check is the measure |
| `make top-net-names` | renames, on the routed top, every net that bears an instance's name (`flow/common/net_names.tcl`), which Verilog does not allow; `make top-final-again` then writes the final stage |
| `make top-grid-probe` | VDD_SW's static drop at each slice on the top's tapped floorplan, with only the slices drawing (`flow/rmc_top/grid_probe.tcl`; `TOP_PROBE_PDN` names another grid script); sign-off's ir check is the measure |
| `make top-route-picture` | the picture of the routed top, `runs/top_route.png` |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-final` | the top through placement, its clock tree, global route, or GDS, on the newest slice views (routed, after the tree, placed, else a stand-in of the slice's outline and ports) |
| `make top-slice-same` | stops unless the slice LEF that `TOP_SLICE_VIEWS` names is the one the top's synthesis read (ORFS keeps synthesis's slice master through every stage); `make top-floorplan` and `top-floorplan-again` run it first |
| `make top-drt-again` | the top's detailed route alone, from the kept global route of `make top-grt` |
| `make top-vt-swap` | the threshold-voltage swap on the routed top (`flow/common/vt_swap.tcl`), timed on sign-off's extraction (`TOP_SWAP_PARASITICS`); `make top-final-again` then writes the final stage; not yet run on a routed top |
| `CTS_PRE_REPAIR_DB=FILE` on a tree stage (`make slice-cts-again`, `make top-cts-again`) | writes the tree as built, before its timing repair, for reading its paths |
| `make slice-clocks`, `make top-clocks`, `make clock-cases` | insertion delay and skew of each clock from the final databases, and the bad inputs that must fail the report |
| `make ir-maps`, `make ir-cases` | IR-drop maps of each rail from sign-off's voltage files into `runs/`, and the bad inputs that must fail them |
| `make flat-timing` | both levels' final netlists and parasitics in one sta session per mode and corner |
| `make gates`, `make gates-cases` | scan shift through all 37 chains, the four-state reset and power-down simulations, and the cases that must fail them; `tests/gates/run.sh netlists` writes netlists from the placed databases |
| `make slice-timing`, `make top-timing` | placed timing at SS in `func`, by RTL unit; at the top `TOP_TIMING_DB` names another stage's database and `TOP_TIMING_PROPAGATED=1` times it on the built tree |
| `make slice-targets`, `make top-check`, `make top-cases` | floorplan and scan targets, and the bad inputs that must fail them |
