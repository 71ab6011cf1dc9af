Top placement for routing
=========================

The top was placed again for the first routed pass, on the views of the placed slice (``build/rmc_slice/views_place``), with the clock-tree and routing stages added to the flow.
Six placements were needed before the tree could start.
Timing below is the slow corner with placement parasitics and ideal clocks, read from the placed database with the flow's own constraints.

Placement stops in the placer's rebuffering
-------------------------------------------

The first two runs stopped in timing-driven global placement::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [CRITICAL RSZ-2008] buffering pin input389/Y: wire step options empty

``input389`` is the port buffer of ``pwr_sw_good``, which ``buffer_ports`` had left on its pin at the north edge (196.1, 488.3 um), above a slice row.
Holding the 166 port nets over the slices out of buffering let placement finish (``top_place_10``, below), but once the scan enable was among the nets of few loads again (``top_place_11``), the stop moved to ``input336``, the port buffer of ``mem_rsp_write_ack``, which stood on its pin at x = 585.97 um, east of the core's edge at 584.92 um.
So the cause is a port buffer outside the rows, not the slices.
Wire-length-driven placement avoided the stop (``top_place_12`` and ``top_place_13``) but left the broadcast request bus driven from one ``BUFx24`` to six slices over 450 um.
Every port net except the clocks is now held out of buffering (``set_dont_touch``) until timing-driven global placement ends (806 nets), and ``repair_design`` buffers them afterwards from placed cells.
Both timing-driven iterations then finished.

Chains on nets of many loads
----------------------------

With the ports held, ``repair_design`` in the resize step buffered the scan enable, which reaches 18,989 pins, as one chain of about 80 ``BUFx16f``::

   4811.0 v load_slew20189/Y (BUFx16f_ASAP7_75t_R)
   4820.4 v u_mem_response.mrsp_rdata[47]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
   -3735.3   slack (VIOLATED)

The core reset inverter (493 loads) was chained the same way, 11 buffers and 760 ps.
A hook after global placement (``test_fanout.tcl``) now builds a tree for every signal net of more than 64 loads that is not a clock: loads are split by position into groups of at most 24, each group behind a buffer at its centre (``BUFx4`` at the leaves, ``BUFx12`` above), level by level up to the driver.
On the scan enable this gave 1,092 buffers in three levels, and on the reset 34 buffers in two.

The scan enable also had only half the period, from a port on the south edge 200 um from the spine.
Sign-off holds ``scan_en`` and ``test_mode`` constant in every mode, so the flow's own mode now gives them the whole cycle, only so that they are buffered.
The slice's constraints had the same fault the other way round: their default mode held ``scan_en`` at 0, so the slice was placed with its scan enable unbuffered on 8,086 pins, and the views of the placed slice carry that net's load on the ``scan_en`` pin (9.75 ns of slew at the top).
The slice's default is now the flow's own mode, as at the top.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS (ps)
     - placed TNS (ps)
   * - top_place_9
     - timing-driven placement
     - stopped (RSZ-2008)
     -
   * - top_place_10
     - port nets over the slices held
     - -3,735
     - -34,156,072
   * - top_place_11
     - only those of fewer than 16 loads held
     - stopped (RSZ-2008)
     -
   * - top_place_12
     - wire-length-driven placement
     - -3,219
     - -31,815,100
   * - top_place_13
     - own tree on the scan enable, wire-length-driven
     - -745
     - -5,834,113
   * - top_place_14
     - timing-driven, every port net held, scan enable over the whole cycle
     - -386
     - -642
   * - top_place_15
     - trees on every net of more than 64 loads
     - -194
     - -222

The worst path of ``top_place_15`` runs from ``core_rst_n`` to ``egress_idle`` (-194 ps), and the only other failing endpoint is the power sequencer's step register (-26 ps).
Both are left to the repair after the clock tree.

Clock tree
----------

Every tree run started from ``top_place_15`` with the same scan enable tree and the flow's repair after the tree (``post_cts.tcl``).
None reached routing, and the run table has a row for each.

The first run used the placed slice's views.
Their clock pin carries the placed slice's unbuffered clock net (1,776 fF) and a clock-tree path of 205 ps, and the tree builder balanced the register tree against that pin with 1,661 delay buffers, about 270 of them in series on one path::

   [INFO CTS-0036]  inserted 1661 delay buffers
   2051.2 ^ delaybuf_268_clk/Y (BUFx12_ASAP7_75t_L)
   wns max -5647.93

Views written from the slice's database after its own tree (``make slice-cts-views``) have a 12.5 fF clock pin and a clock-tree path of 267 to 292 ps, and the later runs used them.

.. list-table::
   :header-rows: 1

   * - run
     - slices clocked from
     - latency balancing
     - delay buffers
     - setup after repair
     - hold before repair
   * - top_cts_2
     - the macro tree, placed views
     - on
     - 1,661
     - -5,447 ps, 36,096 endpoints (stopped)
     - not reached
   * - top_cts_3
     - the macro tree
     - on
     - not read
     - -153 ps, 135 endpoints (stopped)
     - not reached
   * - top_cts_4
     - the macro tree
     - on
     - 174
     - -24 ps, 1 endpoint
     - -187 ps, 18,585 endpoints
   * - top_cts_5
     - a tap each, from the clock port's net
     - on
     - 81
     - -326 ps at slice inputs (stopped)
     - not reached
   * - top_cts_6
     - a tap each, from the clock port's net
     - off
     - 0
     - -84 ps, 15 endpoints
     - -446 ps, 18,910 endpoints

In ``top_cts_3`` the repair worked 500 passes on the scan enable's paths into the ``hclk`` registers, which fell under the 1,176 ps bound between the clocks and could not be shortened.
The flow's own mode now drops them, as sign-off holds the scan enable constant.

