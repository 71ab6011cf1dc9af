# Gumala-RMC remote-memory cache controller

Gumala-RMC caches lines of pooled memory for the host DMA of a far-memory NIC.
Eight identical cache slices (`rmc_slice`, four ways by 64 sets, 8 SRAMs each) are hardened partitions on the switched rail VDD_SW.
They sit in two rows of four around an always-on spine (`rmc_top`, VDD_AON), which checks every host request against 16 lease regions, steers it to a slice by line address, returns the responses through an eight-way arbiter and merges misses and writebacks onto one 128-bit port to the transport engine.
The block is built in ASAP7 at 850 MHz with OpenROAD-flow-scripts and our own Tcl.

<img src="runs/top_route.png" width="400" alt="routed top built by make signoff's top stages (top_route_39, make top-route-picture): eight slices around the spine, the sensor keep-out on the spine, and the north and south port nets down the edge strips">

The specification is [doc/spec.rst](doc/spec.rst), and the ports and registers are in [doc/interface.rst](doc/interface.rst).
The review table is [doc/design_review.rst](doc/design_review.rst), the protocol models are in [doc/protocol_models.rst](doc/protocol_models.rst), and [doc/integration.rst](doc/integration.rst) has the notes for chip integration.

## Status

The design is not signed off.
The slice is signed off: SIGNOFF PASS, 29 checks, with its hand-off views (rmc_slice_38 on slice_route_38, built by `make signoff`'s slice stages, run with its commands).
Its global route repairs slew and clock slew before detailed routing (`flow/rmc_slice/grt_electrical.tcl`), so the router lays every wire.
The top that `make signoff` builds (no ECO on the routed top) ran here on slice_route_38's views with `make signoff`'s top commands (top_place_39, top_grt_39, top_route_39; flow of 81a46ab): no overflow at the global route, 0 violations after the detailed route.
Its sign-off is SIGNOFF OPEN (rmc_top_39, 28 checks pass, with drc, lvs, routing, rebuilt and levels among them): what fails is three items of `signoff/pending`, hold at FF (-6.2 ps), `pwr_sw_en` output setup (-9.4 ps) and port skew at SS (63.7 ps), so the top is not signed off. Its figures are the top's record in `runs/signoff.csv`.
The top's hand-off views under `views/rmc_top` come from top_route_39.
The top after its ECO on top_route_r6 (rmc_top_r9) is not what `make signoff` builds; its figures stay in the rows below as "after its ECO", and the rows marked "before the repairs" are of the RTL before commit 9b62d0b (rmc_top_close, eco1).
Figures are from the runs and commits named, as of the commit that carries this text.
Only a run that prints SIGNOFF PASS counts as signed off.

## Targets and results

Each figure names the run that made it (`runs/runs.csv` and the records in `runs/`) and the commit of its flow.
The figures of earlier runs are in [runs/history.rst](runs/history.rst).
SRAM timing rests on typical-only models with a 10% derate, and SRAM power on estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (the outline goal and the hand-off views' rebuilt check among them) on slice_route_38, `make signoff`'s slice stages with the repair at the global route (`runs/signoff_slice_38.txt`); with two sizing steps at a leaf (slice_route_37) IR failed, VSS 0.405%; without the repair (slice_route_13) electrical (slew) and clocks (clock slew at TT) failed; SIGNOFF PASS, 30 checks, on slice_tag_12 on the old machine | rmc_slice_38; rmc_slice_37; rmc_slice_r13; rmc_slice_close | c28ee46; 6b3b821; b7f1720; 7d74b2a |
| top sign-off | SIGNOFF PASS | `make signoff`'s top (top_route_39): SIGNOFF OPEN, 28 checks pass (drc on 579 of 2,891 windows, lvs, routing, rebuilt, levels, electrical, ir and power among them); open: slack (hold at FF, `pwr_sw_en` output setup) and clocks (port skew at SS), each on its pending row (`runs/signoff_top_39.txt`); after its ECO (top_reroute_r9): SIGNOFF FAIL, 20 checks pass; repaired RTL before the ECO: SIGNOFF FAIL, 23 checks pass (rmc_top_r6); before the repairs: SIGNOFF FAIL, 27 checks pass | rmc_top_39; rmc_top_r9; rmc_top_r6; rmc_top_close | 81a46ab; 4bb2064; 61629ca; aa6e9a2 |
| top at global route, with global-route parasitics | at least 0 | `make signoff`'s top: setup in `func` at SS -56.9 ps before the clock edits, -5.1 ps after them, +11.0 ps after the setup repair (3 buffers; worst at the enable of `u_egress_arbiter.u_port_gate`'s gate copies); hold in the flow's mode -46.6 ps before its repair, +8.1 ps after 426 hold buffers; no overflow, 1,278,184 um | top_grt_39 | 81a46ab |
| slice setup, SS / TT / FF | at least 0 | +11.0 / +130.0 / +184.6 ps (slice_route_38); +16.4 / +135.0 / +181.0 ps (slice_tag_12) | rmc_slice_38; rmc_slice_tag12 | c28ee46; 943d997 |
| slice hold, SS / TT / FF | at least 0 | +21.1 / +12.5 / +4.9 ps (slice_route_38); +9.5 / +7.9 / +3.3 ps (slice_tag_12) | rmc_slice_38; rmc_slice_tag12 | c28ee46; 943d997 |
| top setup at SS | at least 0 | `make signoff`'s top: met at every register (worst +3.5 ps, `core_rst_n` to `u_egress_arbiter.mem_req_wdata[13]`; `mem_req_ready` to the enables of the port gate's copies met, +36.3 ps at SS by `runs/probes/icg_enable_39.txt` and +157.5 ps at TT), output `pwr_sw_en` -9.4 ps; after the ECO: met at every corner, output `pwr_sw_en` -0.5 ps; repaired RTL before the ECO: -30.4 ps (5 endpoints, -0.071 ns), `pwr_sw_en` -3.8 ps; before the repairs: -55.2 ps (37 endpoints) | rmc_top_39q; icg_enable_39; rmc_top_r9; rmc_top_r6; rmc_top_close | 81a46ab; 81a46ab; 4bb2064; 61629ca; aa6e9a2 |
| top hold at FF | at least 0 | `make signoff`'s top: -6.2 ps (23 endpoints, -0.049 ns), worst the scan link into `u_ingress.spine_wdata[110]`/SI; +0.4 ps at TT and +0.3 ps at SS; after the ECO: -81.4 ps (31 endpoints, -0.354 ns), also -65.4 ps at TT and -33.4 ps at SS (a scan link from the moved leaf); repaired RTL before the ECO: -6.8 ps (10 endpoints, -0.026 ns); before the repairs: -4.6 ps (5 endpoints) | rmc_top_39q; rmc_top_r9; rmc_top_r6; rmc_top_close | 81a46ab; 4bb2064; 61629ca; aa6e9a2 |
| top after its ECO, timing groups only (not DRC clean) | at least 0; port skew 58.8 ps | setup -12.2 ps at SS (7 endpoints), +121.1 / +190.7 ps at TT / FF; hold +9.2 / +9.6 / +1.2 ps; port skew 57.7 ps at SS; no slew over 0.32 ns | rmc_top_eco_timing (eco1) | fc79e42 |
| DRC, slice and top | clean | slice 0 on slice_route_38 (56 of 280 windows); `make signoff`'s top 0 judged markers (579 of 2,891 windows, top_route_39); 39 spacing markers on the top after its ECO (rmc_top_r9) | rmc_slice_38; rmc_top_39; rmc_top_r9 | c28ee46; 81a46ab; 4bb2064 |
| LVS, slice and top | clean | traced clean (the kit has no LVS deck): slice_route_38, `make signoff`'s top (top_route_39) | rmc_slice_38; rmc_top_39 | c28ee46; 81a46ab |
| slew, slice and top | 0.32 ns | slice no pin over on slice_route_38 (23 pins at SS on slice_route_13, without the repair at the global route); `make signoff`'s top no pin over (worst 0.3118 ns at SS), no pin over the capacitance limit; top after its ECO 3 pins at every corner, worst 0.4469 ns at FF | rmc_slice_38; rmc_slice_r13; rmc_top_39q; rmc_top_r9 | c28ee46; b7f1720; 81a46ab; 4bb2064 |
| clock slew at TT, slice and top | 60 ps | slice 52.8 ps on slice_route_38 (66.5 ps on slice_route_13 without the repair at the global route); `make signoff`'s top 43.4 ps; top after its ECO 34.3 ps | rmc_slice_38; rmc_slice_r13; rmc_top_39q; rmc_top_r9 | c28ee46; b7f1720; 81a46ab; 4bb2064 |
| slice clock tree at SS (own report, the flow's extraction) | recorded | slice_route_38: insertion 157.6 to 352.4 ps (mean 310.8), flop skew 61.7 ps, clock-pin slew 69.6 ps at SS, 20 of 8,094 sinks over 60 ps (`runs/slice_clocks_38.txt`); slice_tag_12: insertion 161.2 to 364.5 ps, flop skew 85.0 ps | slice_clocks_38; slice_clocks_tag12 | c28ee46; fc79e42 |
| port-register skew at SS, slice and top | 58.8 ps | slice 28.7 ps (slice_route_38); `make signoff`'s top 63.7 ps at SS at 2 of 876 registers (`u_power_seq.in_flight[1]`), 57.5 ps at TT and 54.2 ps at FF; top after its ECO 69.6 ps at 2, 116.6 ps at 138 before the repairs | rmc_slice_38; rmc_top_39q; rmc_top_r9; rmc_top_close | c28ee46; 81a46ab; 4bb2064; aa6e9a2 |
| top clock tree at SS (own report, extracted) | recorded | `make signoff`'s top (top_route_39, the flow's extraction): insertion 347.5 to 675.4 ps (mean 606.7), flop skew 114.0 ps, clock-pin slew 70.1 ps at SS, 23 of 19,121 sinks over 60 ps (`runs/top_clocks_39.txt`); top_route_r6 (sign-off's extraction): insertion 340.2 to 724.6 ps (mean 624.0), flop skew 169.1 ps | top_clocks_39; top_clocks_r6 | 81a46ab; fda2b4f |
| static IR drop, slice | 0.4% | 0.345% on slice_route_38; 0.405% at VSS on slice_route_37, whose leaf clkbuf_leaf_225 took a second sizing step to BUFx24 | rmc_slice_38; rmc_slice_37 | c28ee46; 6b3b821 |
| static IR drop, top | 2%, and 3% at 1.25 times the workload with the slice's | `make signoff`'s top: VSS 1.93%, VDD_SW 1.69%, VDD_AON 1.45% (rmc_top_39q, 81a46ab); after the ECO: VSS 1.36%, VDD_AON 1.43% (rmc_top_r9, 4bb2064); repaired top before it: VSS 2.0144% (rmc_top_r6, 61629ca); with the slice at 1.25 times: VDD_SW 2.48%, VSS 2.26%, VDD_AON 1.87% (rmc_top_close, rmc_slice_close, aa6e9a2) | rmc_top_39q; rmc_top_r9; rmc_top_r6; rmc_top_close, rmc_slice_close | 81a46ab; 4bb2064; 61629ca; aa6e9a2 |
| power at the workload, TT | recorded | slice 47.96 mW (slice_route_38); `make signoff`'s top 397.73 mW with its eight slices at the slice run's 47.96 mW each (383.7 mW in macros); rmc_top_r9 had recorded 14.08 mW, the top alone, since no slice run had judged the slice GDS it read | rmc_slice_38; rmc_top_39q; rmc_top_r9 | c28ee46; 81a46ab; 4bb2064 |
| slice utilization | 52% | 52.4% | rmc_slice_tag12 | 943d997 |
| synthesized cells (size check) | slice 72,000, top 48,000 | slice 45,789, top 46,293 | rmc_slice_tag12; rmc_top_close | 943d997; aa6e9a2 |
| SLVT share | at most 28% | slice 7.7% placed, top 5.2% placed; top after its ECO 4.4% of 64,131 cells | slice_place_3; top_place_8; eco1 | 6110af5; bb3429c; fc79e42 |
| top outline | near 1.2:1 | 586.0 x 488.4 um (1.20) | rmc_top_route24 | 8f22e7d |
| channels between slices | at most 12 um | 5.94 um, 11.66 and 11.76 um at the edges | top_route_24 | acf9e16 |
| flat timing across the hierarchy | met | `make signoff`'s top and slice (top_route_39, slice_route_38): setup -27.1 ps in `func` at slow at 1 endpoint, the output `pwr_sw_en` against the flat mean arrival (588.9 ps with the slices' registers); hold -7.1 ps at fast; boundary setup +34.1 ps; boundary hold -4.9 ps at fast (`u_mem_response.mrsp_valid[1]` into slice 1) (`runs/flat_timing_39.txt`); earlier tops: setup -63.5 ps, hold -68.8 ps | flat_39; flat_dbg39; flat_route23 | 81a46ab; 64e5b7b |
| flat timing, top after its ECO (not DRC clean) | met | setup -62.0 ps at slow (TNS -175.0 ps), hold -5.8 ps slow and -18.7 ps fast; boundary setup +84.5 ps, boundary hold -0.1 ps at fast (`runs/flat_timing_eco1.txt`) | flat_eco1 | f506d69 |
| scan shift, four-state reset and power-down | pass | the netlists that `make signoff` builds (top_route_39, slice_route_38): pass, 37 of 37 chains, `pwr_sw_en` 1 in all 9,931 shift cycles, reset and power-down 0 failures (`runs/gates/route39_*.txt`); slice after its electrical ECO with top_route_r6: pass (`runs/gates/eco15_*.txt`); repaired RTL, routed netlists (top_route_r6, slice_route_13): pass (`runs/gates/route_r6_*.txt`); placed netlists: pass, 37 of 37 chains (on the RTL before the repair the same check fails in 2,677 of 9,929) | gates_39; gates_s15; gates_route_r6; gates_place_r6 (`runs/gates/place_r6_*.txt`) | 81a46ab; b793e29; 61629ca; 9b62d0b |
| bench, coverage and mutants | every run passes, the draws' bars | pass (16 of 16 bench items, with the sweeps of the repairs); `make bench-probes` passes | bench_issue26; CI on 09dd500 and on 1a8c70d (a clean clone, empty HOME) | 9b62d0b; 1a8c70d |
| read hit, port to port | at most 11 cycles | 11 | rmc_top_route24 | 8f22e7d |
| hit stream at the host port | at least 95% | 100% | rmc_top_route24 | 8f22e7d |
| protocol models | no error, each within five minutes | pass | `make model` | 0db37e3 |

