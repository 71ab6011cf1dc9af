Slice clock tree and routing
============================

The slice was rebuilt from synthesis at the start of this pass (50,275 cells, the same netlist as ``slice_place_3``) and placed again at 49.6% utilization with four chains of 2,006, 2,005, 2,006 and 2,005 flops.
The clock tree, global routing and detailed routing then ran with eight threads.
Four tree runs were needed, each for a cause found in its log.

SRAM clocks behind clock gates
------------------------------

The tree builder puts macros on a tree of their own, so ``pre_cts.tcl`` takes the eight SRAM clock pins off the clock and ``post_cts.tcl`` joins each to the leaf net of the nearest flop after the tree is built.
The first run picked the nearest flop whose clock net was driven by any tree buffer, and two data SRAMs landed behind sector clock gates::

   [INFO FLW-0203] g_data\[1\].u_data_ram.u_ram/clk on clknet_4_15__leaf_u_table.g_entry\[1\].g_sector\[0\].sector_clock, 60.5 um from its flop.

That SRAM would have been clocked only while one table sector was written.
The leaf is now traced back to the root through buffers alone, and the two data SRAMs sit on ``clk_regs`` leaves 68 and 73 um from their nearest ungated flop.
The clock report puts them about 50 ps after the latest flop.

Hold margin
-----------

At 20 ps of hold margin the repair found 6,884 endpoints, most of them scan links (worst -41 ps, TNS -2,313 ps), and inserted 8,124 buffers, 4.4% of the cell area.
Flat timing is expected to read hold a few ps worse inside a slice than the slice alone, so the margin is now 10 ps.

Scan enable
-----------

Global routing reported the scan enable as one net of 8,087 terminals::

   [WARNING GRT-0281] Net scan_en has a large fanout of 8087 terminals.

The constraints' default mode was ``func``, which holds ``scan_en`` at 0, so neither ``buffer_ports`` nor ``repair_design`` had touched it since the scan swap.
The default is now the flow's own mode, in which ``scan_en`` is free, and ``post_cts.tcl`` releases it on a database placed under the old default and repairs it (325 buffers).
Timed against the 706 ps port budget, the new tree then failed 7,318 endpoints by up to 113 ps at the clock gates' test enables.
Sign-off holds ``scan_en`` constant in every mode, so the flow's mode now gives it the whole cycle, only so that it is buffered.
A slice rebuilt from the committed flow gets its tree at global placement instead (``test_fanout.tcl``).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - value
   * - clock tree
     - setup endpoints repaired
     - 2,710, to 0 failing
   * - clock tree
     - hold
     - 3,035 endpoints under 10 ps, 114 hold buffers, +1.9% area, worst +10.0 ps
   * - clock tree
     - insertion delay, slow corner (clock report)
     - 173 to 393 ps, mean 310 ps
   * - clock tree
     - skew, slow corner (clock report)
     - 52 ps among flops, 220 ps over every sink with the clock gates
   * - global route
     - overflow
     - 0 on every layer (M2 35.6%, M3 47.2%, M4 25.8%, M5 27.1%, M6 5.5%)
   * - global route
     - wire length
     - 603,234 um
   * - global route
     - repair
     - 1,630 setup endpoints to a worst of +2.3 ps, 643 hold buffers for 293 endpoints
   * - detailed route
     - violations
     - 22,100 after the first pass, 3,303 after the first optimization pass

Detailed routing took 36 minutes for its first pass and 55 for the first optimization pass, with the top's tree and other runs sharing the machine.
That run was stopped with the session.

Detailed route to the end (slice_route_5)
-----------------------------------------

The router was started again on the same global route (``5_1_grt.odb`` of slice_route_4) at 12 threads, with a violation report after every pass.
It ended clean after seven passes in 2 h 44 min (27.5 CPU hours, 24.9 GB at its peak)::

   pass                     0       1      2      3     4     5     6
   violations          22,100   3,303  2,501     59     4     4     0

The report after the first optimization pass (3,303) puts 1,579 of them on M2 and 1,231 on M3, mostly end-of-line keep-out (1,371) and metal spacing (856), in the standard cells between the SRAM columns (x 50 to 100 um, y 70 to 140 um), with none at the SRAM pins.
The first three passes take most of the time; once the violations are few the passes are short.

* Wire: 501,110 um, 670,063 vias, no antenna violation after routing (``drt_antennas.log``).
* Cells: 13,840 um\ :sup:`2`, 52% of the core, the utilization the outline was drawn for.