The hold misses of ``top_cts_4`` and ``top_cts_6`` are on nearly every register (the worst at ``u_ingress.g_buffer[0].word_data[134]/SI``, a scan link).
The tree builder puts the 162 clock gates on the slices' macro tree.
With balancing on, it delays the register tree to the slices' internal insertion, and the gated branches below the clock gates, which share the macro tree, are then out of step with it. With balancing off the misses grew to -446 ps. The arrivals of gated and ungated registers were not read, because no tree database was written before the runs were stopped.
Taps for the slices moved the setup misses to the slice inputs.
The committed flow is that of ``top_cts_4``, the best of the five.

To read the arrivals, the tree of ``top_cts_4`` was built again in a session of its own, without the repair, and written to a database for the clock report (slow corner, placement parasitics)::

   clock clk, slow corner: 18888 sinks (18718 flops, 162 clock gates, 8 blocks)
                                  min      mean       max
     insertion, late            422.1     880.1     978.6
     skew, flops                179.3
           978.6     860.6  flop  u_ingress.g_buffer[0].word_data[134]$_DFF_P_/CLK
           422.1     374.4  block g_slice[5].u_slice/clk
           553.0     488.3  gate  u_ingress.g_buffer[1].u_gate.u_icg/CLK

The latest registers are the gated FIFO words, behind clock gates that are clocked at 553 ps, so the gated branches end up to 179 ps after the ungated registers, which matches the hold misses.
The slices' clock pins come at 422 to 471 ps, so with their own 267 to 292 ps their registers run about 100 to 200 ps ahead of the top's.
The same tree built with ``-balance_levels`` gave the same arrivals to the tenth of a ps.
The next tree must clock the gates earlier by about the depth of their branches, and the slices later.

Clock gates on the tree: the clock-balance stage
------------------------------------------------

