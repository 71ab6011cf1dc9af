# Gumala-RMC remote-memory cache controller

Gumala-RMC caches lines of pooled memory for the host DMA of a far-memory NIC.
Eight identical cache slices (`rmc_slice`, four ways by 64 sets, 8 SRAMs each) are hardened partitions on the switched rail VDD_SW.
They sit in two rows of four around an always-on spine (`rmc_top`, VDD_AON), which checks every host request against 16 lease regions, steers it to a slice by line address, returns the responses through an eight-way arbiter and merges misses and writebacks onto one 128-bit port to the transport engine.
The block is built in ASAP7 at 850 MHz with OpenROAD-flow-scripts and our own Tcl.

<img src="runs/top_place.png" width="360" alt="placed top: eight slices around the spine, with the sensor keep-out on the spine">

The specification is [doc/spec.rst](doc/spec.rst).
Ports, registers and the outcome wherever requests meet are in [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst), the protocol models are described in [doc/protocol_models.rst](doc/protocol_models.rst), and [doc/integration.rst](doc/integration.rst) has the integration notes.

## Targets and results

Each figure names its run (`runs/runs.csv` and the records in `runs/`) and the commit it was made from.
SRAM timing rests on typical-only models with a 10% derate, and the top's slack on views of the slice, so every slack below is an estimate until the routed sign-off.

