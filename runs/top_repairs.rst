Top RTL repairs and the clock edits at global route
==================================================

Four faults of the top's RTL were found in simulation after rmc_top_close (design review, rows R6-1 to R6-4), and the repaired RTL (commit 9b62d0b) is laid out again from synthesis.
The post-route ECO of the closing top (eco1) left 2,618 routing violations, so its clock edits now run at the global route instead (``post_global_route.tcl``, commit ef66774).
The build folder did not survive a change of machine, so the slice is rebuilt from its committed files (slice_route_13), and the top is placed and routed on the committed slice views (``views/rmc_slice``, those of slice_tag_12) until the rebuilt slice has its own.

RTL repairs
-----------

Each repair has a test that fails on the RTL before it (commit 1a4aa33) and passes after it:

.. list-table::
   :header-rows: 1

   * - fault
     - test
     - before
     - after
   * - a stale acknowledge ends an AHB access after ``rst_n`` (R6-1)
     - ``resets``: ``rst_n`` released in 150 ps steps under four back-to-back accesses at ``clk`` 1.45 ns
     - 4 of 234 wrong (a write that ended with ERROR took effect)
     - 0 of 234
   * - the same with 1,176 ps on each crossing wire
     - ``crossing`` in ``make bench-probes``: 500 core resets under STATUS and TIMER reads
     - 73 of 2,492 reads wrong
     - 0 of 2,482
   * - a read answered as ``rst_n`` is asserted returns OKAY with 0 (R6-2)
     - ``ahb``: ``rst_n`` asserted in 150 ps steps under eight STATUS reads
     - 41 of 201
     - 0 of 201
   * - a counter clear in the cycle of an event is lost (R6-3)
     - ``mem_errors`` and ``power_loss``: each clear moved against its event
     - FILL_ERR 4 of 18, WB_ERR 8 of 19, LOST 6 of 14
     - 0 of each
   * - ``pwr_sw_en`` follows the scan data in a shift (R6-4)
     - gate-level scan shift, ``pwr_sw_en`` sampled every shift cycle
     - not 1 in 2,677 of 9,929 cycles (``runs/gates/place_pre_r6_scan.txt``)
     - 1 in all 9,931 cycles, 37 of 37 chains (``runs/gates/place_r6_scan.txt``)

The gate-level runs are on placed netlists (3_place.odb written as Verilog) with the slice's placed netlist of slice_route_13, since no routed netlist of the repaired top exists yet.
The lock, design and bench groups pass 16 of 16 on the repaired RTL (run bench_issue26), and coverage and mutants pass; the surviving mutants (4, 6 and 100) lie in units that the repairs do not touch.
The bench's runs now take 43 s in all, over the 40 s that sign-off notes as making gatesim and mutants slow.

Clock edits at global route
---------------------------

eco1 made two clock edits on the routed top: delay buffers in front of the host response gate's clock pin (port skew 116.6 ps at SS in rmc_top_close) and the ingress read pointer on an earlier leaf (the launch of the worst setup paths).
The router then redid every net and stopped with 2,618 violations.
The global-route stage now times ``func`` on global-route parasitics, makes the same edits, repairs slew and then setup to a 10 ps margin, and only then repairs hold in the flow's mode, so that the detailed route starts from a placement that needs no edit.

A trial of the previous RTL on the committed slice views (top_grt_trial, 3 threads, stopped during its hold repair) showed the edits at work:

::

   Setup before the edits on global-route parasitics (func):
   worst slack max -48.4230
   [INFO FLW-0252] u_return_arbiter.u_output_gate.u_icg, 138 registers, 6 buffers; slow: all registers 630.5 ps, behind the gate 621.8 ps (-8.8)
   [INFO FLW-0261] ECO clock: u_ingress.buffer_read_pointer$_SDFF_PN0_ moved from clknet_leaf_22_clk_regs to clknet_leaf_157_clk_regs (driver at 605.2 ps, 22.4 um away)
   [INFO RSZ-0038] Inserted 220 buffers in 132 nets.
   Setup after the edits and repair on global-route parasitics (func):
   worst slack max 10.1334