ECO on the routed slice (slice_eco_6)
-------------------------------------

The first sign-off run on slice_route_5 failed setup by 53 ps at SS on 88 endpoints and slew at 119 pins (``runs/signoff_slice_route5.txt``).
The scripted ECO stage (``make slice-eco``, ``flow/common/eco.tcl``) read the routed slice with parasitics from a new global route, which put setup at -4 ps, 50 ps better than sign-off's extraction, so it repairs setup to a 60 ps margin and slew and capacitance with a 20% margin.
It inserted 29 buffers on 16 nets for slew, repaired the 1,484 endpoints under the 60 ps margin to +60 ps (global-route estimate: 31 buffers, 133 resized cells, 6 clones) and added 19 hold buffers, 268 cells new, resized or moved in all, and took the wires off 169 of the 542 nets on them.
The router's first pass over those nets was slow and created violations: 3,382 at 90% after 65 minutes, in the crowded standard-cell column between the SRAMs.
It was stopped with the session, so the slice's layout and sign-off figures stay those of slice_route_5.

Threshold-voltage swap on the routed slice (slice_swap_7)
---------------------------------------------------------

The ECO that re-routes touched nets (slice_eco_6) was too slow in the crowded column between the SRAMs, so the 53 ps setup miss was taken with a metal-free ECO instead.
The kit's R, L and SL flavours of a cell share one footprint and one pin layout, so a cell can change flavour on the routed database and the routing stands.
``make slice-vt-swap`` (``flow/common/vt_swap.tcl``) reads the router's output with sign-off's extraction of slice_route_5 and swaps every cell on a path under +10 ps at SS to its SL twin, where the worst hold slack through the cell at FF is at least 10 ps; clock-tree cells, clock gates and SRAMs keep their masters.
Each step runs with one corner loaded.
A first version loaded SS and FF together, and after the swaps its slow corner read -1,058 ps where a fresh session on the written database read +14 ps, so the hold table, the swap and the hold check are now three sessions.

The swap step's own lines::

   setup: before: setup WNS -53.28 ps, TNS -1910.5 ps, hold WNS 13.07 ps, 116 pins over 0.320 ns slew
   setup: round 1: 120 endpoints under +10 ps, 325 cells swapped
   setup: slew: 2 drivers swapped
   setup: after: setup WNS 14.33 ps, TNS 0.0 ps, hold WNS 13.07 ps, 104 pins over 0.320 ns slew
   hold: round 1: 64 endpoints under +10 ps, 0 swaps taken back

Then ``make slice-final-again slice-views`` wrote the final stage and the three timing views, and ``signoff run`` read it (excerpt ``runs/signoff_slice_swap7.txt``):

.. list-table::
   :header-rows: 1

   * - item
     - slice_route_5
     - slice_swap_7
   * - setup, func and capture, SS / TT / FF
     - -53.3 / +113 / +169 ps
     - +14.3 / +137.7 / +183.6 ps
   * - setup TNS at SS
     - -1.911 ns (88 endpoints)
     - 0
   * - setup, shift, SS
     - +3.54 ns
     - +3.56 ns
   * - hold, every mode, SS / TT / FF
     - +13.1 / +6.8 / +1.5 ps
     - +13.1 / +6.8 / +1.5 ps
   * - slew over 0.32 ns (SS / TT / FF)
     - 106 to 119 pins
     - 104 / 106 / 121 pins, worst 0.396 ns at SS
   * - power at TT (leakage)
     - 47.72 mW
     - 47.73 mW (1.13 mW)
   * - DRC, LVS, routing, equivalence, gate simulation
     - pass
     - pass

The swap moved 327 cells to SL and fixes setup only.
The 104 slew pins at SS hang on three nets, each driven by a buffer that is SL already (63 loads on ``load_slew9234``, a BUFx16f, 28 on ``load_slew9290``, a BUFx16f, and 13 on ``place8090``, a BUFx10), so they need the loads split over more buffers, which is a routing change.
The clock-slew miss (69.3 ps at TT on two flops) is on a leaf net that also runs 56 um to the clock pin of the data SRAM ``g_data[1]``; a tree with the SRAM on a leaf of its own is the fix, again a routing change.
The slice's verdict is SIGNOFF FAIL. Setup, hold, DRC, LVS, equivalence and mutants pass; the slack check failed only because the setup rows in ``signoff/pending`` no longer matched a miss, and they are removed. Slew, clock slew and IR at the tag SRAM stay open.

