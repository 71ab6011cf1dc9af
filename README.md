# Gumala-RMC remote-memory cache controller

Gumala-RMC caches lines of pooled memory for the host DMA of a far-memory NIC.
Eight identical cache slices (`rmc_slice`, four ways by 64 sets, 8 SRAMs each) are hardened partitions on the switched rail VDD_SW.
They sit in two rows of four around an always-on spine (`rmc_top`, VDD_AON), which checks every host request against 16 lease regions, steers it to a slice by line address, returns the responses through an eight-way arbiter and merges misses and writebacks onto one 128-bit port to the transport engine.
The block is built in ASAP7 at 850 MHz with OpenROAD-flow-scripts and our own Tcl.

<img src="runs/top_place.png" width="360" alt="placed top: eight slices around the spine, with the sensor keep-out on the spine">
<img src="runs/top_route.png" width="360" alt="routed top (top_route_24): the spine's routing between the two rows of slices, and the north and south port nets down the edge strips">

The specification is [doc/spec.rst](doc/spec.rst).
Ports, registers and the outcome wherever requests meet are in [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst), the protocol models are described in [doc/protocol_models.rst](doc/protocol_models.rst), and [doc/integration.rst](doc/integration.rst) has the integration notes.

## Targets and results

Each figure names its run (`runs/runs.csv` and the records in `runs/`) and the commit it was made from.
SRAM timing rests on typical-only models with a 10% derate.
The slice's figures from sign-off come from `signoff run signoff/rmc_slice.toml` in full on the routed slice after its threshold-voltage swap (run rmc_slice_swap10: slice_swap_10 on the routing of slice_route_9, flow of f7b9d0e; excerpt in `runs/signoff_slice_swap10.txt`), which is SIGNOFF PASS; the earlier rmc_slice_swap9 (slice_swap_9 on slice_route_8, c7757d1) is named where its figures differ.
The top's routed figures come from top_route_24 (the floorplan with edge strips, flow of acf9e16, with the bump grid of 8f22e7d drawn by `make top-grid-eco` and the slice of slice_tag_12) and its full sign-off run rmc_top_route24 (excerpt in `runs/signoff_top_route24.txt`), and from top_route_23 (flow of 6cbc940, on the slice of slice_swap_11 and its final views) and its first full sign-off run, every check and DRC included, before any ECO: rmc_top_route23 (excerpt in `runs/signoff_top_route23.txt`; the earlier run of 23 checks, rmc_top_route23p, read the same figures); the ECO of top_route_23 did not end within its session (top_eco_23, below); rows it did not measure keep earlier figures, named with their runs. top_route_22 and its run rmc_top_route22p were built on the slice stand-in's pins and are superseded.
The machine has been replaced three times, each time with the build folder: the databases of the runs named in this table are gone unless they are from the last session, while their records in `runs/` stand. In the last session the build folder survived, with the slice of slice_route_10 and slice_swap_11 (rmc_slice_swap11).

