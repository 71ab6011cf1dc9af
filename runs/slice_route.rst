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