Rebuilt with a lower density, a slew margin and SRAM clock buffers (slice_route_8)
-----------------------------------------------------------------------------------

The build folder did not survive a change of machine, so the slice was built again from synthesis with three changes for the open classes of slice_swap_7 (flow of 57e618a and c7757d1, ten threads):

* placement density 0.55 instead of 0.62, since the cells grow by about half after global placement and left the top of the column and the bottom corners empty;
* repair of slew to 80% of Liberty's limit (``SLEW_MARGIN``), since three nets that repair had left within the limit read up to 0.396 ns with sign-off's extraction;
* an SRAM clock pin farther than 20 um from the nearest ungated leaf buffer gets a buffer of its own, of that buffer's cell and on its input net: the data SRAMs' nearest ungated leaf buffers lay 34 to 78 um from their pins (``FLW-0206`` for ``g_data[1]``, ``[2]`` and ``[3]``), and a leaf 56 um long had given 69.3 ps of clock slew.

A separate power grid for the tag SRAMs with their own M5 straps (for the IR class) was tried on the floorplan and dropped: the tool cut the core's straps over the stack of tag SRAMs and trimmed the new straps short of M6, and the power-grid check found ``g_tag[1]`` and ``g_tag[2]`` unconnected.

Results, flow's own mode at the slow corner with the flow's estimates:

* Placement: 49,564 cells, 7,113 um\ :sup:`2`, floorplan and scan targets pass (utilization 49.8%).
* Tree: setup repaired to +1.8 ps, hold to the 10 ps margin with 3,125 hold buffers. Own clock report (``runs/slice_clocks_cts8.txt``, placement parasitics): 60.8 ps of skew among flops, insertion 169.8 to 381.4 ps, the latest sink the data SRAM ``g_data[3]`` 22 ps after the latest flop.
* Global route: no overflow, 625,893 um; repair to +0.06 ps setup with 418 hold buffers.
* Detailed route: clean after eight passes in 3 h 41 min at ten threads (a clean-clone CI run shared the machine for 34 minutes of it)::

     pass                     0      1      2     3    4    5    6    7
     violations          20,609  3,214  2,341    85   20   18   18    0

  523,215 um of wire (M2 97,095, M3 219,193, M4 107,003, M5 89,763, M6 10,158 um) and 670,938 vias.
  The lower density did not shorten the route: the passes fell much as in slice_route_5 (22,100, 3,303, 2,501, 59, 4, 4, 0 in 2 h 44 min at twelve threads), and the wire is 4% longer.

``signoff run signoff/rmc_slice.toml --only lock,parasitics,electrical,slack,clocks,ir,routing`` on this route before any swap (rmc_slice_route8, fourteen threads, 18 minutes; the other checks were left out to fit the session):

* Slew: no pin over 0.32 ns in any mode or corner (slice_swap_7: 104 to 121), so the slice's slew row is removed from ``signoff/pending``.
* Setup at SS in ``func`` and ``capture``: -39.6 ps at 31 of 16,804 endpoints, 0.316 ns in all (slice_route_5 before its swap: -53.3 ps at 88); hold +2.7 ps at the worst corner. The other corners and ``shift`` pass.
* Clock slew at TT: 106.6 ps against 60 at 104 of 8,022 clock pins, on leaves behind the table's clock gates (worst ``u_table.g_entry[3].g_sector[0].slot_be_q[1]``, on a leaf of 11 flops driven by a BUFx12), worse than slice_swap_7 (69.3 ps at 2 pins). The SRAM leaves are not among them. The likely cause, not yet measured, is that the lower density spreads each gated group's flops over a longer leaf.
* IR: VDD 1.29%, VSS 1.50% at ``g_tag[1]``, unchanged, as expected with the grid unchanged.
* Routing and parasitics pass.

The threshold-voltage swap on sign-off's extraction of this route (slice_swap_9, ``make slice-vt-swap``) moved 209 cells to SL in two rounds and reads setup +13.55 ps at SS with hold unchanged (+11.1 ps at SS, +2.70 ps at FF) and no slew pin over; its final stage, views and sign-off run are for the next session.

The picture of this route is ``runs/slice_route.png`` (``make slice-route-picture``, from its ``6_final.odb``).

Full sign-off after the swap (rmc_slice_swap9)
----------------------------------------------