| target | limit | measured | run, commit |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, none open (rmc_slice_swap9 before the fixes: FAIL on IR and clock slew); built again and signed off again with every figure the same (rmc_slice_swap11, `runs/signoff_slice_swap11.txt`); with the tag SRAM vias of 72 nm pads, SIGNOFF PASS again, 27 checks, every timing figure the same and VSS drop 0.301% (rmc_slice_tag12 on slice_tag_12, `runs/signoff_slice_tag12.txt`) | rmc_slice_swap10, f7b9d0e; rmc_slice_swap11, e98cb97; rmc_slice_tag12, 943d997 |
| slice setup at SS, TT, FF in `func` and `capture` | WNS at least 0 | +16.4 ps at SS (TNS 0), +135.0 ps at TT, +181.0 ps at FF; `shift` +3.56 ns at SS (before the swap: -21.7 ps at SS on 42 endpoints, rmc_slice_route9) | rmc_slice_swap10, f7b9d0e |
| slice hold at SS, TT, FF in every mode | at least 0 | +9.5, +7.9 and +3.3 ps | rmc_slice_swap10, f7b9d0e |
| slice DRC and LVS | clean | 0 violations on 56 of 280 windows, none of them over a tag SRAM; the top's run found 1,274 M4.W.3 markers on the slices' tag SRAM vias (rmc_top_route23), now drawn with 72 nm pads (slice_tag_12: 0 on its 56 windows, rmc_slice_tag12); 0 opens and shorts (the kit has no LVS deck: the GDS was traced to the cells' pins) | rmc_slice_swap10; rmc_slice_tag12 |
| slice antennas | none | 0 after detailed route (flow's check; the kit has no antenna rules for sign-off) | slice_route_9, f7b9d0e |
| slice detailed route | no violation | 0 after seven passes (22,529 after the first), 528,327 um, 692,292 vias, 1 h 27 min at 12 threads (slice_route_8: eight passes, 3 h 41 min at 10 threads) | slice_route_9, f7b9d0e |
| slice utilization | 52% | 52.4% routed, sign-off's figure | rmc_slice_swap10 |
| slice static IR drop | 0.4% | VDD 0.299% (2.09 mV), VSS 0.287% (2.01 mV); with the one-row tag SRAM vias of slice_tag_12, VSS 0.301% (2.11 mV at `g_tag[3]`, rmc_slice_tag12); mean 0.02% (`runs/ir_slice_vdd.png`, `runs/ir_slice_vss.png`, now the maps of rmc_slice_tag12); the tag SRAMs' own grid of f7b9d0e took it from 1.29% and 1.50% (rmc_slice_swap9) | rmc_slice_swap10, f7b9d0e |
| slice slew | 0.32 ns | 0 pins over in any mode or corner, worst 0.2935 ns at SS | rmc_slice_swap10, f7b9d0e |
| slice clock slew | 60 ps | 54.8 ps at TT, no pin over; the leaf split of f7b9d0e took it from 106.6 ps at 104 pins (rmc_slice_swap9) | rmc_slice_swap10, f7b9d0e |
| slice power at the workload | recorded | 47.94 mW at TT | rmc_slice_swap10, f7b9d0e |
| slice clock tree (own clock report, extracted) | balanced | 161 to 365 ps of insertion at SS (mean 313.6), 85.0 ps of skew among flops (62.2 at FF; slice_route_5: 60.9); sign-off's port skew 25.1 ps at SS (`runs/slice_clocks_route9.txt`) | slice_route_9 after slice_swap_10, f7b9d0e |
| top placed at SS | WNS at least -0.059 ns | WNS +1.6 ps, TNS 0 in `func` with 140 boundary registers and 493 port buffers (top_place_17: +3.3 ps with `test_mode`'s net unbuffered; top_place_16, before `test_mode` was held in the flow: -180.5 ps; top_place_15, flow's own mode: -0.194 ns) | top_place_18, 176f34a |
| top after its clock tree, slow corner, placement parasitics | no failing endpoint | setup -20 ps at 36 endpoints (`mem_rsp_ready`); hold -158 ps after 8,803 hold buffers, TNS -105 ns | top_cts_7, e4a8bfe |
| top after the new tree, on the routed slice's views, placement parasitics | no failing endpoint | setup +1.3 ps after repair of 70 endpoints; hold met with a 10 ps margin after 2,098 hold buffers; flops 541 to 630 ps, slices' registers about 634 ps | top_cts_13, 78c634d |
| top after the tree of top_cts_17, slice of slice_route_9 after its tree, placement parasitics | no failing endpoint | setup -36.9 ps at 52 endpoints (TNS -0.882 ns; `host_rsp_ready` and `mem_req_ready` into clock-gate enables, `u_lease`), hold -15.6 ps; 54 clock-gate copies, 140 leaves split, 3,115 hold buffers; slices' registers 82 ps after the top's median | top_cts_17, d16b018 |
| top global route | no overflow | on the edge strips: 0 on every layer, 1,276,176 um, no antenna violation, setup -42.2 ps at 7 endpoints and hold -19.0 ps with placement parasitics (tree of top_cts_24); 0 on every layer, 1,291,367 um, no antenna violation, setup -14.8 ps at 11 endpoints and hold -5.1 ps with placement parasitics on the slice's final views (tree of top_cts_23); earlier: 0 on every layer, 1,285,654 um (tree of top_cts_14); 0 on every layer, 1,292,022 um, no antenna violation (tree of top_cts_17, grid of bd70d0c); 0 on every layer, 1,294,214 um, setup -95.2 ps at 46 endpoints and hold -0.9 ps with placement parasitics (tree of top_cts_18); 0 on every layer, 1,283,038 um, no antenna violation, setup -62.8 ps at 3 endpoints and hold -24.5 ps with placement parasitics on the routed slice's views (tree of top_cts_22) | top_grt_24, acf9e16; top_grt_23, 6cbc940; top_grt_14, 1b3b14c; top_grt_17, d16b018; top_grt_18, 176f34a; top_grt_22, 6094571 |
| top sign-off | SIGNOFF PASS | on the edge strips, before any ECO: SIGNOFF FAIL, 25 checks pass, among them rtl, bench, coverage, mutants, macros, grid, LVS, routing and IR; drc and clock slew fail; slack and slew are open (`runs/signoff_top_route24.txt`; the verdict named the pending rows of the run before, now replaced). On the first floorplan: SIGNOFF FAIL, 25 pass, drc fails, slack, electrical and port skew open (`runs/signoff_top_route23.txt`) | rmc_top_route24 on top_route_24, acf9e16 and 8f22e7d; rmc_top_route23 on top_route_23, 6cbc940 |
| top DRC | clean | on the edge strips with the new bump grid and tag vias: 14,224 markers of V6.S.1-2-3, all in the edge strips' grid; M4.W.3, M8.W.5 and M9.W.5 have none left (579 of 2,891 windows drawn; 591,398 markers in 18 rules that stock blocks break too are not judged). On top_route_23: 1,377 markers, M4.W.3 1,274 (the 96 nm M4 pads of the vias onto the tag SRAMs' supply pins, inside the slices), M8.W.5 36 and M9.W.5 67 (the bump grid's 5 um straps against 2 um) | rmc_top_route24; rmc_top_route23 |
| top setup, SS / TT / FF, `func` and `capture` | WNS at least 0 | on the edge strips before any ECO: -48.4 ps at SS (41 endpoints, TNS -0.586 ns, `u_registers.word[2]` into `u_lease.grant_bad`) and -68.3 ps at the output `mem_rsp_ready`; +147.0 ps at TT and +211.9 ps at FF; `shift` +686.0 ps at SS (rmc_top_route24). On top_route_23 before the ECO: -63.5 ps at SS (127 endpoints, TNS -3.218 ns, `u_ingress.buffer_read_pointer` into `check_epoch[1]`) and -15.7 ps at the output `mem_rsp_ready`; +84.7 ps at TT and +141.8 ps at FF (TNS 0); `shift` +481.6, +589.3 and +663.2 ps. The ECO stage repaired SS to +10.6 ps on the database, but its routing did not end (top_eco_23). | rmc_top_route23 |
| top hold, every mode | at least 0 | on the edge strips before any ECO: -16.9 ps at SS (16 endpoints), -18.8 at TT (15), -35.7 at FF (195, TNS -0.998 ns) (rmc_top_route24). On top_route_23 before the ECO: -39.4 ps at SS (74 endpoints, TNS -0.405 ns), -59.0 at TT (236, -1.626 ns), -68.8 at FF (439, -4.475 ns). The ECO stage took it to -33.2 ps at one endpoint (TNS -0.06 ns) on the database, but its routing did not end (top_eco_23). | rmc_top_route23 |
| top port buffers, slew and capacitance | every port buffered; 0.32 ns; Liberty's limits | on the edge strips: every port buffered, 8 to 15 slew pins, worst 0.416 ns inside the spine (`_63866_/A`), no port among them, no capacitance pin (rmc_top_route24). On top_route_23: every port buffered; 163 to 197 slew pins, worst 1.50 ns at the north and south port nets across the slices (`scan_out[7]`); no capacitance pin. At placement on the floorplan with edge strips: no port or first load over the limit (top_place_strips_2) | rmc_top_route23; top_place_strips_2 |
| top clocks | sign-off's skew and slew limits | on the edge strips: port-register skew passes (35.1 ps at SS, 25.7 at TT); clock slew 166.8 ps at TT at 21 pins, worst `u_ingress.check_wdata[62]`, on a branch across the sensor keep-out (rmc_top_route24). On top_route_23: clock slew passes (59.3 ps at TT, no pin over 60 ps); port-register skew 73.9 ps at SS against 58.8 (23 of 875 registers) and 61.6 ps at TT (5), 55.6 ps at FF; `hclk` 1.7 ps; worst `u_power_seq.command[0]` | rmc_top_route23 |
| flat timing across the hierarchy | met | before the top's ECO: slow: setup -63.5 ps (TNS -3.224 ns), hold -39.4 ps, boundary setup +55.6 ps and hold +47.0 ps; fast: hold -68.8 ps, boundary hold -14.2 ps (`runs/flat_timing_route23.txt`); earlier, on the stand-in's pins: slow setup -54.8 ps, fast hold -26.4 ps (`runs/flat_timing_route22.txt`) | flat_route23 on top_route_23 and slice_swap_11, 6cbc940; flat_route22, 6094571 |
| top static IR drop | 2% | on the edge strips with the banded bump grid: VDD_AON 1.67%, VDD_SW 1.69%, VSS 1.75% (`runs/ir_top_*.png`, maps of rmc_top_route24). On the first floorplan: VDD_AON 1.26%, VDD_SW 1.69%, VSS 1.53% with the grid of bd70d0c and 5 um bump straps (rmc_top_route23 and rmc_top_route23p); the 2.32% and 2.11% of rmc_top_route22p came with the stand-in's slice pins | rmc_top_route23 |
| top gate-level checks on the final netlists | pass | scan shift 37 of 37 chains, four-state reset and power-down of VDD_SW pass on top_route_23's final netlist with the slice of slice_swap_11 (`runs/gates/final23_*.txt`); earlier on top_grt_22's and top_grt_17's netlists and on top_route_15 (`runs/gates/grt22_*.txt`, `runs/gates/grt17_*.txt`, `runs/gates/final15_*.txt`) | top_route_23 and slice_swap_11, 6cbc940 |
| top detailed route | no violation | on the edge strips: 0 after eight passes (31,635 after the first), 1,136,343 um, 855,069 vias, no antenna violation, 2 h 56 min at 12 threads beside other runs (top_route_24, acf9e16). On the first floorplan: 0 after six passes (32,318 after the first), 1,147,432 um, 861,232 vias, no antenna violation, 2 h 09 min at 12 threads | top_route_23, 6cbc940 |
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

Closed: the specification and the review table, the two protocol models, the full RTL of both levels at full size, the reference model and the self-checking testbench with its mutants and coverage in CI, the constraints of all three modes, the UPF and its clamp check, both levels placed on the designed floorplans, the slice routed to a clean GDS and signed off (SIGNOFF PASS on slice_swap_10, rmc_slice_swap10, again on slice_swap_11, rmc_slice_swap11, and with the tag SRAM vias of 72 nm pads on slice_tag_12, rmc_slice_tag12), the top routed to a clean GDS on the slice's final views twice (top_route_23 on the first floorplan, top_route_24 on the floorplan with edge strips) and through a full sign-off run in every mode each (rmc_top_route23, rmc_top_route24), the gate-level checks, flat timing across both levels, the scripted ECO stage, and the RTL and outline freeze (specification, section Freeze: RTL at e4a8bfe, slice die 136.188 x 199.26 um, top die 586.0 x 488.4 um, bump map `flow/rmc_top/bumps.csv`).
The design is not signed off: the slice is, the top is not.

Open, largest first (figures of rmc_top_route24 on top_route_24 unless named; the full list with figures is `signoff/pending`):
- Hold and setup on the routed top, before any ECO: hold -16.9 ps at SS (16 endpoints), -18.8 ps at TT (15) and -35.7 ps at FF (195, TNS -0.998 ns) in every mode, against -39.4, -59.0 and -68.8 ps on top_route_23; setup -48.4 ps at SS in `func` and `capture` (41 endpoints, TNS -0.586 ns, `u_registers.word[2]` into `u_lease.grant_bad`), and the output `mem_rsp_ready` -68.3 ps (the inverted spine reset). The flow now repairs hold on global-route parasitics after the global route (`flow/rmc_top/post_global_route.tcl`; on top_cts_24's tree hold went from -33.8 to +10.0 ps there with setup unchanged, top_grt_26), which top_route_24 was routed without. The ECO stage on the routed top (`make top-eco`, locked legalisation, 5 ps hold margin) has not yet run on it.
- Clock slew 166.8 ps against 60 at 21 clock pins (`u_ingress.check_wdata[62]`): a branch behind a copy of the check buffer's clock gate drives registers about 80 um away across the sensor keep-out, and the leaf split after the tree skipped it because the tree builder had hung a dummy load buffer on it (record in `runs/top_route.rst`).
- Slew: 8 to 15 pins over 0.32 ns, worst 0.416 ns inside the spine (`_63866_/A`). The north and south port nets no longer cross a slice (163 to 197 pins, worst 1.50 ns, on top_route_23).
- DRC: 14,224 markers of V6.S.1-2-3 (via spacing under 45 nm), all in the west and east edge strips, from the strips' grid vias onto their M7 straps (rmc_top_route24). The three rules broken on top_route_23 (M4.W.3 on the tag SRAM vias, M8.W.5 and M9.W.5 on the bump straps) have no marker left on the windows drawn. The deck draws 579 of the die's 2,891 windows.
- `make signoff` has not yet run from end to end: it takes longer than a session (about 3 hours for the slice, 4 for the top and 1 for the top's sign-off).
- Surviving mutants that no test at the ports can see (top's draw), with the reason for each: a request's epoch bit of one region (every walk removes a region's lines before it can be granted again), the fill-read branch of the slice's write data (the top drops the data of fill reads), and the lock term of the column-0 south FIFO (nothing is pushed or picked while it matters). The slice's own draw leaves six survivors: two that change only which ready table entry is sent first (the specification leaves that order free), one that changes the beat field of a fill read (the top drives the beat of every read to 0), two on the evict branch for a dirty line of another epoch (no legal stimulus was found that reaches it), and one that drops the clearing of one entry's pending slots when a writeback is allocated to it, which always writes 0 over 0; `signoff` sets that one aside when its own proof of it finishes and lists it as a survivor when the proof times out.
- The plan's size estimates do not hold: the slice is about 50,000 cells and the top about 48,000, against 24,000 and 16,000 (specification, section Size).
- `make model` takes about 12 minutes in all, although each model finishes within five.
- CI took about 10 to 25 minutes at recent landings; the slice group through global placement sets the length. A clean clone of ce02909 passed `.ci/run` here in about 25 minutes at three threads a group beside other runs.
- Not run on top_route_24: flat timing, the gate-level checks (scan, reset, power-down) and the clock report; they stand on top_route_23 (`runs/flat_timing_route23.txt`, `runs/gates/final23_*.txt`).
- The last session (runs on the flows of 6cbc940, acf9e16, 943d997, ce02909 and 8f22e7d, each figure with its run and commit in `runs/runs.csv`; records in `runs/top_route.rst`): the first full sign-off of the top (rmc_top_route23) found three DRC rules broken, by the slice's tag SRAM vias and by the bump grid's 5 um straps; both are fixed in the flow and by scripted stages on routed databases (`make slice-tag-vias`, `make top-grid-eco`), and the slice was signed off again (rmc_slice_tag12). The edge-strip top was routed (top_route_24, clean after eight passes), given the new bump grid and signed off in full (rmc_top_route24). Hold repair on global-route parasitics was added and judged at global route (top_grt_26). Next: the tree and global route again with that repair and a leaf split that counts dummy loads, detailed route, the ECO, and sign-off.
- The sessions before it are recorded in `runs/top_route.rst` and `runs/slice_route.rst`: the slice was built and signed off three times with the same figures (the flow repeats exactly at a fixed thread count), the top's tree was rebuilt (top_cts_13 onwards), the port buffers and boundary registers were added, the top was routed on the stand-in's slice pins once (top_route_22), which the flow now stops (`make top-slice-same`), and on the first floorplan on the slice's final views (top_route_23).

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
| `make slice-tag-vias`, `make slice-tag-cases` | the tag SRAM vias of the current flow (`flow/rmc_slice/tag_vias.tcl`, 72 nm M4 pads) on a slice routed before them; `make slice-final-again` then writes the final stage; and the bad input that must stop it |
| `make top-grid-eco`, `make top-grid-cases` | the bump grid of the current flow (`flow/rmc_top/bump_grid.tcl`: M8 and M9 bands of straps of at most 2 um, and the bump pins) on a top routed before it (`flow/rmc_top/grid_eco.tcl`); `make top-final-again` then writes the final stage; and the bad inputs that must stop it |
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