Read again on the tree of ``top_cts_4`` (the session's database without repair, fast corner, placement parasitics), the hold misses are of two kinds: 5,786 scan links (``SI``) and 2,336 functional inputs (``D``), 8,125 endpoints in all below zero, with ``g_return`` (2,640), ``g_egress`` (2,585), ``u_lease`` (1,132) and ``u_ingress`` (966) the largest groups.
Per clock gate, the tree builder clocks the gates at 553 to 868 ps and their registers 84 to 426 ps later; 16,967 of the top's 18,770 ``clk`` registers sit behind a gate, and only 1,803 are ungated (median 851 ps).

A stage after the tree (``flow/rmc_top/clock_balance.tcl``, called from the common post-tree hook before repair) moves each gate's clock pin, and each slice's, onto the ungated tree net whose arrival puts the registers behind it nearest the median of the ungated registers: within 60 um for a gate and 150 um for a slice, at most six added pins a net, with the wire's share of the arrival taken in proportion to distance at the rate seen on the pin's present net, over three rounds.
On ``top_cts_4``'s tree it brought the medians together (gated 884 to 876 ps against ungated 875) and halved the functional hold misses (2,336 to 1,084 ``D`` endpoints), while the scan-link misses rose (5,786 to 7,249), since scan order follows placement and not the tree.

The top was placed again after the scan outputs were gated (``top_place_16``) and its tree built with the stage (``top_cts_7``).
The stage reported, at the slow corner::

   round 0: ungated registers 1803, median 851.1 ps (826.2 to 879.6); gated registers 16951, 782.5 to 959.5 ps, median 878.8; slices' registers about 721.6 to 774.6 ps
   round 3: ungated registers 1803, median 892.9 ps (859.5 to 929.9); gated registers 16951, 829.2 to 1012.5 ps, median 885.1; slices' registers about 862.6 to 960.9 ps

Repair after the tree left setup at -20 ps on 36 endpoints (``mem_rsp_ready`` worst) and inserted 8,803 hold buffers, then stopped with RSZ-0064 at -158.5 ps, hold TNS -105 ns.
The worst hold path is a scan link at the slow corner whose capture register is clocked 240 ps after its launch register (``u_mem_response.mrsp_rdata[68]`` to ``u_ingress.check_wdata[80]/SI``), with 1,045 ps of setup slack, so the delay could be added; why repair stopped adding it was not found in this session.

One tree for registers, gates and slices (``-no_insertion_delay``, ``top_cts_8``) spread the ungated registers over 433 to 574 ps (586 um of average sink wire), and after the stage 18,068 endpoints missed hold; it was stopped, and the flow keeps the default of ``top_cts_7``.

Global and detailed route
-------------------------

``top_route_7`` routed the tree of ``top_cts_7`` globally without overflow (M2 18.8%, M3 20.0%, M4 26.8%, M5 11.2%, M6 21.4%, M7 0.6%; 1,234,176 um; the router's pin access alone took 22 minutes at four threads).
Its repair then found 7,449 setup endpoints and worked through them at a pass every few seconds (430 passes in 17 minutes), the worst stuck at -72 ps on the input path from ``pwr_sw_good`` to the power sequencer's synchronizer, which has 290 ps of its cycle after the port's external delay and 150 ps of wire from the north edge.
It was stopped, and the flow skips that repair (``SKIP_INCREMENTAL_REPAIR``) and leaves the last repairs to the scripted ECO stage on the routed database (``flow/common/eco.tcl``).
``top_route_8`` repeated the global route without it and started detailed routing at five threads; after 27 minutes its first pass was 40% through with 10,838 violations, too slow to reach GDS within the session, so it was stopped.
``top_route_9`` ran the detailed route at eight threads with ``DETAILED_ROUTE_END_ITERATION = 1``, meant to stop after the first pass so that the top reaches GDS and a first sign-off run; the value counts from 0, so the router went on into a second pass, which would have ended after the session's landing, and it was stopped there.
The first pass took 79 minutes (9.9 CPU hours, 15.5 GB at its peak), routed 1,087,737 um with 871,149 vias and left 26,837 violations::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    466      0    466      0     37      0      6      0
   EOL                  0      0   1011      0    301      0    224      0     19      0      6      0      0
   Metal Spacing      647      0    701      0   1206      0    996      0    217      0     76      0      0
   Recheck             34      0   4094      0   2582      0    796      0    190      0     28      0      2
   Short                0      1   2924    153    922     12    692     50    180     12    124      3      0
   eolKeepOut           0      0   5610      0    973      0    971      0     84      0     21      0      0

As in the slice, M2 and M3 hold most of them (end-of-line keep-out, shorts and spacing), the kinds that the slice's later passes cleared.
The top has no routed database, GDS or sign-off run from this pass.

The clock report on ``top_cts_7``'s database (``flow/common/clock_report.tcl``, slow corner, placement parasitics, after repair)::

   clock clk, slow corner: 18888 sinks (18718 flops, 162 clock gates, 8 blocks)
                                  min      mean       max
     insertion, late            537.3     886.5    1012.5
     insertion, early           478.4     780.4     890.4
     skew, flops                183.3
   clock hclk, slow corner: 101 sinks (101 flops)
     insertion, late            210.6     211.6     212.5
     skew, flops                  1.9

The latest ``clk`` registers are the ingress check registers behind ``u_ingress.u_check_gate`` (1,012 ps), and the slices' clock pins come at 537 to 572 ps, so with their own 267 to 384 ps of tree their registers run about 80 to 200 ps ahead of the ingress words.

Clock tree and hold repair again (top_cts_9 to top_cts_12)
----------------------------------------------------------

These runs started from the kept placement of top_place_16, each in a flow variant of its own at two threads, with copies of the hook scripts; their figures use placement parasitics, and none of them was routed.

Hold repair on top_cts_7 did not stop for setup.
``repair_timing`` counts ``-max_passes`` (default 10,000) in endpoints visited, one buffer a visit, and top_cts_7's log runs to visit 16,350 and then prints its final line against 16,358 failing endpoints, so it made one sweep.
Its worst endpoint, ``u_ingress.check_wdata[80]/SI``, got one buffer early (-189.3 to -158.5 ps) and was never visited again.
A second hold repair on that database with a higher bound buffered it again (-157.9 to -132.2 ps).
The tool's count of hold buffers resets when a buffer is taken back: top_cts_7 prints 8,803, and its database holds 17,589 ``hold*`` cells.

The tree itself was the larger fault:

* Three ingress clock gates (``u_check_gate``, ``g_buffer[0]``, ``g_buffer[1]``) each clock about 186 registers spread over 420 um of spine, in branches six levels deep that arrive last (1,012 ps), and the tree builder delays every other register to match them.
* 16,198 of the top's 18,714 clk scan links join registers of different branches.
* With the slices on the macro tree, the top's registers are balanced to the slice pin plus the slice's own 384 ps, so they sit near 900 ps, and paths whose branches part near the root lose hold to the derates.

The runs, each adding to the one before unless noted:

* top_cts_9: gates whose registers span more than 60 um are copied, one copy a stretch (45 copies, ``flow/rmc_top/clock_gate_split.tcl``); the clk chains are stitched again branch by branch after the tree (207 links between branches left, ``flow/rmc_top/scan_order.tcl``); ``-max_passes 40000``.
* top_cts_10: the slices' clock pins are off the clock during the tree and are placed afterwards by the clock-balance stage.
* top_cts_11: top_cts_9 with the constraints read again after the clock stages, so that the port budgets count from the final mean arrival.
* top_cts_12: top_cts_10 with the slices on an H of BUFx12 buffers of their own, fed from the earliest tree net within 100 um of their centre (``flow/rmc_top/slice_clock.tcl``).

Repair as printed by the tool, and the failing endpoints counted afterwards with the project's SDC in ``func`` (hold buffers counted in the database):

.. list-table::
   :header-rows: 1

   * - run
     - hold before repair (endpoints, WNS)
     - hold buffers
     - setup at SS (failing, WNS, TNS)
     - hold at SS and FF
     - flop skew at SS
     - insertion at SS (min / mean / max)
   * - top_cts_7
     - 16,358, -189.3 ps
     - 17,589
     - 11, -37.4 ps, -320 ps
     - 2,786 and 4,230 failing, -157.9 ps
     - 183.3 ps
     - 537 / 887 / 1,013 ps
   * - top_cts_9
     - 1,802, -136.3 ps
     - 5,021
     - 5, -72.9 ps, -89 ps
     - none
     - 103.2 ps
     - 578 / 915 / 966 ps
   * - top_cts_10
     - 2,024, -128.7 ps
     - 3,952
     - 1, -13.8 ps
     - 6 at SS (-4.0 ps), none at FF
     - 134.4 ps
     - 164 / 630 / 703 ps
   * - top_cts_11
     - 1,798, -131.4 ps
     - 4,950
     - 3, -72.9 ps, -78 ps
     - none
     - 103.2 ps
     - 578 / 915 / 966 ps
   * - top_cts_12
     - 1,289, -90.9 ps
     - 2,560
     - 10, -15.3 ps, -91 ps
     - none
     - 88.9 ps
     - 348 / 587 / 633 ps

The -72.9 ps path of top_cts_9 and top_cts_11 is ``pwr_sw_good`` into the power sequencer's synchronizer, as in top_route_7; top_cts_12's misses are ``mem_rsp_rdata`` inputs that took hold buffers at the port.
In top_cts_10 the balance stage could not find taps for the slices (489 to 791 ps against a median of 651).

The flow now takes the changes of top_cts_12 (``flow/rmc_top/config.mk``, ``flow/common/pre_cts.tcl``, ``flow/common/post_cts.tcl``); the routed run top_route_10 was built before them, on top_cts_7.
Open on top_cts_12: the slices' registers arrive about 100 ps after the top's median (about 687 against 587 ps, estimated from the middle of the slice's own tree path), because the H's long wires are slow and its delay chain can only add; clock slew at the slice pins, port-register skew, equivalence with the copied gates, the scan shift on the new chain order, and routed timing are not yet checked.

Detailed route to the end (top_route_10)
----------------------------------------

The router was started again on top_route_7's global route (the tree of top_cts_7) at ten threads without a bound on its passes.
It ended clean after seven passes in 5 h 05 min (41.8 CPU hours, 18.2 GB at its peak)::

   pass                     0       1      2      3     4     5     6
   violations          26,837   3,232  1,974     44     3     3     0

The first two passes took about three of the five hours; the last two worked on three stubborn violations, about ten minutes a pass.
The routed top has 1,085,280 um of wire (M2 193,992, M3 302,217, M4 311,500, M5 117,139, M6 155,650 and M7 4,778 um; nothing on M8 or M9) and 848,552 vias, and the flow's antenna check after routing finds no violation.
It carries the tree of top_cts_7 with its 158 ps hold miss; the clock-tree change of top_cts_12 came after it.

Sign-off of the routed top in full (rmc_top_route10c)
-----------------------------------------------------

``signoff run signoff/rmc_top.toml -j 6`` on top_route_10, with the constraints and configuration of 78c634d: ``pwr_sw_good``'s bound now counts from the clock edge at the port, ``ahb_htrans[0]`` is listed as unread, and the slices' scan inputs and constant entry bits are listed as crossings.
Every check ended but ``drc``, which was stopped after 155 of its 579 windows (1 h 33 min at six at a time) to give the cores to the detailed route of the new tree; the run therefore printed no verdict (excerpt in ``runs/signoff_top_route10c.txt``).

* Pass: lock, size, placement, design, equivalence, coverage, bench (16 of 16), grid, parasitics, macros, corners, gate simulation (24 of 24), power, LVS (7 of 7, traced), RTL match, routing, exceptions, constrained, SDC, mutants.
* Structure and crossings failed only on the three pending rows that their new entries cleared; the rows are removed.
* Worst setup slack (sign-off's ``worst max``): ``func`` and ``capture`` -109.1 ps at SS (31 endpoints, 0.800 ns, the request bus from ``u_ingress.spine_be`` into the slices' ``req_be`` pins), +42.7 ps at TT, +103.2 ps at FF; ``shift`` +698, +781 and +830 ps.
  The figures +108.3 and +275.3 ps given for TT and FF from the earlier partial run were the first path of the report, not the worst slack.
* Worst hold slack, every mode: -167.4 ps at SS, -163.8 at TT, -157.7 at FF.
* Electrical: 66 ports without a buffer between them and logic (the 32 scan inputs of the slices' chains, the gated scan outputs, ``host_rsp_ready``, ``mem_req_ready``); 64 to 191 slew pins (at SS 57 are the first loads of north and south port nets that cross a slice on M7 for about 210 um, 34 are inputs of placement buffers); one capacitance pin.
* Clocks: port-register skew 121.7 ps at SS against 58.8 (15 of 875 port registers), clock slew 162 ps at TT against 60 at 111 of 18,819 clock pins.
* IR: VDD_AON passes, VDD_SW 2.47% and VSS 2.16% against 2%.

Flat timing of top_route_10 (flat_route10)
------------------------------------------

``flow/flat_timing.sh`` on both final netlists with sign-off's parasitics of rmc_top_route10 and rmc_slice_swap7 (summary and boundary lists in ``runs/flat_timing_route10.txt``):
setup -149.1 ps in ``func`` and ``capture`` at the slow corner, on the same request-bus path as the top's -109.1 ps (the slice's view reads 40 ps better than the flat netlist there), met at the fast corner and in ``shift``; hold -168.5 ps at the slow corner and -157.9 ps at the fast one, the top's scan links; across the slice boundary the worst hold is -77.6 and -58.7 ps (slice ``mreq_wdata`` into the egress FIFO words).

ECO on the routed top (top_eco_11 to top_eco_13)
------------------------------------------------

The ECO stage now reads sign-off's extracted parasitics corner by corner (``ECO_SPEF_DIR``), takes a design hook ahead of the global route, and may leave out its repairs.

* top_eco_11 timed the flow's own mode, which leaves ``scan_en`` and ``test_mode`` free: with extracted parasitics their trees into the clock gates' SE pins read 21,494 setup misses (-132 ps) that no sign-off mode has, and the run was stopped. ``make top-eco`` now times ``func``.
* top_eco_12 (``func``, extraction of rmc_top_route10, hold margin 15 ps): setup -109.1 ps on 56 endpoints was repaired to +5.6 ps (101 cells resized, 2 buffers); 421 slew violations took 189 buffers and 209 resized cells.
  Hold repair found 10,661 endpoints under the margin (TNS -119.6 ns). After 4,420 passes in about 50 minutes it stood at -36.4 ns with the worst endpoint unchanged at -134.4 ps, and had slowed to a few tenths of a nanosecond per hundred passes, so it was stopped. The misses come from skew between clock branches, which the new tree removes at its source (top_cts_13 below).
* top_eco_13: the top's hook alone on top_route_10 (no repairs): 67 port buffers and a 0.16 um rule on M7 for the 94 north and south input nets, then routing of the 250 nets on the touched cells.
  Its router stopped ten minutes into its first pass with DRT-1231 on a pin of a net that the ECO had not touched (``g_egress[0]...word_data[147]/SE``); the stage now takes that net's wires off too and routes again, at most four times. That retry has not run yet.

New tree on the routed slice's views (top_cts_13) and its global route
----------------------------------------------------------------------

The flow of 8cca2de with the constraints of 78c634d (wide clock gates copied per stretch, the slices on an H of their own, the chains stitched again by branch, hold repair allowed 40,000 passes) from top_route_10's placement, now with the routed slice's views (slice_swap_7) in place of those after the slice's tree, at six threads:

* 45 more clock-gate copies; 18,718 ``clk`` registers in 208 branches, 207 scan links between branches.
* Arrivals with placement parasitics: ungated registers 548.3 to 609.7 ps (median 585.6), gated 541.2 to 630.1 ps; the slices' registers about 633.8 ps through the H, with no delay buffer ahead of it (about 46 ps after the top's median, against about 100 ps in top_cts_12 with the views after the slice's tree).
* Setup: 70 endpoints repaired to +1.3 ps at the slow corner (31 cells resized, 7 buffers). Hold: 1,021 endpoints, all repaired to the 10 ps margin with 2,098 hold buffers (17,589 in top_cts_7); the worst were ``mem_rsp_rdata`` inputs.
* The tree stage took 12 min 14 s. Global route: no overflow on any layer, 1,272,249 um, 16 min 23 s.

Detailed route of the new tree (top_route_11)
---------------------------------------------

The router took the global route of top_cts_13 at fourteen threads.
Its first pass ended in 62 minutes with 29,703 violations (top_route_10: 26,837 after a first pass of about 85 minutes at ten threads), at 17.9 GB.
The second pass stood at 23,764 violations at 20% after 17 minutes and was stopped there, since the passes left could not end before the landing.
The global route (``5_1_grt.odb`` of the variant ``cts13``) is kept, so the next route starts from it.

ECO of the port nets with the router's retry (top_eco_14 and top_eco_15)
------------------------------------------------------------------------

Both ran the top's hook alone on top_route_10 (67 port buffers, the 0.16 um rule on M7 for 94 input nets, 250 nets routed again, no repairs) at eight threads.

* top_eco_14: the router stopped again with DRT-1231 on the same pin, and the retry could not find the pin's cell, because it looked the name up without the escapes that the database keeps. Fixed in the stage.
* top_eco_15: the retry took the wires off ``fanout_tree_3_0_68_net`` (the scan-enable leaf of that flop) and the router then passed pin access.
  Its first pass stood at 1,261 violations at 10%, 7,048 at 30% and 13,506 at 50% after 46 minutes, far more than 250 nets should give, and it was stopped for the landing without a report of their kind.
  The wide rule on M7 over the slices is the first suspect: the next try routes the port buffers without it, and then the wide nets alone.

Rebuilt on a new machine (top_cts_14 and top_grt_14)
----------------------------------------------------

The build folder did not survive a change of machine, so the top was built again from the committed flow (1b3b14c): synthesis, floorplan, placement, tree and global route, on the views of the slice after its tree in slice_route_8, at five threads.
The one change to the top's flow is a slew margin of 30% in repair (see the slew class of rmc_top_route10c).

* Tree stage (17 min 15 s): 55 more clock-gate copies, 18,718 ``clk`` registers and 217 clock gates; setup repaired to +0.4 ps and hold to the 10 ps margin with 2,660 hold buffers, in the flow's own mode.
  Own clock report (``runs/top_clocks_cts14.txt``, placement parasitics, ``func``): 91.9 ps of skew among flops (top_cts_13: 88.9), late insertion 347.4 to 634.8 ps, the slices' clock pins earliest at 347 to 362 ps; ``hclk`` 3.2 ps of skew.
* Global route (24 min 57 s): no overflow on any layer, 1,285,654 um (M7 at 0.64% of its resource).
* Timing of ``5_1_grt.odb`` in ``func`` at the slow corner (``make top-timing TOP_TIMING_DB=.../5_1_grt.odb TOP_TIMING_PROPAGATED=1``: the SDC on the built tree and the platform's RC, with placement parasitics, since the router's guides, read back, give none): setup -56.0 ps, TNS -0.215 ns at 13 endpoints (one from a port to the enable of ``u_egress_arbiter.u_port_gate.u_icg``, three from ports into ``u_mem_response``, nine from ``u_registers`` into ``u_lease``); hold -8.1 ps, TNS -16.5 ps. The first loads of the north and south port nets (``wire*`` buffers) read about 368 ps of slew, one 478 ps.

The detailed route is the next session's first run, from this global route; it takes four to five hours, which did not fit after the rebuild of both levels in this one.

Detailed route of top_grt_14 (top_route_15)
-------------------------------------------

The router took top_grt_14's global route at thirteen threads (flow of 1b3b14c) and ended clean after eight passes in 4 h 41 min (46.5 CPU hours, 21.6 GB at its peak)::

   pass                     0      1      2     3    4    5    6    7
   violations          30,205  3,937  2,785    74    8    6    6    0

The routed top has 1,146,646 um of wire (M2 210,429, M3 312,813, M4 320,331, M5 132,794, M6 165,576 and M7 4,700 um; nothing on M8 or M9) and 856,027 vias, and the flow's antenna check after routing finds no violation.
The finish stage (``make top-final-again``, with the views and GDS of the slice after slice_swap_9) wrote the GDS; its picture is ``runs/top_route.png`` (``make top-route-picture``).

Sign-off's first run on it stopped in the power, IR and gate-simulation checks: Yosys refused the final netlist, since the H of buffers over the slices (``flow/rmc_top/slice_clock.tcl``, since top_cts_12) gave each net the name of the buffer driving it (``slice_clock_column_171585``), and Verilog keeps a module's instances and nets in one name space.
``slice_clock.tcl`` now names the nets ``NAME_net``, and a scripted stage on the routed database (``make top-net-names``, ``flow/common/net_names.tcl``) renamed the seven such nets without touching a wire; ``make top-final-again`` then wrote the final stage again. The stage stops with an error when a new name is taken, which was seen on a copy of the database with one such net added.

Sign-off of top_route_15 in part (rmc_top_route15)
--------------------------------------------------

``signoff run signoff/rmc_top.toml -j 11`` on the renamed top, with the slice of slice_swap_9, ran for 37 minutes and was stopped for the landing while DRC (24 of 579 windows), routing and record still ran, so it printed no verdict (excerpt in ``runs/signoff_top_route15.txt``).

* Pass: lock, size, placement, design, structure, bench (16 of 16), crossings, coverage, equivalence, grid, gate simulation (24 of 24), macros, parasitics, corners, power, mutants, exceptions, constraints, SDC, LVS (7 of 7, traced) and RTL match.
* Setup in ``func`` and ``capture``: -104.8 ps at SS (135 of 40,450 endpoints, 3.796 ns in all) and -30.0 ps at TT (2 endpoints), met at FF; ``shift`` met. The worst path comes from the port ``mem_rsp_rdata[69]`` through four BUFx16f wire buffers and reaches ``u_mem_response.in_rdata[69]`` with 0.575 ns of slew after 191 ps of wire.
* Hold in every mode: -12.1 ps at SS (18 endpoints), -19.3 ps at TT (25), -22.3 ps at FF (59), worst ``u_egress_arbiter.west_skid_payload[90]`` to ``west_payload[90]``: the tree of top_cts_14 took the old tree's -167.4 ps at thousands of endpoints to a few tens, with no ECO yet.
* Electrical: 66 to 81 slew pins (worst 1.136 ns at SS on ``wire18481/A``, a first load of a port net across a slice), 8 capacitance pins in ``shift`` and ``capture`` (worst ``_63244_/Y``, 104.3 fF against 92.16).
* Clocks: port-register skew now within the limit (the pending row is removed); clock slew 161.2 ps at TT at 46 of 18,819 pins (worst ``u_egress_arbiter.west_payload[61]``).
* IR: VDD_AON passes, VDD_SW 2.48% at ``g_slice[7]``, VSS 2.17% at ``g_slice[4]``: the grid is that of top_route_10.

The gate-level checks on both final netlists (``make gates``, ``runs/gates/final15_*.txt``): scan shift through all 37 chains, the four-state reset and the power-down of VDD_SW pass.
Flat timing was not run on this route in this session.

Clock leaves of the top (top_leaf_cts_1)
----------------------------------------

The tree of top_cts_14, routed here, has leaves as wide as the slice's: 144 of its 1,499 leaves spread over more than 30 um (half perimeter with the driver), up to 136 um on ``u_ingress.g_buffer[0]``'s gated clock.
The tree stage's leaf split (``CLOCK_LEAF_SPAN``, now 30 um at both levels) runs after the top's own stages that move clock-gate and slice clock pins, and leaves the slices' H as laid (``CLOCK_LEAF_SKIP``).
On top_cts_14's placement (top_leaf_cts_1, on the slice's views after its tree, two threads) it split 134 leaves with 239 buffers (four of them on the H, before the H was excluded), left 11 leaves over 30 um (the widest, 122 um, a leaf whose sinks include a buffer and which the split does not take), repaired setup to +0.35 ps and hold to the 10 ps margin with 3,117 hold buffers (top_cts_14: 2,660).
It is not routed; the routed top carries top_cts_14's tree.

The top's grid (grid probes)
----------------------------

``make top-grid-probe`` (``flow/rmc_top/grid_probe.tcl``) builds the top's grid on the tapped floorplan and analyses VDD_SW with only the slices drawing, fed at the supply pins under the bumps as sign-off feeds it.
On the grid of top_route_10 with the slice's power of the time it read 17.30 mV at ``g_slice[7]`` and a mean of 14.91 mV over the slices (top_grid_probe_before), against sign-off's 17.31 and 14.92 mV in rmc_top_route10c.
Probes of the alternatives, worst and mean VDD_SW drop at the slices (the first four with the same analysis in a scratch script, before it became the target):

=======================================================================  =============
grid                                                                     drop (mV)
=======================================================================  =============
M7 slice straps every 5.4 um instead of 10.8                             15.47 / 12.73
halfway M8 and M9 straps 5 um wide instead of 2                          15.46 / 13.39
both                                                                     13.59 / 11.43
both, with M7 straps 1.088 um wide (wider than the kit's M7 allows)      12.53 / 10.30
M7 every 2.7 um and 5 um halfway straps (top_grid_probe_m7)              11.83 / 9.49
=======================================================================  =============

The last is the top's grid from bd70d0c: 11.83 mV is 1.69% against the specification's 2%. VSS carries the spine's cells as well and is not probed; the same straps serve it. The grid changes the top's floorplan, so it takes effect with the next top build from the floorplan; the routed top has the grid before.
The probe's error path was seen to fail: without the M6-M7 connection over the slices it prints ``PROBE ERROR: VDD_SW is not connected`` and the target fails.

The top rebuilt on slice_route_9 (top_place_16 to top_grt_17)
--------------------------------------------------------------

The build folder was lost with the machine again. The top was synthesized again from this checkout and built from the floorplan with the grid of bd70d0c, on the views of slice_route_9 after its tree (``build/rmc_slice/views_cts``), at three threads beside the slice's route.
Timing below is the slow corner in ``func`` with placement parasitics (``make top-timing``), unless the flow's own mode is named.

* top_place_16 (flow of 4fddc3d): after global placement the boundary-register stage moved 140 registers to the row nearest their pin (mean shift 111.1 um; as many as in the stage's test on top_route_15's placement, where they were the registers of the ``mem_rsp_*`` inputs on the east edge) and the new port-buffer stage gave 493 ports a buffer. The timing-driven placer had spread the spine's cells along its whole length in a band under the north slices, leaving the south 20 um of rows nearly empty, where the placement without timing (top_place_16a, same inputs) gathered them in four groups, one for each slice column, as in ``runs/top_place.png`` of top_place_8. Placed: WNS -180.5 ps, TNS -18.0 ns at 339 endpoints; top_place_16a: WNS -447.1 ps, TNS -85.9 ns at 540, on the request bus to the far slices.
* top_cts_16: 283 clock-gate copies (top_cts_14: 55) and 525 leaves split with 1,079 buffers (top_leaf_cts_1: 134 and 239). The repair found 7,639 setup misses in the flow's mode, WNS -458 ps, and after about 900 iterations still stood at -212 to -236 ps, so it was stopped. The tree as built (``CTS_PRE_REPAIR_DB``, a new option of the tree stage) had 8,180 misses in the flow's mode, over 7,500 of them from the ``test_mode`` port through the clamp enable into the column FIFOs' clock-gate enables, a path of over 1.2 ns from the south pin; in ``func`` it had 950 (WNS -383.2 ps). Its clock arrivals at the registers spread 616 to 693 ps (5th to 95th percentile), so the tree itself was not the cause.
* top_cts_16b: the same with ``CTS_CLUSTER_DIAMETER`` 20 um split as many leaves (525, 1,118 buffers) and was stopped before its repair.
* Sign-off holds ``test_mode`` constant in every mode, and its value 1 only forces the clamps open and gates ``scan_out``, so the flow's own mode now holds it at 0 too (``flow/rmc_top/rmc_top.sdc``, d16b018); ``scan_en`` stays free for the shift paths.
* top_place_17 (flow of d16b018, synthesized again for the changed constraints): the placer kept the four groups (``runs/top_place.png``), 140 boundary registers (mean shift 130.0 um) and 493 port buffers; placed WNS +3.3 ps, TNS 0, no failing endpoint.
* top_cts_17: 54 clock-gate copies, 140 leaves split with 254 buffers, 102 setup misses before the repair, 3,115 hold buffers; the stage took 10 minutes. After it: setup -36.9 ps at 52 endpoints (TNS -0.882 ns; the ``host_rsp_ready`` and ``mem_req_ready`` ports into clock-gate enables, which now pass a port buffer, and ``u_lease.busy`` into ``walk_done``), hold -15.6 ps (TNS -0.072 ns).
  The slices' registers arrive at 701.1 ps against the top's ungated median of 619.3 ps: slice_route_9's own tree is longer (its clock-tree path arcs 276.8 to 400.1 ps), and the slice clock H can only add delay. Feeding the H from the earliest tree net within 400 um of its centre instead of 100 (top_cts_17b, script change not kept) moved the slices only to 698.0 ps and the top's median to 641.5 ps, and a trunk of two buffers of its own from the ``clk`` port to the H (top_cts_17c, script change not kept) made them later, 733.9 ps against 619.9: the H and the slice's own tree, not the feed, set the delay. The skew costs hold buffers on the paths into the slices and setup on the paths out of them; the flat timing on the routed levels will show it.
* top_grt_17: no overflow on any layer (M2 20.3%, M3 20.9%, M4 27.4%, M5 12.5%, M6 22.8%, M7 0.72%), 1,292,022 um, no antenna violation, 16.5 minutes at three threads; setup -36.9 ps at 52 endpoints and hold -31.1 ps (TNS -0.141 ns) with placement parasitics.
* top_route_17: the router took top_grt_17's global route at ten threads (``make top-drt-again``, the new target that starts from the kept global route), beside the slice's sign-off. Its first pass ended after 46 minutes with 31,998 violations (6.5 CPU hours, 16.5 GB at its peak; top_route_15: 30,205 at thirteen threads) and its second after 59 more with 4,126 (top_route_15: 3,937); it was stopped early in the third pass, since the passes left could not end before the landing and the database carries the unbuffered ``test_mode`` net below.
* Slew on top_grt_17 (own check in ``func`` with placement parasitics): the net of ``test_mode``'s port buffer, 38 loads along the spine, read 2.8 ns at its loads. Holding ``test_mode`` at 0 in the flow's mode made it a constant net, which repair leaves as it is, and sign-off's slew check reads it in every mode. A repair in the placement hook with the port freed left the net as it was (top_place_17a, not kept; the cause was not found); freeing the port for the repair stage after global placement (``PRE_RESIZE_TCL``, ``flow/rmc_top/pre_resize.tcl``, 176f34a) buffered it (top_place_17b: stages 3_4 and 3_5 again on top_place_17a's global placement, whose hook repair had already chained the reset net behind ``mem_rsp_ready`` ahead of its fanout tree, -232 ps on that port; top_place_18: the whole placement with the flow of 176f34a, placed WNS +1.6 ps, TNS 0, no failing endpoint, the ``test_mode`` net behind wire buffers). The worst slew pins left are then wire-buffer inputs on the north and south port nets over the slices, 0.36 ns against 0.32, the open class of top_route_15. top_route_17 carries the unbuffered net, so it is no candidate for sign-off.
* The same check on top_grt_17 also read up to 1.05 ns at slice input pins of the request bus (``g_slice[7]/req_wdata[58]``), which it does not read on the tree stage's database (4_cts: worst 0.37 ns off the ``test_mode`` net); this difference is not explained yet.
* top_cts_18 and top_grt_18 (flow of 176f34a on top_place_18, ten threads): 54 clock-gate copies, 159 leaves split with 282 buffers, 83 setup misses before the repair and 2,809 hold buffers, the stage in 5 minutes; the slices' registers at 700.5 ps against the top's ungated median of 599.3 ps. Global route: no overflow on any layer (M2 20.3%, M3 20.8%, M4 27.6%, M5 12.7%, M6 22.9%, M7 0.68%), 1,294,214 um, no antenna violation, 8 minutes. With placement parasitics in ``func`` at SS: setup -95.2 ps at 46 endpoints (TNS -1.142 ns; ``u_lease.expiry_scan[1]`` to ``expiry_due``, then ``u_registers.word[3]`` into ``u_lease.walk_done``, 39 endpoints near -43 ps, and the ``host_rsp_ready`` port into a clock-gate enable at -39.0 ps), hold -0.9 ps. This global route is the one to route next; its setup misses are in ``u_lease``, whose paths from ``u_registers`` failed on top_route_15 too; the threshold-voltage swap on the routed top (``make top-vt-swap``) is the repair in hand for them.
* ``signoff run signoff/rmc_top.toml --early`` on top_grt_18's database with the slice's views after its tree (rmc_top_early18, 9 minutes): lock, placement (taps, all 61,315 cells on a row), exceptions, constrained and sdc pass in every mode (SIGNOFF PARTIAL, no failure).
* top_route_18: the router on top_grt_18 at ten threads (``make top-drt-again``), with the local CI run sharing the machine for its first twenty minutes: the first pass ended after 48 minutes with 32,675 violations (top_route_17: 31,998; top_route_15: 30,205), and the run was stopped there for the landing.

Slew at the slice inputs and the output ports (top_grt_18, top_place_19b, top_place_20)
---------------------------------------------------------------------------------------

A query of the slew at every input pin of the eight slices on top_grt_18's database (``func`` at SS, placement parasitics, propagated clocks) found 622 of the 2,664 over 320 ps, up to 1,049.9 ps at ``g_slice[7].u_slice/req_wdata[58]``: a BUFx6f in the spine drives that bit to three slices over about 256 um of wire.
The slice's timing view carries no slew limit on its pins, and the top's constraints set none, so neither the flow's repair nor sign-off's electrical check sees these pins; the slice itself was signed off with a BUFx4 driving each input.
The same query reads 1,026.6 ps of transition at that pin on top_cts_18's database as on top_grt_18's, so the difference between the tree stage and the global route noted for top_grt_17 above is not seen here.
With the kit's 320 ps as a limit on the whole design (``set_max_transition 320 [current_design]``), the same query counts 933 pins over: the 622 slice pins, 198 output ports (up to 0.75 ns at ``host_rsp_rdata``, whose inverters the timing-driven placer left about 270 um from their west pins, mid-spine) and 113 cell pins (clock-leaf buffer inputs and the wire buffers of the north and south port nets).
The limit is now in ``flow/rmc_top/rmc_top.sdc`` (d856fde), and ``flow/rmc_top/port_buffers.tcl`` adds a buffer at a port whose own buffer or inverter stands farther than 50 um from the row point nearest the port (``PORT_BUFFER_REACH``).

* top_place_19b: placement again (three threads, beside top_route_19) from top_grt_18's floorplan with the limit added to the floorplan's constraints and the port-buffer stage as before: the repair after global placement inserted 1,229 buffers in 614 nets (top_place_18: 1,188 in 559), and the query leaves 8 slice pins over (their clock pins, before the tree) and 199 output ports: the repair does not act on a port's own slew.
  Its tree (top_cts_19b, views after the slice's tree) took 8 minutes at three threads: 52 clock-gate copies, 135 leaves split with 240 buffers, 38 setup endpoints before the repair, 2,923 hold buffers, slices' registers at 701.1 ps against the ungated median of 611.5 ps. Its global route was stopped, since the views it was built on are the wrong ones (below).
* top_place_20: the same with the port-buffer reach (flow of d856fde) and the routed slice's views (slice_swap_10): 738 port buffers (493 before; the 245 more are at ports whose own driver was over 50 um away; called by hand on top_place_19b's placement, the stage added 245 and a second call none), and the query leaves, besides the clock pins before the tree, 73 ports and 93 cell pins over 320 ps: the outputs on the north and south edges (32 ``ahb_hrdata`` bits, ``ahb_hreadyout``, ``ahb_hresp``, ``pwr_sw_en`` and the 37 ``scan_out`` bits, about 0.51 ns) and the wire buffers on the north and south input nets (about 0.36 ns). Those nets cross a slice for about 200 um with no row for a buffer, the open class of the floorplan.

The slice's views after its tree against its final views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

top_cts_18 and top_grt_18 were built on the views of slice_route_9 after its tree (``build/rmc_slice/views_cts``, placement parasitics), while sign-off reads the final views of slice_swap_10 (extracted parasitics). Medians over the view's arcs:

==========================  ===============  ===============  ===============  ===============
arc                         tree view, SS    final view, SS   tree view, FF    final view, FF
==========================  ===============  ===============  ===============  ===============
clock to output             513.8 ps         443.4 ps         310.7 ps         255.7 ps
hold at the inputs          208.2 ps         172.7 ps         149.7 ps         115.8 ps
setup at the inputs         -133.6 ps        -100.0 ps        -104.9 ps        -68.8 ps
clock tree path, max        400.1 ps         330.5 ps         277.0 ps         215.0 ps
==========================  ===============  ===============  ===============  ===============

The slices' outputs come about 55 to 70 ps earlier in the final views, so hold on the paths out of the slices, repaired against the tree's views, is short by up to that much at sign-off, and setup into the slices needs about 34 ps more. A top built from here on takes the final views (the default of ``TOP_SLICE_VIEWS`` once they exist); the routed top of top_grt_18 gets its hold repair on them in the ECO stage.

Detailed route of top_grt_18 (top_route_19) and global route of top_place_20 (top_grt_20)
-----------------------------------------------------------------------------------------

* top_route_19: the router on top_grt_18 at twelve threads (``make top-drt-again``, flow of 176f34a) ended clean after seven passes (32,675 / 4,543 / 2928 / 66 / 7 / 7 / 0) in 2 h 14 min of detailed routing (23.0 CPU hours, 21.0 GB at its peak); the finish stage (``make top-final-again``) wrote the GDS with the slice of slice_swap_10. Its sign-off run was started and stopped at once for the landing, so it has no verdict; it carries the slew classes above and the hold repair against the tree's slice views.
* top_cts_20 (flow of d856fde, routed slice views, three threads): 55 clock-gate copies, 141 leaves split with 259 buffers, 507 setup endpoints before the repair (WNS -413 ps into ``u_egress_arbiter.mem_req_wdata``), met after it (+2.3 ps in the flow's mode), 2,810 hold buffers; slices' registers at 643.2 ps against the ungated median of 589.8 ps.
* top_grt_20: no overflow on any layer (M2 20.35%, M3 20.87%, M4 27.51%, M5 12.32%, M6 22.48%, M7 0.78%), 1,290,347 um, 0 antenna violations, 14 minutes at three threads. With placement parasitics in ``func`` at SS (``make top-timing``, propagated clocks): setup -47.5 ps (TNS -0.488 ns, 31 endpoints), hold -49.9 ps (TNS -0.698 ns). This is the global route to route next, then the ECO stage and the full sign-off.
