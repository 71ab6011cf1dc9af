Closing the top
===============

The edge-strip top (top_route_24) routed clean but failed sign-off in rmc_top_route24 on DRC and clock slew, with setup, hold and slew open.
We read each class in that run's reports, fixed it at its cause, and built the top again from synthesis in one run (work folder ``build/rmc_top_close``, runs ``top_*_close``).
The slice is unchanged (slice_tag_12).

Causes and fixes
----------------

* ``mem_rsp_ready`` (-68.3 ps at SS).
  Synthesis had merged its register with the core reset register, which has the same function (``D = rst_n``), so the output ran from the middle of the spine through the reset's buffer tree, 445.7 um and eight buffers from its pin (``make top-outputs`` on top_route_24's placement).
  Both registers now carry ``keep``.
  Moved to the east edge, the ready register then took ``rst_n`` from the west edge and missed setup by 6.8 ps on the tree, since ``rst_n`` arrives 530 ps into the cycle, so a register between two ports now stays where the placer puts it, between its pins (638.8 um of wire pin to pin at placement).
* The lease unit (-48.4 ps, 41 endpoints into ``grant_bad``, ``walk_done``, ``last_size``, ``state``, ``region_epoch`` and the read data).
  Every register access was decided in its strobe cycle through the 16-way region multiplexer, the size subtraction and the 32-bit expiry compare, from a word address loaded at the edge before.
  The register block now holds the address one DECODE cycle before the strobe, and the lease unit decides from registered copies of the selected region's words (specification, section Lease unit).
  ``make bench-probes`` checks the copies at every strobe (1,603 strobes and 35 renews of ``test=lease``), and each of five forced faults fails it.
* Clock slew 166.8 ps at 21 pins.
  A copy of the check buffer's clock gate clocked registers about 80 um away across the sensor keep-out, and the leaf split had skipped that branch because the tree builder had hung a dummy load on it.
  Gate copies now take their registers from one side of the keep-out only, and the leaf split counts dummy loads (``CLOCK_LEAF_DUMMY``).
* Slew 0.416 ns inside the spine.
  A first-level buffer of the core reset's fanout tree drove 16 loads over 143 um, across the keep-out (``fanout_tree_2_0_27``, x = 318 to 461 um).
  First-level fanout groups now stay within 60 um and on one side of the keep-out (``FANOUT_TREE_SPAN``).