``make slice-final-again slice-views`` wrote the final stage and the three corner views (one corner a session) from the swapped database of slice_swap_9, and ``signoff run signoff/rmc_slice.toml -j 2`` ran every check on it (1 h 55 min, sharing the machine with the top's detailed route; excerpt in ``runs/signoff_slice_swap9.txt``).
The verdict is SIGNOFF FAIL with 25 checks passing. IR and clocks are open on their pending rows; ``record`` failed only because ``runs/signoff.csv`` still held slice_route_5's wire length (501,110 um against 523,220 um now), which a ``--record`` run of the routing check renews.

* Setup in ``func`` and ``capture``: +13.5 ps at SS, +139.9 ps at TT, +191.3 ps at FF (TNS 0); ``shift`` +3.56, +3.67 and +3.72 ns.
* Hold in every mode: +11.1 ps at SS, +9.2 ps at TT, +2.7 ps at FF.
* Electrical: no slew or capacitance pin over in any mode or corner (worst slew 0.297 ns at SS), every port buffered.
* DRC 0 on 56 of the die's 280 windows, LVS traced clean, routing clean, equivalence, RTL match, gate simulation, crossings, constraints and exceptions pass.
* Mutants 28 of 30 (93.3%) and 17 of 20 control mutants (85%); coverage 99.7% of lines and 98.9% of branches; bench 12 of 12 runs.
* Power 47.86 mW at TT on the workload.
* Clocks: port-register skew 36.3 ps at SS against 58.8; clock slew 106.6 ps at TT against 60 at 104 of 8,022 pins (open).
* IR: VDD 1.29%, VSS 1.50% at ``g_tag[1]`` (open).

Clock leaves behind the table's gates (slice_leaf_cts_1)
--------------------------------------------------------

Read on sign-off's extraction at TT, the 104 slow clock pins lie on 15 leaf nets, 14 of them behind the table's clock gates (``*.slot_clock`` and ``*.sector_clock``): a leaf of 11 flops of ``g_entry[3].g_sector[0]`` spreads over 52 x 72 um and carries 36.4 fF, so the pins see 106.5 ps behind a 30 ps output slew of its BUFx12 (``clknet_1_0__leaf_u_table.g_entry[3].g_sector[0].slot_clock``).
The tree builder's clusters of these small trees follow the flops, which placement pulls toward the tag SRAMs and the lookup across the slice; of the 618 leaves of slice_route_8's tree, 113 spread wider than 30 um (half perimeter with the driver), up to 124 um.

The tree stage now splits every leaf wider than ``CLOCK_LEAF_SPAN`` (30 um in the slice, ``flow/common/post_cts.tcl``): its sinks are halved across the longer side of their box until each group fits, the leaf buffer keeps one group and moves to it, and each other group gets a buffer of the same cell on the leaf buffer's input net.
On slice_route_8's placement (slice_leaf_cts_1, two threads, a folder of its own) it split 112 leaves with 228 buffers, and the widest leaf came to 32.7 um; the placement estimate of the worst clock-pin slew at TT went from 46.0 to 28.4 ps (the estimate reads the 106.5 ps leaf at 46 ps, so it ranks leaves but does not predict sign-off's figure).
The top's tree of top_cts_14 has the same kind of leaves (144 of 1,499 wider than 30 um, up to 136 um on ``u_ingress.g_buffer[0]``'s gated clock); the split is not yet enabled there, since the top's clock-balance stage moves gate and slice clock pins after it.

The tag SRAMs' grid (grid probes)
---------------------------------

All four tag SRAMs drop alike (8.5 to 9.0 mV on VDD, 9.8 to 10.5 mV on VSS in rmc_slice_swap9), against 1.2 to 1.3 mV at the data SRAMs.
A tag SRAM draws 3.42 mW (4.9 mA) on 14.63 x 6 um, and its current enters nine M4 rails per net at its centre; from there it reaches the M6 supply pins through two pairs of the core's 0.12 um M5 straps, one M4-M5 cut per rail crossing and one M6 pair crossing each tag.

``make slice-grid-probe`` (``flow/rmc_slice/grid_probe.tcl``) builds a grid on the tapped floorplan and runs a static analysis of it with only the SRAMs drawing, at sign-off's powers, the M6 straps held at the supply; on the grid of slice_route_8 it read 9.02 and 10.47 mV at ``g_tag[1]`` (grid_probe_before), within 0.01 mV of sign-off's figures, so a grid can be judged before placement.
Probes of the alternatives, worst tag drop VDD / VSS (the first seven with the same analysis in a scratch script, before it became the target; the grid scripts are not kept):