On the repaired RTL (top_grt_r6a) the hold repair after the edits stopped improving at -40.0 ps on ``flush_region_seen[15]`` SI for 560 passes, and the run was stopped.
That pin is the scan link from the read pointer, whose clock the edit had made 53.4 ps earlier at the fast corner (74.3 ps at SS).
The hold repair did not put a buffer on the link of that setup-critical launch, so the edit now gives each SI pin that the moved register drives one BUFx2 for every 10 ps of that gain (six here).
The shift runs at 10 ns, so the delay costs no setup there.

Stages of the repaired top
--------------------------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - figures
   * - top_synth_r6
     - synthesis
     - 49,986 cells, 44,196 without buffers and ties, 18,911 registers, 162 clock gates; LVT 38.9%, RVT 51.8%, SLVT 9.3%
   * - top_place_r6
     - placement
     - 452 boundary registers moved, 312 with the gates to their port (``pwr_sw_en``'s NAND with ``test_mode`` among them); 496 port buffers
   * - top_cts_r6
     - clock tree
     - 40 gate copies; 184 leaves split with 312 buffers; 2,987 hold buffers
   * - top_grt_r6a
     - global route
     - no overflow, 1,277,104 um; ``func`` setup at SS -79.9 ps (TNS -0.208 ns) before the edits, +11.9 ps after them (1 delay buffer brings the gate's 146 registers from -20.0 to +0.1 ps of the mean at SS; the read pointer from 643.0 to 568.7 ps at SS; 150 slew buffers on 102 nets); hold -62.3 ps (TNS -1.244 ns) before its repair, held at -40.0 ps, stopped
   * - top_grt_r6b
     - global route, again with the scan-link delay
     - no overflow, 1,277,104 um, 39 min at 11 threads; ``func`` setup at SS -79.9 ps before the edits and +11.9 ps after them, as in top_grt_r6a, with six delay buffers on the read pointer's scan link; hold -29.9 ps (TNS -1.195 ns) before its repair and +10.0 ps after 1,245 hold buffers in 810 passes (``u_ingress.spine_wdata[68]`` SI stayed at -4.3 ps from pass 110 to 800 and then met); setup in the flow's mode after the hold repair -46.1 ps (TNS -0.121 ns); 0 antenna violations

The rebuilt slice
-----------------

The slice was placed and routed again from the committed files (slice_route_13), at 12 threads beside the other runs where slice_tag_12's stages ran at 15, so its result is not slice_tag_12's.
It routes clean after eight passes (526,017 um, 692,449 vias, 3 h 25 min), and its threshold-voltage swap took setup at SS from -29.0 to +12.6 ps with 249 cells.
Its full sign-off run (rmc_slice_r13, excerpt ``runs/signoff_slice_r13.txt``) passes 26 checks and fails three:

* electrical: 23 pins over the 0.32 ns slew limit at SS and 25 at FF, worst ``_69409_/B1`` at 0.3876 ns (SS); slice_tag_12 had none.
* clocks: clock slew 66.5 ps at TT at 2 of 8,022 clock pins (``u_memif.beat_data[27]``), against 60 ps; slice_tag_12 read 54.8 ps.
* rebuilt: the run found no hand-off views, since ``make handoff-slice`` had not run on this slice.

Both misses are in ``signoff/pending``; their cause has not been read.

The placement of top_place_r6 is pictured in ``runs/top_place.png`` (``make top-picture``).

The routed top
--------------

top_route_r6 is the detailed route of top_grt_r6b's database (``make top-drt-again`` at 11 threads, flow of 61629ca): 0 violations after nine passes (30,684 / 4,019 / 2,733 / 84 / 14 / 13 / 11 / 11 / 0), 1,138,938 um, 863,648 vias, 3 h 50 min, 22.2 GB at its peak.
Its final stage (``make top-final-again``) merged slice_route_13's GDS.
The layout was synthesized, placed and routed on the committed slice views (slice_tag_12's), and signed off with slice_route_13's views, which are the slice whose GDS it holds.

Sign-off of the routed top (rmc_top_r6, ``signoff run signoff/rmc_top.toml -j 10``, excerpt ``runs/signoff_top_r6.txt``) fails on these checks, each listed in ``signoff/pending``:

* slack: setup -30.4 ps at SS in ``func`` and ``capture`` at 5 endpoints (TNS -0.071 ns), ``u_ingress.buffer_read_pointer`` to ``u_ingress.check_error``, the path that the clock edits at the global route had brought to +11.9 ps before the hold repair; the output ``pwr_sw_en`` -3.8 ps at SS, through the NAND with ``test_mode`` after its register; hold -6.8 ps at FF at 10 endpoints (TNS -0.026 ns), worst the scan link ``mrsp_rdata[41]`` to ``mrsp_rdata[40]`` SI.
* clocks: port-register skew 91.2 ps at SS (83.4 at TT, 79.7 at FF) at 4 of 876 port registers, worst ``u_power_seq.in_flight[2]``; rmc_top_close read 116.6 ps at 138.
* electrical: slew over 0.32 ns at 3 pins at TT and FF, worst ``fanout_tree_0_1_49/A`` (0.4426 ns at TT); capacitance at 1 pin at TT and FF, ``_58448_/Y`` (23.21 fF at TT, against 23.04).
* ir: VSS 2.0144% against 2% at ``slice_clock_east``.
* macros: the slice LEF that sign-off reads (slice_route_13's) differs from the one the layout was made with in 12 implant and threshold-layer obstructions.

* rebuilt: no hand-off views of this top were built; levels: the slice's run (rmc_slice_r13) fails; record: 627 excepted endpoints against the 621 recorded.

The causes of the slew, capacitance, hold and port-skew misses have not been read.
It passes 23 checks, drc among them (0 judged markers, 98 min), with lvs, routing, gatesim and mutants.

Gate-level checks on the routed netlists (top_route_r6's and slice_route_13's 6_final.v, ``tests/gates/run.sh``): scan shift passes through 37 of 37 chains, with ``pwr_sw_en`` at 1 in all 9,931 shift cycles (``runs/gates/route_r6_scan.txt``); the four-state reset and power-down pass (``runs/gates/route_r6_reset.txt``, ``route_r6_power.txt``).

The slice's electrical ECO
--------------------------

``make slice-eco-electrical`` (``flow/rmc_slice/eco_electrical.tcl`` through ``flow/common/eco.tcl``) works on slice_route_13 with rmc_slice_r13's extraction: clock leaves whose clock pins read over 78 ps at SS get the next larger buffer (two leaves here, BUFx12 to BUFx16f, ``clkbuf_leaf_225_clk_regs`` and ``clkbuf_leaf_226_clk_regs``), then slew repair with a 10% margin (one buffer, on the net of ``_69409_/B1``), then hold repair to the flow's 10 ps (100 buffers); 103 cells changed and 105 nets lost their wires.

* slice_eco_13a: the router laid every net of the slice again (22,794 violations after its first pass, 70 min at 4 threads), because the routed database carries a guide on every net. Stopped.
* slice_eco_13b: with ``ECO_ROUTE_TOUCHED=1`` the nets that keep their wires lose their guides first (55,495 nets), and the router routed only the touched ones: 1,603 vias, 878 um, 0 violations after two passes (one retry for DRT-1231 on ``u_table.g_entry[0].g_sector[3].sector_data[8]`` SE). The stage then stopped on its own check ``design_is_routed``.
* slice_eco_13c, the same with the check made verbose (flow of a04c740): the same DRT-1231 stop and retry, then 1,001 nets named unrouted, and the database that the stage now writes on that stop (``5_route_unrouted.odb``) holds wires on 206 nets and none on the other 55,501. The router that stopped on the pin had left the untouched nets without wires, and the second attempt, which saw them with neither wires nor guides, routed only the touched nets; so the 0 violations of 13b and 13c were those of a slice without its other wires. With ``ECO_ROUTE_TOUCHED=1`` the stage now stops at such a pin and writes its net to a file, and ``flow/common/eco_attempts.sh`` starts a new session that takes that net off its wires from the start (``ECO_UNROUTE_NETS``; commit d732963).
* slice_eco_13d (``ECO_UNROUTE_NETS=net10050``, 4 threads): pin access passed, and the router, now routing beside the other nets' wires, took 38 min for 60% of its first pass (611 violations at that point, against 5 min for the whole pass in 13c); at 23.5 GB it was stopped by the kernel for want of memory while the top's ECO route ran beside it (about 20 GB) and a CI check was starting.

So the slice that the top holds is still slice_route_13, with the misses of rmc_slice_r13, and the ECO is not in ``make signoff``.
An ECO route of the slice needs the machine to itself at 4 threads (about 23 GB), and more than an hour for its first pass.
A change that keeps every footprint, and so needs no route, does not close either miss: in a timer session on rmc_slice_r13's extraction (slice_vt_probe, ``runs/probes/slice_vt_probe.tcl``), the two clock leaves at SLVT read 62.4 ps at TT (66.5 at LVT, limit 60), and the driver of the slew net (``place8533``, BUFx10) is SLVT already; the next larger buffers are wider cells (BUFx12 0.864 um, BUFx12f 0.972, BUFx16f 1.188).

The top's ECO
-------------

``make top-eco`` on top_route_r6 with rmc_top_r6's extraction (flow of a04c740 and d732963, 8 threads, ``TOP_ECO_ROUTE_TOUCHED=1``), with these edits for the misses of rmc_top_r6:

* macros: the slices take the master of the slice LEF that sign-off reads (``eco_slice_master.tcl``); the swap keeps the pins and the outline, and the routing stands.
* ir: ``slice_clock_east`` (BUFx12, the slices' tree) and ``clkbuf_1_1_1_clk`` (BUFx8, the register tree) sat where the rows at y = 244.08 um end against a slice, at x = 368 um. sign-off's VSS voltage file shows the rail's drop rising from 3.8 mV at x = 358 um to 14.1 mV under them, with no via to the grid in between. Both buffers lie between their loads on that row, and move to x = 352 um (``eco_cell_moves.tcl``; legalised at 352.026 um in a trial of the placement step).
* clocks: the leaf ``clkbuf_leaf_19_clk_regs`` (x = 231 um) hung on ``clknet_4_15__leaf_clk_regs``, whose driver stands at x = 351 um; the leaf's six registers, the four port registers over the skew limit among them, read their clock 677.6 ps at SS against a mean of 586.6 ps. Its input moves to ``clknet_4_2__leaf_clk_regs``, whose driver stands 36 um away (``eco_clock_leaf.tcl``): 544.5 ps at SS and 342.0 ps at FF afterwards (means 586.0 and 375.8), on placement estimates of the two moved nets and the extraction of the rest.
* Read but left to the repairs: the slew pins are loads of a test fanout tree net (``fanout_tree_0_2_3_net``, a BUFx16f driving 28 BUFx4 over about 40 um); the register that launches ``pwr_sw_en`` hangs on leaf ``clkbuf_leaf_64_clk_regs``, 78 um from its tree driver, with no other tree driver nearer.
* slack and electrical: repair on the session's timing, with the moved leaf's earlier clock in it (setup -50.7 ps, hold -35.6 ps after the move, against -30.4 and -6.8 before it): 41 slew and capacitance buffers (33 slew and 4 capacitance violations at a 20% margin), 43 cells resized for setup (42 of them to another threshold voltage), 145 hold buffers; the session then read setup +10.0 ps and hold +5.1 ps.

232 cells were new, resized or moved, 433 nets lost their wires or are new, and the router was left with only those (the guides of 65,610 untouched nets taken off).
Two dry runs stopped before the route (top_eco_dry and top_eco_dry2, about 8 min each) gave the same figures.
The route (top_eco_r7) passed pin access without a DRT-1231 stop; its first pass took 76 min and left 4,436 violations (1,107 M1 and 1,307 M2 metal spacing, 987 shorts, the rest end-of-line and cut spacing), with 1,139,153 um and 868,258 vias in all.
That is about the time of a full route's first pass on this top (57 min at 11 threads in top_route_r6): the router works through the whole die beside the kept wires.
Its second pass took 88 min and left 2,495 violations: the shorts fell from 987 to 46, but the metal spacing on M1 and M2 stayed (1,107 to 1,105 on M1, 1,307 to 1,263 on M2), which a router that may move only the touched nets may not be able to clear; where those markers lie was not read, since the router writes its report only at its end.
In its third pass the router stopped with DRT-1231 on ``u_lease.g_written[9].last_value[22]`` SE (net ``fanout_tree_0_0_319_net``), a pin that pin access had passed; the stage wrote the net out, and ``eco_attempts.sh`` started a second session with it off its wires, which was in its first pass when the session's runs ended.
So no database came of it, and the edits stand unmeasured by sign-off.

The held-wire ECO route
-----------------------

The router has no incremental mode: on a routed database its passes sweep the whole die, and it may lay the kept nets again (top_eco_r7 above).
``flow/common/eco_route.py`` (commit 5c804a2 and after; ``SLICE_ECO_HELD_ROUTE=1``, ``TOP_ECO_HELD_ROUTE=1``) routes in a session of its own after ``eco.tcl`` has made the edits, legalised them and given the touched nets global routes (``ECO_HELD_ROUTE=1`` writes that database as ``5_route_placed.odb``).
Every routed net that the ECO did not touch is held: for the router's session it becomes a special net whose special wires copy its own shapes, with its pins taken off it and its global routes set aside, so that the router sees fixed metal and routes only the touched nets.
Nets whose M1, M2, V1 or V2 shapes lie within 0.2 um of a new, resized or moved cell, and nets on a port of the block, are not held but routed again with the touched ones.
After the route each held net gets its pins, global routes and plain wires back, and its wires are counted shape by shape against the count taken before: the stage fails on a difference, on an unrouted net, and on any violation in the router's report, and writes no database then.
``make eco-route-cases`` runs four bad inputs (a touched net that still has wires, a touched cell that is not in the design, a held net whose wires change while it is held, nets left unrouted by a router that never ran), and each fails with its own message (``tests/cases/eco_route.sh``, on the routed slice, outside CI).

Runs on the slice's electrical ECO (the edits of slice_eco_13d: 103 cells, 206 nets) and the top's (those of top_eco_r7: 232 cells, 433 nets):

* slice_eco_15a (6 threads; pins left on the held nets): pin access 4 to 5 min; the router's passes still sweep the die (18 min for the first, 14 for the second), but with the held nets fixed they converged: 4,108, 390, 258, 17, 4, 4, then 0 violations, in 39 min. The router then crashed while writing the access points back (``dbITerm::setAccessPoint``), on the pins of the held nets, so no database came of it.
* slice_eco_15b and top_eco_r8b: with the held nets' ports also taken off, the router crashed while reading the design (``TopLayerBTermHandler``); nets on ports are since routed again rather than held (about 650 more nets on the slice).
* slice_eco_15c (pins off the held nets, nets on ports routed again; 1,562 nets routed again beside the 206 touched, 53,933 held): 5,589, 818, 483, 19, 4, 4, then 0 violations in seven passes, 41 min at 6 threads, and the write-back ran through; but the stage's own count then found every held net without its wires (19 shapes to 0 on the first), since the router's write-back takes the wires off every net that it read. The stage failed and wrote nothing. Held nets now keep their wires detached from the net while they are held, and get them back after (commit b793e29; the case that swaps two held nets' wires fails on the count, and the other 55,598 nets of that case came back unchanged).
* slice_eco_15d (flow of b793e29, 6 threads, the same edits and nets as 15c): the same seven passes to 0 violations (pin access 6.5 min, first pass 15 min, second 15, the rest 11), 48,387 um and 53,230 vias on the routed nets; the 53,933 held nets came back with their wires unchanged, no net is unrouted, and the antenna check found 0 net and 0 pin violations. 49 min for the stage's route session, against more than an hour for one pass of the route in slice_eco_13d. Its database is the slice of rmc_slice_r15.
* rmc_slice_r15, sign-off of slice_eco_15d after the final stage, the views for the top, an extraction run of its own (rmc_slice_r15_extraction) and the hand-off views (``make handoff-slice``, copied under ``views/rmc_slice``): slew, clock slew, slack, corners, LVS, gatesim, equiv, macros, power, and rebuilt (8 of 8, with the new hand-off views) pass. electrical and clocks fail only on the two pending rows for the old misses, under which nothing fails now ("remove the row"); they are removed. routing fails: about 150 router-rule markers (corner spacing on M2 to M5, end-of-line keep-out and spacing, one M3 metal spacing), each between two nets of which at least one the ECO laid, e.g. ``clknet_5_0__leaf_clk_regs`` and ``req_wdata[23]`` (a port net, routed again) on M5. drc fails at 10 M4 and 2 M5 spacing markers at the same places. The router of the held session reported none of them, so it seems not to judge those rules against the held nets' special wires (an inference from the markers, not read in the router); so the held route's output needs a pass with every net ordinary, or such a check, before sign-off; that is open.
* top_eco_r8a (8 threads, pins left on the held nets): first pass 27 min, 3,963 violations; stopped once slice_eco_15a had shown the crash at the write-back. top_eco_r8c (as slice_eco_15c; 2,237 nets routed again beside the 433 touched, 63,373 held): first pass 5,972 violations, stopped in its second once slice_eco_15c had shown the lost wires.
* top_eco_r8d (flow of b793e29, 8 threads; 2,237 nets routed again beside the 433 touched, 63,373 held): 5,972, 1,253, 744, 54, 13, 13, then 4 violations from the seventh pass to the router's last (64), 85 min; one held net (``_41109_``) was among the sources of the 4 markers, and the second round, with that net routed again too, was stopped in its first pass (30% after 12 min) to leave the machine to the slice's sign-off before the session's landing. No database came of it, and the 4 markers were not read: the second round's start erased the report, which each round now keeps under its own name (``5_eco_drc_roundN.rpt``).

The router of the held session reports none of sign-off's markers between the nets it laid and the held ones (rmc_slice_r15), though it does report some (top_eco_r9 below: end-of-line markers against the held net ``_41109_``); which rules it leaves out against special wires was not read in its source.
Two ways to a clean route were run on slice_eco_15d's database:

* slice_sweep16 (``flow/common/route_sweep.tcl``, commit 4a79a2a, 6 threads): one more router session with every net ordinary. Its first session stopped on DRT-1231 12 min into the first pass, on the scan enable of ``u_table.g_entry[0].g_sector[3].sector_data[8]``, a register beside no changed cell, whose held wires reach the pin away from every access point that the new session found; the second session, with that net (``net10050``) routed from its global route (``eco_attempts.sh``), took 52 min and 22 GB for its first pass and ended it at 1,234 markers (307 of them M1 spacing), where sign-off found 160 on the same database; its second pass was at 30% after 19 min when the kernel stopped it for memory, with a 23 GB rule-check session started beside it. The sweep is slower than the held route it follows and sees markers that sign-off does not, so it is off by default (``ECO_ROUTE_SWEEP=1``).
* slice_reroute16 (the stage of ``make slice-reroute``, commit 4bb2064): the 146 nets named in sign-off's 160 routing markers (its 12 DRC spacing markers lie on the same spots), taken off their wires and laid again in a held session with the 641 port nets, 54,914 nets held: 1,786, 144, 81, 6, 6, then 0 violations, 24 min at 10 threads, held nets back unchanged, 0 antenna violations.

On the top, top_eco_r9 ran the held route of top_eco_r8d again for one round of 10 passes, with its markers kept (commit 4a79a2a): the same pass counts (5,972, 1,253, 744, 54, 13, 13, then 4), 67 min at 8 threads; the 4 markers are M2 end-of-line spacing and keep-out between the held net ``_41109_`` and ``net16388`` at (199.52, 236.93) um.
top_reroute_r9 (``make top-reroute`` with that report, commit 4bb2064, 4 threads) laid those two nets again with the 807 port nets, 65,234 held: 224, 57, 34, 1, 1, then 0 violations in 12 min.

Sign-off of the rerouted slice:

* rmc_slice_r16_rules (``--only routing,drc`` after the final stage of slice_reroute16): routing 47 markers where rmc_slice_r15 had 160 (corner spacing 14, end-of-line keep-out 27, end-of-line spacing 5, metal spacing 1 on M4). 38 of them lie between a net that the reroute laid again and another net, and 9 on port nets, which each reroute lays again; so each round of the reroute leaves fewer markers but makes new ones of the same kind where its nets meet held ones.
* rmc_slice_r16 (``signoff run --record`` on slice_reroute16, after the final stage, the views, an extraction run of its own and the hand-off views; excerpt ``runs/signoff_slice_r16.txt``): SIGNOFF FAIL, 27 checks pass (rebuilt 8 of 8, slack, electrical, clocks, LVS, IR 0.342%, gatesim, mutants, macros); routing fails on the same 47 markers, and drc on 2 M4 spacing markers at (46.90, 156.16) um, where the routing check marks ``_06388_`` and ``net9835``; the M5 marker is gone. Setup +6.9 ps at SS, hold +7.7 ps at FF, clock slew 58.6 ps at TT, port skew 27.4 ps.
* slice_reroute17, a trial of the next round with the nets on ports kept as ordinary routed nets (``ECO_ROUTE_PORTS=keep``, commit 78fe839): the 42 nets of rmc_slice_r16_rules' 47 markers laid again, 644 port nets kept, 55,015 held: 521, 48, 14, 3, 3, then 0 violations in 85 min at 3 threads beside two sign-off runs (the first pass, over the whole die with the kept nets read as routed nets, took 38 min). After its final stage, sign-off's routing check alone (rmc_slice_r17_routing) finds 5 markers at 2 places (corner spacing on M2 at (25.75, 53.36) um; end-of-line keep-out and spacing on M4 between ``net14040`` and ``net7536`` at (73.49, 150.15) um), where slice_reroute16 had 47: keeping the port nets stops each round from making new markers on them. Its drc and the other checks were not run, so it is not the slice of any full sign-off run; the build folder holds it, with slice_reroute16's results kept beside it (``5_route_r16.odb``, ``6_final_r16.*``).
* The gate-level runs on slice_eco_15d's netlist with top_route_r6's (gates_s15, ``runs/gates/eco15_*.txt``): scan shift through 37 of 37 chains with ``pwr_sw_en`` at 1 in all 9,931 shift cycles, the four-state reset and the power-down of VDD_SW pass. The reroute changes no netlist.

Sign-off of the top after its ECO (rmc_top_r9, ``signoff run --record -j 9`` on top_reroute_r9 after ``make top-final-again``, with the slice views of slice_reroute16; excerpt ``runs/signoff_top_r9.txt``):

* The ECO's aims are met where sign-off measured them: setup passes at every corner (the pending row for -30.4 ps at SS has nothing under it), capacitance passes, VSS drop is 1.36% (2.0144% before; VDD_AON 1.43%), and the slice LEF matches the one the slices now take; port-register skew is down from 91.2 to 69.6 ps at SS, at 2 of 876 registers (``u_power_seq.pwr_sw_en`` at 0.665 ns against a mean of 0.595), and ``pwr_sw_en``'s output setup from -3.8 to -0.5 ps.
* Hold fails where it passed before: -81.4 ps at FF at 31 endpoints (TNS -0.354 ns), -65.4 ps at TT and -33.4 ps at SS, worst the scan link from ``init_done_seen[1]`` to ``u_lease.walk_done[119]``/SI. The launch register hangs on ``clkbuf_leaf_19_clk_regs``, the leaf that the ECO moved to a nearer tree net for the port skew (clock at 0.344 ns at FF); the capture register hangs on ``clkbuf_leaf_157_clk_regs`` (0.503 ns at FF), whose input comes from ``clkbuf_4_15__f_clk_regs`` 128 um away (``clknet_4_15__leaf_clk_regs``, 192 um of wire, a net that the ECO touched). The three hold buffers already on the link are not enough; the ECO's own timing before its route read hold +5.1 ps.
* Slew still fails at the same 3 pins (worst ``fanout_tree_0_1_49/A`` 0.4469 ns at FF, 0.4458 at SS).
* routing fails on 147 rule markers (corner spacing 57, end-of-line keep-out 66 and spacing 19 on M2 to M5, metal spacing 5 on M4), of the kind the slice's held route left.
* LVS failed because the top's GDS held the slice as drawn before its reroute: the top's final stage had merged slice_eco_15d's GDS while slice_reroute16's was being written.
* drc fails on 34 M4 spacing, 3 M2 corner-to-corner and 2 M5 spacing markers in the 579 windows drawn, at places the routing check also marks (e.g. (186.37, 236.36) um, ``_40975_`` and ``fanout_tree_0_0_558_net``), and on the slice cell drawn as before its reroute.
* After ``make top-final-again`` merged slice_reroute16's GDS, LVS alone passes (rmc_top_r9_lvs, 7 of 7).
* rebuilt stopped: no hand-off views of this top were built (``make handoff-top`` needs an extraction run first); levels fails since the slice has no passing run. 20 checks pass, among them setup, clock slew (34.3 ps at TT), gatesim, equiv, mutants, crossings and the SDC checks; the figures went to ``runs/signoff.csv`` (``--record``).

What is open
------------

* ``func`` timing after the hold repair was not measured in the stage, which reports the flow's mode there (setup -46.1 ps).
  Two timings of the written database outside the stage (from its guides, and from a fresh global route without the stage's routing set-up) did not reproduce the stage's own figures and are not used.
* The top after its ECO (rmc_top_r9) fails hold by up to -81.4 ps at FF, worst on a scan link from a register on the leaf that the ECO moved, port skew (69.6 ps), slew at 3 pins, ``pwr_sw_en`` output setup (-0.5 ps), and the routing-rule and DRC markers of the held-wire route; a hold repair on the links and another reroute of the markers' nets come next. Flat timing and the gate-level runs have not run on its netlist.
  The clock report on top_route_r6 with rmc_top_r6's extraction (``make top-clocks``, ``runs/top_clocks_r6.txt``): ``clk`` at SS, insertion 340.2 to 724.6 ps (mean 624.0), skew 169.1 ps among flops; ``hclk`` 6.5 ps.
* The held-wire route still spends its first pass over the whole die (36 min at the top in top_eco_r8d, 15 min at the slice in slice_eco_15d), and each reroute of sign-off's markers lays the port nets again (641 at the slice, 807 at the top) unless ``ECO_ROUTE_PORTS=keep``; cells that only change threshold voltage keep their footprint and pins, yet their nets are routed again (42 of the 232 cells in top_eco_r7).
* The slice's ECO needs about 23 GB at 4 threads, so it can't run beside the top's route on this machine.
* The hold repair keeps working on a scan link whose launch is setup-critical: it took 700 passes to clear ``u_ingress.spine_wdata[68]`` SI.
* ``pwr_sw_en`` now passes a NAND with ``test_mode`` after its register, and its output misses setup by 3.8 ps at SS on the routed top (rmc_top_r6), by 0.5 ps after the ECO (rmc_top_r9).