| target | limit | measured | run, commit |
|---|---|---|---|
| slice placed at SS in `func` (scan flops, clock gates, 5% OCV, 35 ps) | WNS at least -0.059 ns | WNS 0.000 (worst +15 ps), TNS 0 | slice_place_3, 6110af5 |
| slice after its clock tree, slow corner, placement parasitics | no failing endpoint | setup repaired at 2,710 endpoints to none failing; hold at least +10 ps with 114 hold buffers | slice_route_4, f8cf300 |
| slice clock tree (own clock report) | balanced | 173 to 393 ps of insertion, 52 ps of skew among flops | slice_route_4, f8cf300 |
| slice global route | no overflow | 0 on every layer, 603,234 um | slice_route_4, f8cf300 |
| slice detailed route | no violation | 3,303 after the first optimization pass; the run had not ended | slice_route_4, f8cf300 |
| top placed at SS, flow's own mode, views of the placed slice | WNS at least -0.059 ns | WNS -0.194, TNS -0.222 ns | top_place_15, f8cf300 |
| top after its clock tree, slow corner, placement parasitics | no failing endpoint | best run: setup -24 ps at one endpoint, hold -187 ps at 18,585 endpoints before hold repair | top_cts_4, uncommitted (its settings are the committed flow's) |
| read hit, port to port | at most 11 cycles | 11 | bench `workload`, 53809a1 |
| hit stream at the host port | at least 95% | 100% over all slices, 100% to one slice | bench `workload`, 53809a1 |
| peak table occupancy on a miss stream | `TABLE_DEPTH` (8) | 8 | bench `workload`, 53809a1 |
| slice cells in synthesis (1.5 times the locked 48,000) | 72,000 | 50,275 (43,668 without buffers and ties) | slice_route_4, e13d689 |
| top cells in synthesis (1.5 times the locked 32,000) | 48,000 | 46,172 buffers and ties aside (49,772 in all) | top_synth_8, bb3429c |
| SLVT share | at most 28% | slice 14.4% after synthesis and 7.7% placed, top 8.7% and 5.2% | slice_place_3; top_synth_8, top_place_8 |
| slice utilization | 52% | 49.6% at detailed placement | slice_route_4 |
| channels between slices | at most 12 um | 6 um between slices, 11.6 um at the east and west edges | top_place_8 |
| top outline | near 1.2:1 | 586.0 x 488.4 um (1.20) | top_place_8 |
| bench on RTL | every run passes | 12 of 12 | `signoff run --only lock,design,bench`, 53809a1 |
| coverage, in CI from this pass | 90% of lines and branches | top 98.6% of lines and 97.7% of branches, slice 94.7% and 91.9% | `signoff run --only coverage`, e13d689 |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | `signoff run --only mutants`, 53809a1 |
| protocol models | each model within five minutes, no error | pass (three configurations), six reduced ones fail as expected | `make model`, 0db37e3 |
| scan shift, placed netlists | every chain at its length | 37 of 37 | runs/gates_placed.rst, uncommitted |
| four-state reset, placed netlists | no control output unknown after reset | fails: `scan_out` unknown in functional mode (chain tails without reset); the other 17 output groups known | runs/gates_placed.rst, uncommitted |
| four-state power-down of VDD_SW, placed netlists | no unknown at a top output or an always-on flop, traffic resumes | pass, 72 requests after power-on | runs/gates_placed.rst, uncommitted |
| static IR drop at 1.25 times peak | 3% (0.4% slice, 2.0% top at the workload) | not run yet | routing stage |
| setup and hold at SS and FF with parasitics, DRC, LVS, equivalence | sign-off | not run yet | routing stage |

## What is closed and what is open

Closed: the specification and the review table (first review, second review and the review of the changes made during implementation), the two protocol models, the full RTL of both levels at full size with `TABLE_DEPTH` set from the first count, the reference model and the self-checking testbench with its mutants and coverage, the constraints of all three modes, the UPF and its clamp check, and both levels placed on the designed floorplans.
The clock-tree, routing and finishing stages of both levels are in the flow, with the slice's clock tree and global route done, and the project's own reports (clock tree, IR maps, flat timing) are written and tested on bad inputs.

Open:
- Neither level has a routed GDS or a full `signoff run` yet. The slice was in detailed routing with 3,303 violations after its first optimization pass, and the top's clock tree is still being settled (the record *Top placement for routing* and the notes below). The IR maps and flat timing therefore have no sign-off data to read yet.
- The top's clock tree: the tree builder balances the register tree against the slices' internal insertion (267 to 292 ps in the views after the slice's tree) with 81 to 174 delay buffers, while the 162 clock gates share the slices' macro tree, and 18,585 endpoints missed hold by up to 187 ps (top_cts_4). Taps of their own for the slices (top_cts_5) and a tree without latency balancing (top_cts_6, -446 ps) did worse. The clock report on that tree puts the gated FIFO words up to 179 ps after the ungated registers (clock gates at 553 ps, late insertion 422 to 979 ps) and the slices' registers about 100 to 200 ps ahead of the top's.
- The four-state reset simulation fails: `scan_out` is unknown in functional mode, because chains end on flops without a reset. Gating `scan_out` with `test_mode` in the RTL, or ending each chain on a reset flop, is the fix to choose before the freeze.
- The RTL and the outline are not frozen, since no routed run has called for its last changes yet.
- The top's placed timing rests on views of the placed slice with ideal clocks, whose `scan_en` and clock pins carry the unbuffered nets of the placed slice.
- Surviving mutants that no test at the ports can see, with the reason for each: a request's epoch bit of one region (every walk removes a region's lines before it can be granted again), the fill-read branch of the slice's write data (the top drops the data of fill reads), and the lock term of the column-0 south FIFO (nothing is pushed or picked while it matters).
- The plan's size estimates do not hold: the slice is about 50,000 cells and the top about 48,000, against 24,000 and 16,000 (derived in the specification, "Size").
- `make model` takes about 12 minutes in all, although each model finishes within five.
- CI takes about an hour on three threads (mutants 20 minutes, coverage 7, the slice through global placement and its checks about 25, early sign-off of both levels about 10), over its 20-minute aim.
- The design is not signed off.

## Building

The project needs the machine's tools: OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, KLayout, rumur for the models, and `signoff`, the sign-off command, which the project does not contain.
Results go to `build/`, which is not committed.

| command | what it does |
|---|---|
| `.ci/run` | the CI test: lock, design and bench of both levels and mutants of the top (its draw covers the slice modules too), the slice through global placement with its checks and their bad inputs, and early sign-off of both levels |
| `make bench` | `signoff run --only lock,design,bench` on the top |
| `make model` | both Murphi models, outside CI |
| `make signoff` | both levels from this checkout to GDS, `signoff run` on the slice and then the top, and the project's own checks below; it takes hours and runs outside CI |
| `make slice-place slice-abstract` | the slice from RTL through detailed placement, then views of the placed slice for the top |
| `make slice-cts slice-cts-views` | the slice's clock tree, then views of it with propagated clocks |
| `make slice-final slice-views` | the slice through routing and GDS, then its views from the extracted parasitics, one corner a session |
| `make top-place`, `make top-cts`, `make top-final` | the top through placement, its clock tree, or GDS, on the newest slice views (routed, after the tree, placed, else a stand-in of the slice's outline and ports) |
| `make slice-clocks`, `make top-clocks`, `make clock-cases` | insertion delay and skew of each clock from the final databases, and the bad inputs that must fail the report |
| `make ir-maps`, `make ir-cases` | IR-drop maps of each rail from sign-off's voltage files into `runs/`, and the bad inputs that must fail them |
| `make flat-timing` | both levels' final netlists and parasitics in one sta session per mode and corner |
| `make gates`, `make gates-cases` | scan shift through all 37 chains, the four-state reset and power-down simulations, and the cases that must fail them; `tests/gates/run.sh netlists` writes netlists from the placed databases |
| `make slice-timing`, `make top-timing` | placed timing at SS in `func`, by RTL unit |
| `make slice-targets`, `make top-check`, `make top-cases` | floorplan and scan targets, and the bad inputs that must fail them |