* DRC, 14,224 markers of V6.S.1-2-3.
  The strips' rail stacks from M2 to M7 put their V6 cuts 34 nm apart against the deck's 45, and now take the grid's M6 to M7 cut pitch.
  Sign-off's drc on a floorplan-only build of the closing top (``fpdrc_close``, the same 579 windows) found no V6.S.1-2-3 marker, where top_route_24 had about a thousand in every strip window::

     fail pending/rule/V6.S.1-2-3: nothing fails under the pending row rmc_top:drc:rule/V6.S.1-2-3: remove the row

  Its other two items (cells missing from a floorplan's GDS, and one NSELECT.PSELECT overlap at the core's corner where the floorplan's unplaced cells stand) belong to a floorplan-only GDS.
* Hold, 195 endpoints at FF down to -35.7 ps.
  The worst paths run from gated FIFO words and the ingress check register to ungated column and spine registers; on the worst, a split leaf buffer adds 92 ps to the capture clock (``clk_leaf_buf_50``, 3.5 fF behind a long input wire).
  Hold is now repaired on global-route parasitics after the global route (``post_global_route.tcl``), then by the ECO stage.
* Outputs.
  ``make top-outputs`` lists every output that is not driven straight from a boundary register beside its pin.
  On the first placement of the closing top nine outputs stood 72 to 244 um from their registers, behind placement buffers that boundary registers did not follow; they now move with the register.

Stages
------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - figures
   * - top_synth_close
     - synthesis
     - 46,293 cells, buffers and ties aside, against the size check's 48,000 (46,615 in top_route_24); 18,904 registers
   * - top_place_close
     - placement
     - 451 boundary registers moved, 311 with their buffers; scan enable tree 1,361 buffers; outputs: 311 of 383 from a boundary register within 40 um, ``mem_rsp_ready`` 638.8 um pin to pin against 636.8
   * - top_cts_close
     - clock tree
     - 46 gate copies, 166 leaves split with 273 buffers; 3,281 hold buffers; setup -16.0 ps in the flow's mode
   * - top_grt_close
     - global route
     - no overflow, 1,267,530 um; hold -25.8 ps to +10.0 ps with 1,229 buffers (510 s); setup in ``func`` at SS -48.4 ps, TNS -0.994 ns; clock-pin slew 136.4 ps at SS with placement parasitics, 51 of 19,120 sinks over 60 ps; spine 28.4% placed after 4,510 hold buffers (tree and global route), strips 2.6 to 6.9%
   * - top_route_close
     - detailed route
     - 0 violations after eight passes (30,578 / 4,012 / 2,786 / ... / 7 / 7 / 0), 1,129,500 um, 855,091 vias, 1 h 55 min at 14 threads
   * - rmc_top_close
     - sign-off, in full
     - SIGNOFF FAIL, 27 checks pass; see below

Sign-off of the closing top
---------------------------

``signoff run`` in full on top_route_close (run rmc_top_close, 92 min at -j 12, excerpt in ``runs/signoff_top_close.txt``), against rmc_top_route24 on the first edge-strip top:

.. list-table::
   :header-rows: 1

   * - figure
     - rmc_top_route24
     - rmc_top_close
   * - setup at SS, func and capture
     - -48.4 ps (41 endpoints), ``mem_rsp_ready`` -68.3 ps
     - -55.2 ps (37 endpoints, -0.538 ns), ``mem_rsp_ready`` met
   * - setup at TT / FF
     - +147.0 / +211.9 ps
     - +141.1 / +214.5 ps
   * - hold at SS / TT / FF, every mode
     - -16.9 / -18.8 / -35.7 ps (195 endpoints at FF)
     - +9.1 / +6.9 / -4.6 ps (5 endpoints at FF)
   * - DRC (579 windows)
     - 14,224 markers of V6.S.1-2-3
     - none judged, drc passes
   * - clock slew at TT
     - 166.8 ps at 21 pins
     - 46.8 ps, none over 60
   * - port-register skew at SS
     - 35.1 ps
     - 116.6 ps at 138 of 876 registers
   * - slew over 0.32 ns
     - 8 to 15 pins, worst 0.416 ns
     - 6 pins at SS only, worst 0.3315 ns
   * - IR VDD_AON / VDD_SW / VSS
     - 1.67 / 1.69 / 1.75%
     - 1.50 / 1.69 / 1.51%

The new miss is port skew.
The host response registers sit behind ``u_return_arbiter.u_output_gate``, and the tree stage's clock balance hung that gate on ``clknet_leaf_9_clk``, which arrives at 401.9 ps against 483.4 ps on top_route_24, so its 138 registers are clocked about 110 ps before the mean of the port registers (``clock_balance.txt``).
The gate's clock needs delay buffers after the tree (or the balance must not take a net that early), which the next run adds.
The setup misses run from ``u_ingress.buffer_read_pointer`` into the ingress check registers and from the core reset through the egress arbiter's reset-enable gate (a 24-load ``OA211x2``, 240 ps) into ``mem_req_wdata``; at global route the reset register launched 140 ps after those registers captured.

The ECO stage (``make top-eco`` on a copy, with the parasitics of a sign-off extraction of the same top, run top_eco_close) stopped in ``repair_design``::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_71867_/Y' and net '_44000_' at grid (137085, 252795): found route to 1 pins, expected 2

so no ECO is in the signed-off database yet.

Project checks on the closing netlists (top_route_close with slice_tag_12): scan shift through all 37 chains, the four-state reset and the power-down simulation pass (``make gates``).
Flat timing and the clock report with extracted parasitics were not run on this top.

Static IR at 1.25 times the workload's power, slice and top added as the specification splits them: VDD_SW (1.687 + 0.298)% x 1.25 = 2.48%, VSS (1.509 + 0.301)% x 1.25 = 2.26%, VDD_AON 1.499% x 1.25 = 1.87%, each under 3% (runs rmc_top_close and rmc_slice_close).

ECO of the closing top (eco1)
-----------------------------

``make top-eco`` on ``build/rmc_top_close_eco`` (a copy of top_route_close) with rmc_top_close_extraction's parasitics, at 12 threads, commit fc79e42 (run eco1).
Two causes of rmc_top_close's misses are edits of the ECO stage, made on the session's timing with the extracted parasitics (``flow/rmc_top/eco_clock.tcl``):

* Port skew.
  Buffers (BUFx2, the tree's threshold) go one by one in front of ``u_return_arbiter.u_output_gate``'s clock pin until its 138 registers are within 15 ps of the mean arrival of all registers at SS::

     0 buffers; slow: all registers 582.6 ps, behind the gate 468.4 ps (-114.1); fast: all registers 371.4 ps, behind the gate 309.9 ps (-61.5)
     4 buffers; slow: all registers 583.3 ps, behind the gate 569.8 ps (-13.5); fast: all registers 371.9 ps, behind the gate 375.2 ps (+3.3)

* The late launch.
  ``u_ingress.buffer_read_pointer`` moves from ``clknet_leaf_22_clk_regs`` to ``clknet_leaf_158_clk_regs``, 27.3 um away: its clock from 608.5 to 556.6 ps at SS (399.6 to 349.5 ps at FF), middle of early and late, before the new wire.
  A first try with the port-skew edit and the repairs alone (stopped once its routing had begun) had left -21.3 ps into ``u_ingress.check_error``.

The repairs then ran with placement estimates for the nets they change (``ECO_ESTIMATE=placement``), so ``repair_design`` no longer stopped on RSZ-0074:

.. list-table::
   :header-rows: 1

   * - step
     - result (session timing: sign-off's extraction, changed nets estimated)
   * - after the clock edits
     - setup -41.0 ps, hold -27.4 ps
   * - ``repair_design`` (20% margin)
     - 63 slew and 1 capacitance violations, 70 buffers in 64 nets
   * - setup repair (10 ps margin)
     - 48 endpoints; +4.8 ps after 12 buffers, 25 resized (15 of them to another threshold), 2 pin swaps
   * - hold repair (5 ps margin)
     - 25 endpoints; +5.0 ps after 23 hold buffers
   * - legalisation
     - 134 cells new, resized or moved (unchanged cells locked), largest move 20.7 um; wires taken off 166 nets

The router did not treat the ECO as small.
Its first attempt stopped in its third pass (``DRT-1231``, no access point on ``g_egress[0].u_column.g_fifo[0].u_fifo.g_word[2].word_data[21]$_DFF_P_/D``, a pin that the ECO had not touched); the stage took that net's wires off and started the router again, as it is written to.
The second attempt's first pass found 33,883 violations and its second 6,903, about as many as the first detailed route of this top (30,578 and 4,012): the router rips up and routes every net again in its first passes, although 166 nets had lost their wires, and each pass on this top takes 35 to 60 minutes at 12 threads.
The router then stopped at its iteration limit (64 passes) with 2,618 violations left, and the stage wrote the database, since every net was routed (``design_is_routed``): 2,556 metal spacing, 31 shorts, 20 end-of-line keep-outs and 11 more, 1,201 on M1 and 1,380 on M2, and 2,591 of them on clock nets, most against the VDD_AON and VSS rails (``5_eco_drc.rpt``).
top_route_close, from the same placement less the ECO's 134 cells, had none, so the cause lies in the ECO's route (its first attempt stopped and a second started on that attempt's wires) and is not yet found.
The stage now fails when the router leaves violations, and writes the database under a name of its own (``flow/common/route_violations.tcl``; run on eco1's report it counts 2,618 and fails, on an empty report it passes, and on a missing one it stops).
So the ECO of the top costs more than a detailed route of its own (3 h 50 min here, at 12 threads); ``make signoff`` now plans it at 145 minutes, and its plan reads 9 h 24 min.
A cheaper ECO would route the changed nets alone, with every other net held (the recipe for a metal-only ECO in ``signoff help closing``); that is not built.

Timing of the top after its ECO
-------------------------------

``make top-final-again`` on eco1's database, then sign-off's timing groups alone (``--only parasitics,slack,clocks,electrical``, run rmc_top_eco_timing, excerpt ``runs/signoff_top_eco_timing.txt``): with the routing violations above, this database can't be signed off, and no layout check was run on it.

.. list-table::
   :header-rows: 1

   * - figure
     - rmc_top_close
     - rmc_top_eco_timing (eco1)
   * - setup at SS, func and capture
     - -55.2 ps (37 endpoints, -0.538 ns)
     - -12.2 ps (7 endpoints, -0.030 ns), ``u_ingress.check_slice[0]`` into ``check_error``
   * - setup at TT / FF
     - +141.1 / +214.5 ps
     - +121.1 / +190.7 ps
   * - setup in shift at SS
     - +733.4 ps
     - +725.8 ps
   * - hold at SS / TT / FF, every mode
     - +9.1 / +6.9 / -4.6 ps
     - +9.2 / +9.6 / +1.2 ps
   * - port-register skew at SS / TT / FF
     - 116.6 / 82.2 / 64.1 ps
     - 57.7 / 46.5 / 46.4 ps (limit 58.8)
   * - clock slew at TT
     - 46.8 ps
     - 46.5 ps
   * - slew over 0.32 ns
     - 6 pins at SS
     - none; worst 0.2956 ns at SS

Port skew, hold and slew now pass; setup at SS misses by 12.2 ps at 7 endpoints, the ingress check registers again, now from ``check_slice[0]`` (the read pointer's move took 50 ps from its paths).
Cells on eco1's final database (``cell_mix_placed.tcl``): 64,131 (43,991 without buffers and ties), 18,904 flops, 208 clock gates; LVT 47.1%, RVT 48.5%, SLVT 4.4%.
The project's clock report with this run's SS extraction (``runs/top_clocks_eco1.txt``): insertion 342.8 to 705.7 ps late at SS (mean 621.7), flop skew 144.5 ps; worst clock-pin slew 133.9 ps at SS (``u_ingress.u_check_gate.u_icg_split1/CLK``), 50 of 19,120 sinks over 60 ps at SS, where sign-off judges 60 ps at TT (46.5 ps).

Flat timing on eco1's netlist and extraction with 8 copies of slice_tag_12 (``runs/flat_timing_eco1.txt``, run flat_eco1): setup -62.0 ps at slow (TNS -175.0 ps), hold -5.8 ps at slow and -18.7 ps at fast, boundary setup +84.5 ps, boundary hold -0.1 ps at fast (``u_mem_response.mrsp_err[0]`` into slice 7's ``beat_err``); the report lists boundary paths, and where the worst paths inside the hierarchy lie was not read.
The gate-level checks pass on eco1's netlist (``runs/gates/eco1_*.txt``: scan shift through 37 of 37 chains, four-state reset, power-down with 0 failures).

Next run: route eco1's placement again from a fresh global route (or find why the ECO's route left violations), with the setup repair of the seven check endpoints in it, and then the full sign-off.