## Closed and open

Closed:

- the specification, the review table and the protocol models
- the RTL of both levels at full size, the reference model and the self-checking testbench with its mutants and coverage in CI
- the constraints of the three modes, the UPF and its clamp check
- the slice, routed clean and signed off with the outline goal and its hand-off views (rmc_slice_close on the old machine; rmc_slice_38 on this one, by `make signoff`'s slice stages)
- the top that `make signoff` builds, routed clean on that slice (top_route_39) and through a full sign-off run with its hand-off views (rmc_top_39: SIGNOFF OPEN, the three misses on their pending rows)
- the closing top (RTL with `mem_rsp_ready`'s own register and the lease unit's held operands, runs `top_*_close`), routed clean and through a full sign-off run (rmc_top_close): DRC, IR, LVS, clock slew and output setup now pass (record `runs/top_closing.rst`)
- the gate-level checks on the closing netlists, and the hand-off views of both levels (`make handoff`, committed under `views/`)
- the outline, the bump map and the RTL freeze (specification, section Freeze)
- the four repairs of the top's RTL (rows R6-1 to R6-4), each with a test that fails on the RTL before it and passes after it, and the documents' rules that the interface had left open
- the clock edits of the ECO (delay buffers on the host response gate, the ingress read pointer on an earlier leaf, and now delay on that register's scan link) made at the global route, where the router lays them with every other net

Open, largest first (the list with figures is `signoff/pending`):

- The top that `make signoff` builds (top_route_39, on slice_route_38's views) misses three items, each a row of `signoff/pending` (figures of rmc_top_39q and rmc_top_39): hold at FF -6.2 ps at 23 endpoints (TNS -0.049 ns), worst the scan link into `u_ingress.spine_wdata[110]`, whose capture leaf (`clk_leaf_buf_90`) arrives 78 ps after its launch's, where the global route's hold repair had read +8.1 ps on its own estimate; `pwr_sw_en` output setup -9.4 ps at SS, its launch register clocked 68 ps after the register the budget counts from; and port skew 63.7 ps at SS at 2 of 876 port registers (`u_power_seq.in_flight[1]`; TT and FF pass). No stage of `make signoff` repairs on the routed top, so these stay until the global route's repairs leave room for them. The setup path that an earlier build of this flow failed at SS, `mem_req_ready` to the enable of `u_egress_arbiter.u_port_gate`'s copies, is met on this one: +36.3 ps at SS on sign-off's extraction (`runs/probes/icg_enable_39.txt`).
- The top after its ECO on top_route_r6 (top_reroute_r9, run rmc_top_r9) is not what `make signoff` builds; it failed hold (-81.4 ps at FF, a scan link from the leaf that the ECO moved), port skew (69.6 ps), 3 slew pins, `pwr_sw_en` output setup (-0.5 ps), and 147 routing-rule markers and 39 DRC spacing markers where the nets that its held-wire route laid meet held ones.
- The held-wire ECO route's output is not clean by sign-off: where a net that it lays meets a held net, sign-off's routing check finds corner-spacing, end-of-line and some metal-spacing markers that the held session's router did not report (it seems not to judge all of them against the held nets' special wires; inferred from the markers, not read in the router). Laying again the nets of those markers, with the rest held, leaves fewer markers of the same kind (the slice: 160, then 47, with 2 DRC spacing markers, rmc_slice_r16); each such reroute also lays the nets on ports again, since held port nets crashed the router. A next round that keeps the port nets as ordinary routed nets (`ECO_ROUTE_PORTS=keep`, slice_reroute17) left 5 routing markers at 2 places by sign-off's routing check alone (rmc_slice_r17_routing); its drc and full sign-off have not run. A last router pass with every net ordinary (`ECO_ROUTE_SWEEP=1`) took 52 min and 22 GB for its first pass on the slice and found 1,234 markers where sign-off found 160, so it is off. The slice no longer takes this path: its global route makes the same edits before detailed routing (rmc_slice_38).
- Flat timing on the netlists that `make signoff` builds (flat_39) misses: `pwr_sw_en` output setup -27.1 ps at slow in `func` against the flat mean arrival, hold -7.1 ps at fast (its paths not read), and boundary hold -4.9 ps at fast (`u_mem_response.mrsp_valid[1]` into slice 1, with two credit returns at -1.7 and -1.3 ps). `make flat-timing` exits 1 on them (flat_39), so a `make signoff` run would end with `SIGNOFF TARGET FAILED: flat-timing` (as `flow/stages.py` reads; not run as one command). The project's gate-level runs pass on those netlists (gates_39).
- The bench's runs take 43 s in all, over the 40 s at which sign-off notes that gatesim and mutants become slow.
- The bench accepts a request's fill error only up to 8 cycles after the fill's last beat, while a request can still join a fill whose completion waits for a writeback burst or another fill's completion; a long wait could make the bench fail a correct design.
- The top after its ECO (run eco1, flow of commit fc79e42: delay buffers on the host response gate's clock, the ingress read pointer on an earlier leaf, slew, setup and hold repair) is not DRC clean: the ECO's detailed route redid every net and stopped at its pass limit with 2,618 violations, 2,591 of them on clock nets against the rails on M1 and M2. The stage now fails on such a route, and `ECO_ROUTE_TOUCHED=1` takes the guides off the nets it does not touch, since the routed database carries one on every net (slice_eco_13b). Sign-off's timing groups on it (run rmc_top_eco_timing): port skew 57.7 ps at SS (limit 58.8), hold +9.2 / +9.6 / +1.2 ps at SS / TT / FF, no slew over 0.32 ns, and setup -12.2 ps at SS at 7 endpoints (`u_ingress.check_slice[0]` into `check_error`), TT +121.1, FF +190.7 ps. Its database went with the old machine, and its clock edits now run at the global route.
- The last full sign-off of the top (rmc_top_close, before the ECO) fails on port skew (116.6 ps at SS), setup at SS (-55.2 ps at 37 endpoints), hold at FF (-4.6 ps at 5) and slew (6 pins at SS); `signoff/pending` lists them with both runs' figures.
- Flat timing on the top after its ECO misses: setup -62.0 ps at slow and hold -18.7 ps at fast inside the hierarchy, and boundary hold -0.1 ps at fast (flat_eco1); where the worst internal paths lie was not read. The clock report with extracted parasitics ran on it (`runs/top_clocks_eco1.txt`).
- `make signoff` plans 6 h 56 min (`SIGNOFF_DRY_RUN=1`, with the stage times of slice_place_37, slice_route_37, top_place_39, top_grt_39, top_route_39 and rmc_top_39), over the 6 h target; its stages ran here by hand with its commands (slice_place_37 to rmc_slice_38, top_place_39 to rmc_top_39, gates_39, flat_39), not as one `make signoff` run, and the release has not been made.
- The sensor's place and connections in the keep-out (integration notes, section Open items).

## Building

The project needs the machine's tools: OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`), Yosys with its built-in `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, rumur for the models, and `signoff`, the project's sign-off command, which the repository does not contain.
Results go to `build/`, which is not committed.

| command | what it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` on the top |
| `make signoff` | both levels from this checkout to GDS (the slice with its electrical repair at the global route; none of the stages on a routed database below, so neither level's ECO), `signoff run` on the slice and then the top, and the project's own checks; it takes hours and runs outside CI |
| `make slice-place`, `slice-cts`, `slice-route`, `slice-final` | the slice through placement, its clock tree, routing or GDS; its global route ends with the electrical repair of `flow/rmc_slice/grt_electrical.tcl` (clock leaves over `GRT_CLOCK_SLEW` one size up, slew repaired again, timing repaired again without buffer removal) |
| `make slice-grt-again` | the slice's global route alone, from its clock tree; with `GRT_ELECTRICAL_REPORT=1` the repair only reports the worst clock leaves and signal pins |
| `make slice-abstract`, `slice-cts-views`, `slice-views` | the slice's views for the top: placed, after its tree, or from the extracted parasitics (one corner a run) |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | the top through placement, its clock tree, global route (with the clock edits of `eco_clock.tcl`, slew and setup repair in `func`, then hold repair), routing or GDS, on the newest slice views or those that `TOP_SLICE_VIEWS` names |
| `make handoff` | the hand-off views of each level into `build/handoff/<level>/` (`make handoff-slice` and `handoff-top` build one; each first empties its folder, and `HANDOFF=build/<folder>` writes elsewhere): GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF a corner, SDC for `func`, `shift` and `capture`, UPF, and a manifest with checksums, the commit and whether tracked files were modified. Each level needs a sign-off run of its current final database: `HANDOFF_SLICE_SPEF` and `HANDOFF_TOP_SPEF` name that run's `parasitics` folder, whose `report.json` must list the database's checksum. A top built in another work folder is named by its absolute path (`TOP_WORK=$PWD/build/rmc_top_close`), and the top's models read the slice views that `TOP_SLICE_VIEWS` names, which must be those its sign-off read. It takes about 6 min, two sessions of `HANDOFF_THREADS` (default 2) at a time. The three SPEF files hold the one extraction that sign-off makes, under each corner's name. LEF, Liberty, SDC, UPF and the manifest are committed under `views/` (`make handoff-views`) |
| `make handoff-check`, `handoff-cases` | the views read back in OpenROAD, KLayout and sta (the top's SS model against its `func` SDC), and the damaged views that must fail that check |
| `make gates`, `gates-cases` | scan shift through all 37 chains, the four-state reset and power-down simulations on the final netlists, and the cases that must fail them |
| `make flat-timing` | both levels' final netlists and parasitics in one timer run per mode and corner |
| `make ir-maps`, `ir-cases` | IR-drop maps of each rail from sign-off's voltage files into `runs/`, and the bad inputs that must fail them |
| `make slice-clocks`, `top-clocks`, `clock-cases` | insertion delay and skew of each clock from the final databases, and the bad inputs that must fail the report |
| `make model` | both Murphi models, outside CI |
| `.ci/run` | the CI test: lock, design, bench, coverage and mutants, the bench probes and the ECO's route-report cases, the slice through global placement with its checks and their bad inputs, and early sign-off of both levels |

Stages on a routed database and checks:

| command | what it does |
|---|---|
| `make slice-eco`, `top-eco` | the scripted ECO stage (`flow/common/eco.tcl`): the design's own edits (`TOP_ECO_DESIGN_TCL` after `eco_ports.tcl`, such as `eco_slice_master.tcl` and `eco_cell_moves.tcl`; `TOP_ECO_TIMING_TCL`, such as `eco_clock_leaf.tcl`), slew, setup and hold repair on sign-off's extraction (`TOP_ECO_SPEF`) in `func`, legalisation with unchanged cells locked, and routing of the touched nets (with `TOP_ECO_ROUTE_TOUCHED=1` only those, else every net); a router stopped on a pin without an access point starts a new session with that pin's net off its wires (`flow/common/eco_attempts.sh`); with `TOP_ECO_HELD_ROUTE=1` (or `SLICE_ECO_HELD_ROUTE=1` on `slice-eco-electrical`) the route runs in a session of its own (`flow/common/eco_route.py`) with every other routed net held as fixed metal, nets by the changed cells and nets on ports routed again, and each held net's wires counted back; `slice-final-again` or `top-final-again` then finishes from it |
| `make slice-reroute`, `top-reroute` | the nets of routing markers laid again on the routed database with every other net held (`reroute_markers` in `flow/common/rules.mk`: `flow/common/marker_nets.py`, then `eco_route.py` with `ECO_ROUTE_UNROUTE=1`); `SLICE_REROUTE_FROM` or `TOP_REROUTE_FROM` names sign-off's routing list (`routing/violations.txt` of a run) or a router's report; `slice-final-again` or `top-final-again` then finishes from it. `ECO_ROUTE_SWEEP=1` on the held route adds a last router pass with every net ordinary (`flow/common/route_sweep.tcl`), off by default (measured slow, see Open) |
| `make eco-route-cases` | the bad inputs that must stop the held-wire route and the sweep, and the reading of a stopped router's pin (`tests/cases/eco_route.sh`, on the routed slice) |
| `make slice-eco-electrical` | the slice's electrical ECO (`flow/rmc_slice/eco_electrical.tcl` through `eco.tcl`, with `ECO_ROUTE_TOUCHED=1`) on sign-off's extraction (`SLICE_ECO_PARASITICS`): clock leaves whose clock pins read over 78 ps at SS get a larger buffer, then slew and hold repair; routed with every other net held it leaves routing-rule markers where new wires meet held ones (rmc_slice_r15, rmc_slice_r16), and the slice's global route now makes its two edits before detailed routing |
| `make slice-vt-swap`, `top-vt-swap` | the threshold-voltage swap (`flow/common/vt_swap.tcl`), timed on sign-off's extraction (`SLICE_SWAP_PARASITICS`, `TOP_SWAP_PARASITICS`); not yet run on a routed top |
| `make slice-tag-vias`, `slice-tag-cases` | the tag SRAM vias of the current flow (72 nm M4 pads) on a slice routed before them, and the bad input that must stop it |
| `make top-grid-eco`, `top-grid-cases` | the bump grid of the current flow (M8 and M9 bands of straps of at most 2 um, and the bump pins) on a top routed before it, and the bad inputs that must stop it |
| `make top-net-names` | renames every net that bears an instance's name, which Verilog does not allow |
| `make slice-grid-probe`, `top-grid-probe` | a grid's static drop at each SRAM or slice on the tapped floorplan, for comparing grids before placement; sign-off's ir check is the measure |
| `make top-slice-same` | stops unless the slice LEF that `TOP_SLICE_VIEWS` names is the one that the top's synthesis read; the top's floorplan runs it first |
| `make top-drt-again` | the top's detailed route alone, from the kept global route |
| `make top-route-picture` | the picture of the routed top, `runs/top_route.png` |
| `CTS_PRE_REPAIR_DB=FILE` on `slice-cts-again` or `top-cts-again` | writes the tree as built, before its timing repair |
| `make slice-timing`, `top-timing` | placed timing at SS in `func`, by RTL unit; `TOP_TIMING_DB` names another stage's database and `TOP_TIMING_PROPAGATED=1` times it on the built tree |
| `make slice-targets`, `top-check`, `top-cases` | the floorplan and scan targets, and the bad inputs that must fail them |