====================================================================  ==================
grid                                                                  drop (mV)
====================================================================  ==================
core's M5 straps at half their pitch (2.7 um)                         5.64 / 5.70
core's M5 straps 0.216 um wide                                        6.06 / 6.72
tag grid of their own, 0.12 um M5 at 1.35 um, 2 um halo               unconnected
tag grid, halo 0, 0.12 um M5 at 1.35 um                               4.21 / 4.50
tag grid, halo 0, 0.216 um M5 at 1.35 um                              2.32 / 2.79
tag grid, halo 0, 0.12 um M5 at 0.675 um                              3.00 / 3.15
tag grid, halo 0, 0.216 um M5 at 1.35 um, tags on a 10.8 um pitch      2.23 / 2.65
tag grid, halo 0, 0.216 um M5 at 0.675 um (grid_probe_tag)            1.74 / 2.01
====================================================================  ==================

With a 2 um halo the stacked tags' halos overlap (the tags are 0.48 um apart), the tool trims each tag's straps to the part that no neighbour's halo covers, and they miss the M6 pair, as in the attempt of slice_route_8; with no halo the straps run over each tag's rails and meet its M6 pair.
The chosen grid (f7b9d0e) gives each tag 22 pairs of 0.216 um M5 straps at 0.675 um; M6, the slice's supply pins, is unchanged, so the slice's abstract and the top's grid stay as they are.
The probe's error path was seen to fail: on the grid with the 2 um halo it prints ``PROBE ERROR: VDD is not connected`` and the target fails.

Slice rebuilt from the grid (slice_next_grt_1)
----------------------------------------------

From slice_route_8's tapped floorplan, in a folder of its own at two threads, with the flow of f7b9d0e (the tag grid and the leaf split): placement passes the floorplan and scan targets (utilization 49.8%, four chains of 2,005 to 2,006); the tree split 111 leaves with 223 buffers and hold was repaired to the 10 ps margin; global route has no overflow (637,128 um; M5 26.4%, M6 4.2%), no antenna violation, and after repair setup +1.0 ps with 689 hold buffers.
Its detailed route (about 3 h 40 min at ten threads) is for the next session, as the top's route held the cores in this one.

Slice rebuilt and routed with both fixes (slice_route_9)
---------------------------------------------------------

The machine was replaced again before this session, and the build folder with it, so slice_next_grt_1's database was gone.
The slice was built again from this checkout with the flow of f7b9d0e (the tag SRAMs' own grid and the clock-leaf split), at twelve threads, on a machine with no other long run for the first hour:

* Synthesis through the clock tree in 13 minutes; the tree split 111 leaves with 223 buffers and hold was repaired to the 10 ps margin.
  Global route: no overflow, 637,128 um, 689 hold buffers, setup +1.0 ps in the flow's own report: the same figures as slice_next_grt_1, as the flow repeats exactly at a fixed thread count.
* Detailed route: clean after seven passes in 1 h 27 min (15.3 CPU hours, 25.5 GB at its peak)::

     pass          0      1      2    3   4   5   6
     violations    22,529 3,461  2,450 61  1   1   0

  528,327 um of wire and 692,292 vias; the flow's antenna check after routing finds no violation.
  slice_route_8 needed 3 h 41 min at ten threads for eight passes (20,609 after the first); the passes fell faster here, and the top's tree stage ran beside it on three threads.

``make slice-final-again slice-views`` wrote the final stage and the three corner views, one corner a session.

Sign-off before the swap (rmc_slice_route9)
-------------------------------------------

``signoff run signoff/rmc_slice.toml -j 12`` on slice_route_9 (20 minutes): SIGNOFF FAIL, 24 checks pass.

* IR passes for the first time: VDD 0.299% (2.09 mV, at a clock buffer near the tags) and VSS 0.287% (2.01 mV at ``g_tag[3]``) against 0.4%, where slice_route_8 read 1.29% and 1.50% at the tag SRAMs. The grid probe had read 1.74 and 2.01 mV at the tags (grid_probe_tag).
* Clock slew passes for the first time: 54.8 ps at TT against 60, no pin over (slice_route_8: 106.6 ps at 104 pins), so the leaf split removed the class.
* ir and clocks failed only on their pending rows, which nothing failed under any more; the three rows are removed.
* Setup at SS in ``func`` and ``capture``: -21.7 ps at 42 of 16,804 endpoints (0.324 ns in all), worst ``u_table.completion_index[1]`` to ``u_rspq.rsp_rdata[54]``; met at TT and FF; hold met (+3.3 ps at FF).
* DRC 0 on 56 of 280 windows, LVS traced clean, equivalence, mutants, gate simulation, routing, power (47.93 mW) pass.
* ``record`` failed on the setup slack figure (-0.0217 against the recorded +0.0143 ns), which the swap below changes.

Threshold-voltage swap (slice_swap_10)
--------------------------------------

``make slice-vt-swap`` on slice_route_9 with sign-off's extraction of rmc_slice_route9 swapped 384 cells to a faster flavor in two rounds (131 endpoints under +10 ps, then 1): setup at SS from -21.69 ps (TNS -323.6 ps, the same as sign-off's) to +16.4 ps in the swap's own timing, TNS 0; four swaps were taken back for hold, which stands at +3.3 ps at FF with 49 endpoints under the 10 ps margin; no slew pin over 0.32 ns. The routing is unchanged.

Sign-off after the swap (rmc_slice_swap10)
------------------------------------------

``make slice-final-again slice-views`` wrote the final stage and the three corner views from the swapped database, and ``signoff run signoff/rmc_slice.toml -j 6`` ran every check on it (32 minutes, beside the top's detailed route; excerpt in ``runs/signoff_slice_swap10.txt``): **SIGNOFF PASS**, 28 checks pass, none open, and the pending list holds no slice row.

* Setup in ``func`` and ``capture``: +16.4 ps at SS (``u_memif.beat_sector[1]`` into a table clock-gate enable), +135.0 ps at TT, +181.0 ps at FF; ``shift`` +3.56 ns at SS.
* Hold in every mode: +9.5 ps at SS, +7.9 ps at TT, +3.3 ps at FF (a scan link in the table).
* Electrical: no slew or capacitance pin over in any mode or corner (worst slew 0.2935 ns at SS against 0.32), every port buffered.
* Clocks: clock slew 54.8 ps at TT against 60 (no pin over), port-register skew 25.1 ps at SS against 58.8.
* IR: VDD 0.299% (2.09 mV) and VSS 0.287% (2.01 mV) against 0.4% (``runs/ir_slice_vdd.png``, ``runs/ir_slice_vss.png``, ``make ir-maps``).
* DRC 0 on 56 of the 280 windows (19,644 markers in 13 rules that stock blocks break too, not judged), LVS traced clean, routing 0 opens and shorts, equivalence and RTL match, gate simulation 24 of 24, mutants 28 of 30 and 17 of 20, coverage 99.7% of lines and 98.9% of branches, power 47.94 mW at TT, utilization 52.4%, 528,328 um of wire.

The slice's own clock report (``make slice-clocks``, ``runs/slice_clocks_route9.txt``) reads 161 to 365 ps of insertion at SS (mean 313.6) and 85.0 ps of skew among flops (slice_route_5: mean 294.1, skew 60.9); the latest sinks are flops behind the table's clock gates. Sign-off's limits take it, and the top sees the slice's registers 82 ps after its own (top_cts_17).
The routed slice's picture is ``runs/slice_route.png`` (``make slice-route-picture``).

The slice built again (slice_route_10, slice_swap_11, rmc_slice_swap11)
-----------------------------------------------------------------------

The build folder was lost with the machine again, so the slice was built again from the checkout of e98cb97 (flow of f7b9d0e, unchanged), by the steps that ``make signoff`` takes: the flow to its tree in 10 minutes at ten threads, the detailed route at eight threads beside the top's placement, the finish stage, sign-off's extraction (``--only parasitics``), the threshold-voltage swap, the final stage and the three views, one corner a session.

* slice_route_10: the router's passes left the same counts as slice_route_9 (22,529 / 3,461 / 2,450 / 61 / 1 / 1 / 0), with 528,325 um of wire and 692,292 vias, in 2 h 09 min at eight threads (23.6 GB at its peak).
* slice_swap_11: the swap read the same figures as slice_swap_10 (setup at SS from -21.69 ps, TNS -323.6 ps, to +16.4 ps in two rounds; hold +3.34 ps at FF).
* rmc_slice_swap11: ``signoff run signoff/rmc_slice.toml -j 6`` in full (43 minutes beside the top's detailed route; excerpt in ``runs/signoff_slice_swap11.txt``): **SIGNOFF PASS**, the same 28 checks passing with the same figures and notes as rmc_slice_swap10 (setup +16.4 ps at SS, hold +3.3 ps at FF, 47.94 mW, 528,330 um). So the slice's flow repeats exactly at a fixed thread count, and the figures of rmc_slice_swap10 stand for this build.
