Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it and recomputing its budgets.
The changes that this produced in the slice pipeline and the power sequence were reviewed again in the same way (rows R2).
The changes made during implementation (table depth, credit depths, the 11-cycle return path, registered resets, the expiry scan, the memory-response rule, the outline) were reviewed once more from the specification alone (rows R3).
The edge strips for the north and south port nets, added after the first routed sign-off runs of the top, were reviewed in the same way from the specification, the constraints and a placement of the change (rows R4).
The closing changes after rmc_top_route24 (two RTL changes in the top and the flow fixes of its sign-off classes) were reviewed from that run's reports and the specification (rows R5).
Rows R6 are four faults of the top's RTL that simulation found after rmc_top_close, with their repairs.
All fixes below are part of the specification.
A case is serious when it loses or corrupts data, loses a response, hangs, or misses a limit, and minor otherwise.

Bench runs are named by their ``+test`` argument and run under ``signoff run --only lock,design,bench``, where all twelve pass.
The message model and the pipeline model run under ``make model``.
A stage named in the last column (routing, IR analysis, the four-state power-down simulation) has not run yet and will cover the row when it does.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - Sector 0 of a missing line misses in S1 while sector 1 of the same line is in S0.
       No entry exists yet. Sector 1 misses too, and a second entry is allocated for the line in the same set.
       The two fills then overwrite each other's merged writes.
     - A request in S1 joins the fill allocation made in S2 for its line (rule 2), and victim choice skips the way S2 takes (rule 4).
     - pipeline model (``make model``), ``conflicts`` (four back-to-back sector writes and reads to one missing line, two misses to one set)
   * - DR-2
     - serious
     - The other sectors of a missing line stall S0 for a whole round trip.
       That blocks the slice and, through in-order dispatch, all slices.
       One line miss a slice is in flight, and the memory port is about 6% used.
     - A request that matches a filling entry joins it with one pending slot a sector.
       Only writeback entries and the walker stall S0 (rule 1).
     - ``workload``, where ``peak_table_occupancy`` reaches 8, which is ``TABLE_DEPTH``, and ``mem_beats_per_100_cycles`` is 97 on a miss stream
   * - DR-3
     - serious
     - Two partial writes to one sector back to back both read the old word, because the data SRAM has no write mask.
       The second write then erases the bytes of the first.
     - A partial write hit reads in S1, merges and writes in S2, and blocks S0 for one cycle (rule 6).
     - pipeline model (``make model``), ``conflicts`` (back-to-back partial writes with complementary byte enables to one sector, then a read)
   * - DR-4
     - serious
     - A registered stop reaches the slice two cycles late. A single holding register in the top is then overrun when ``host_rsp_ready`` falls during a hit stream and responses are lost.
       Writeback beats are lost the same way when ``mem_req_ready`` falls.
     - A return FIFO for each slice at least as deep as the credit loop (4 words against a 4-cycle loop), with credits to the slice.
       A store-and-forward egress FIFO for writebacks.
     - ``backpressure`` (both ready inputs held low and toggled during streams), ``workload`` (``hit_stream_pct`` 100 with ready held high)
   * - DR-5
     - serious
     - A region is revoked while a write miss to it waits for its fill.
       The walker finds the reserved way invalid and reports done.
       The fill then installs a dirty line of the ended lease, which a later request can hit under another region with the same epoch value, or which is written back over newer data.
     - The walker starts only when no table entry holds a line of the region, and reports done only after the walk's writebacks are acknowledged (widened by R2-3).
     - message model (``make model``), ``lease`` (revoke and expire with write misses outstanding under a long memory latency, then check the pool and a read under a new grant in another region)
   * - DR-6
     - serious
     - Fill completion blocked S0 only one cycle ahead, which empties S1 but not S2.
       A dirty-bit write in S2 and the completion then write one tag SRAM in the same cycle, and one write is lost.
     - Fill completion and walker accesses block S0 two cycles ahead, so their array window opens only with S1 and S2 empty (rule 5).
     - pipeline model (``make model``), ``conflicts`` (a fill completing while write hits stream to other sets)
   * - DR-7
     - serious
     - Power-up waited for the slices' init done, which the closed clamps hold at 0. The host port did not open after any reset.
     - Power-up holds the slices in reset for 4 cycles, opens the clamps, releases the reset with the top's credits and FIFOs, and then waits for init done.
     - every bench run (each starts with power-up), ``power``, and later the four-state power-down simulation of the routed top netlist
   * - DR-8
     - serious
     - A power-on command soon after power-off saw the old ``pwr_sw_good`` of 1 and opened the clamps on a falling rail.
       An unannounced drop left the clamps open for several cycles.
       In both cases unknowns reached always-on flops and outputs.
     - The sequencer waits for a synchronized ``pwr_sw_good`` of 0 after dropping ``pwr_sw_en``, which resets to 1.
       The clamps close within 4 cycles of ``pwr_sw_good`` falling, the regulator gives 100 ns of warning, and lost requests are counted.
     - ``power`` (power-off then power-on at once) and ``power_loss`` (``pwr_sw_good`` falling mid-traffic), with a regulator model that has rise and fall delays, and later the four-state power-down simulation of the routed top netlist
   * - DR-9
     - serious
     - After ``rst_n`` or a power loss, the transport returns data for a dropped fill under an ID that a new miss has reused, and the new line takes the old data.
       A writeback cut after two beats reaches the transport as a broken burst.
     - ``rst_n`` also resets the transport engine (an integration requirement).
       The top counts the responses each slice expects, discards those of a slice held in reset, and releases it only at a count of 0.
       The egress FIFO forwards only whole writebacks, and power-off waits until all table entries are free.
     - ``resets`` (``rst_n`` alone with fills outstanding), ``power_loss`` (``pwr_sw_good`` falling during a writeback burst)
   * - DR-10
     - serious
     - About 10,000 scan flops (8,192 in the line buffers alone), with SRAM hold buffers and repair, give about 6,200 um\ :sup:`2` of cells. A 120 x 176 um slice would be at 57% and not 52%.
     - The outline is derived again from measured area.
       With ``TABLE_DEPTH`` at 8 the slice has 8,022 flops and 6,527 um\ :sup:`2` of cells after synthesis, and the core is 134.028 x 197.1 um (die 136.188 x 199.26 um).
     - ``slice_place_3`` (49.6% at detailed placement, run record *Slice placement on the complete RTL*), and the routed slice for the 52% after the clock tree and hold buffers
   * - DR-11
     - serious
     - About 1,600 wires pass the keep-out, against about 1,450 M4 and M6 tracks in the 40 um beside it.
     - The memory-request streams of the western slices merge into one before the keep-out, and the east column's responses merge into one, leaving about 660 wires.
     - the spine cross-section of the specification (661 wires on 1,454 tracks at the 586.0 x 488.4 um outline), and later the global route of the top with its congestion map around the keep-out
   * - DR-12
     - serious
     - With half of the bumps on VSS and each bump fed at its centre, the top's drop was estimated by the review at about 4.6% at 1.25 times peak.
       The split also took the power workload to be the peak case without requiring it.
     - Each bump is fed as points on the straps under its pad, and those M8 and M9 straps are widened.
       The 3% is split as 0.5% slice and 2.5% top at 1.25 times peak (0.4% and 2.0% at the workload's power), and the power window is required to be the peak case.
     - later ``signoff`` ir at both levels with the committed bump map, after routing, with the power window taken from the ``peak_start_ns`` and ``peak_end_ns`` figures of ``workload``
   * - DR-13
     - minor
     - The latency table did not say that S0 is the slice's boundary register. A FIFO bypass could put about 500 um of wire and the 17-way match in one cycle.
     - S0 is the boundary register.
       The read hit was planned at 9 cycles and is 11 as built, at the limit, after the column register and the registered west grant were added.
     - ``workload`` (``read_hit_latency_max_cycles`` 11)
   * - R2-1
     - serious
     - A read of a line that S2 has just chosen as a dirty victim misses in S1 after the victim invalidation, and allocates a fill of its own before the writeback is acknowledged.
       The fill can then return the old data from the pool.
     - S1 also compares with the victim line being allocated for writeback in S2, and on a match the request returns to S0, where rule 1 stalls it until the acknowledge (rule 8).
     - pipeline model (``make model``), ``conflicts`` and ``model_cases`` (a read right behind a miss that evicts the same dirty line, with a slow write acknowledge)
   * - R2-2
     - serious
     - A miss stalled in S1, because all four ways are reserved or its sector's pending slot is taken, blocks the fill completion that it waits for, since a fill completes only with S1 and S2 empty.
       The slice hangs.
     - A request that cannot proceed in S1 leaves it, returns to S0 ahead of younger requests, and repeats all S0 checks and the tag read (rule 9).
     - pipeline model (``make model``), ``conflicts`` and ``model_cases`` (five misses to one set with four fills outstanding, and a second request to a joined sector)
   * - R2-3
     - serious
     - A flush is reported done while a dirty line of the region, evicted by an ordinary miss, is still being written back.
       After the region is granted again, the late writeback can overwrite newer data in the pool.
     - After the walk the walker repeats the page-range compare on the table, and reports done only when no entry holds a line of the region (rule 10).
     - message model (``make model``), ``lease`` and ``model_cases`` (a flush while an evicted line of the region waits for a slow write acknowledge, then a new grant of the range and writes to it)
   * - R2-4
     - serious
     - The flush walk starts before an older write miss to the region has its table entry. A dirty line of the ended lease is left behind.
     - The table compare starts only after each request ahead of the flush has left S0 to S2 and its entry is visible (rule 11).
     - pipeline model (``make model``), ``lease`` and ``model_cases`` (a revoke right behind a write miss to the region)
   * - R2-5
     - serious
     - After a power loss, responses to the old requests arrive after power-up and fill new table entries that reuse their IDs.
     - The top keeps taking and discarding memory responses while the slices are off or in reset, keeps the counts of expected responses, and releases the slices only when all counts are 0.
       ``mem_rsp_ready`` is 0 only during ``rst_n``, which replaces the plan's rule that it stays 0 while the pool is not powered.
     - message model (``make model``), ``power_loss`` (a loss with fills outstanding, power-on before their responses return), ``resets``
   * - R3-1
     - serious
     - A fill read or a writeback's beat 0 offered on ``mem_req`` but not yet taken is not counted, so after a power loss the slices could be released while it waits, and a new miss could reuse its ID.
     - Power-up also waits until no beat of any slice is left in the egress path, and a writeback whose beat 0 has left its FIFO always completes its four beats. The RTL already waited for an empty egress path; the egress column now picks only the locked burst once its slice path stops, since a second queued writeback lost three beats at a power loss (found by the bench).
     - ``model_cases`` (ready held low across a loss and power-on), ``power_loss`` (four dirty lines in every slice at the loss)
   * - R3-2
     - serious
     - Joined responses of a fill completion could fill the slice's response queue after a hit was admitted on a lower count, so a response would be lost.
     - None needed: S0 admits nothing while a completion window is open, and the window closes only when its last joined response is in the queue. The specification now says so.
     - ``backpressure`` (hits under held ``host_rsp_ready`` around a fill with four joined reads), slice unit test (overflow case, shown to fail on a copy without the room check)
   * - R3-3
     - serious
     - The expiry scan could act on a stale registered result and end a lease granted or renewed between compare and act.
     - The result is dropped when its region is written in the cycle of the compare; a write one cycle earlier is already seen by the compare, and a revoke leaves nothing to end. A renew that lands after the expiry may or may not keep the lease within the 16-cycle bound, and the interface says so.
     - ``lease`` (grant and renew across the 16 phases of the scan, shown to fail on a copy without the drop)
   * - R3-4
     - minor
     - ``LOST_COUNT`` could count a response still held in a column stage and later delivered.
     - None needed: the column stages reset with the return FIFOs, and the count is taken four cycles after the loss.
     - ``power_loss`` (two losses with responses held in the return path)
   * - R3-5
     - minor
     - Responses to one sector could leave out of order after a fill, when a later read of the sector follows the joined write.
     - None needed: a sector's pending slot is freed only with its joined response, so the later read waits in S0.
     - ``conflicts`` (the joined write at each position, ready toggled), slice unit test (ordering case)
   * - R3-6
     - minor
     - The top's error response for a sector outside every lease could be overtaken by a later request to the same sector.
     - None needed: the erroring request holds the check stage until its slice owes nothing, and no column is granted while the error waits.
     - ``lease`` (error behind a 700-cycle miss, then a grant and a read of the sector)
   * - R3-7
     - minor
     - A lease that ends while the slices are held in reset could leave a flush command that reaches the slices at their release and is counted for a later flush of the region.
     - A lease that ends while the slice path is stopped queues no flush and counts as walked; the last reset cycle was the one gap and is closed.
     - ``power_loss`` (a lease expiring during the loss, re-granted, dirtied and revoked after power-on)
   * - R3-8
     - minor
     - The documents said the slice's outputs take their reset values in the second cycle of the slice reset; with the registered reset it is the third.
     - The specification is corrected. The sequencer's 4-cycle hold covers it.
     - slice unit test (outputs judged only out of reset)
   * - R3-9
     - minor
     - The specification's top-size section gave FIFO figures of the cut depths as if they were before the cut.
     - The section is corrected.
     - specification
   * - R4-1
     - serious
     - With the AHB and power-state pins over the west strip, the ``pwr_sw_en`` register stayed in the middle of the spine, 175 um of spine and 205 um of strip from its pin: +38.4 ps of setup at placement (+242.9 before the move), which the 62 to 150 ps that the top lost from placement to sign-off in rmc_top_route22p would turn into a miss.
     - A register that a port ties to through one buffer or inverter is placed as a boundary register, and for a north or south pin in the spine where the strip meets it: +163.1 ps at placement.
     - run top_place_strips_2 (placement); the top's sign-off run on the strips, not yet made
   * - R4-2
     - minor
     - The floorplan check's pin-side rule accepted an AHB pin over the east strip and a column-0 scan pin under it.
     - Each pin group has its strip in the check, the AHB and power-state pins the west one and a scan pin the one on its chain's side.
     - ``flow_top_ahb_pin_east_strip``, ``flow_top_scan_pin_wrong_strip`` and ``flow_top_scan_pin_south_middle`` (``make top-cases``)
   * - R4-3
     - minor
     - The check held the four strips to 60% together, so a full north-west strip read 27.9%.
     - The spine and each strip are held to 60% on their own.
     - ``flow_top_strip_full`` (``make top-cases``)
   * - R4-4
     - minor
     - 25 north pins stood on M7 tracks that a strip supply strap takes 1.2 to 1.5 um below the pin edge.
     - The pin placer keeps off the straps, and the north and south pins use M5 as well as M7.
     - run top_place_strips_2 (no pin within 4 um of a strap); pin access is read in the detailed route, not yet made
   * - R4-5
     - minor
     - Chain 34's pins stood under the east strip while its head was placed at x = 110 um, so ``scan_in[34]`` ran about 465 um along the spine past the keep-out.
     - Scan pins follow their chain's head or tail, found after the chains are cut, and move to the other strip when global placement carries the end across the die's centre (``flow/rmc_top/scan_pins.tcl``).
     - run top_place_strips_2 (two pins moved); the floorplan check's pin sides
   * - R4-6
     - minor
     - The specification gave 12.5 um for the 90 north pins at two M7 tracks apiece, which is 11.52 um.
     - The specification is corrected.
     - specification
   * - R5-1
     - serious
     - ``mem_rsp_ready`` missed setup by 68.3 ps at SS in rmc_top_route24 (-106.8 ps with global-route parasitics).
       Synthesis had merged its register with the core reset register, which has the same function, so the output ran from the middle of the spine through the reset's buffer tree, 445.7 um from its pin.
     - Both registers carry ``keep``, so each stays apart. The ready register drives its output alone and stands between the ``rst_n`` pin (west) and its own (east): at the east edge it missed setup by 6.8 ps on the tree, since ``rst_n`` arrives 530 ps into the cycle.
       Every other output was checked the same way (``make top-outputs``): on the first placement nine outputs reached their pins 72 to 244 um from their registers through placement buffers, which now move with the register.
     - ``make top-outputs`` (fails on top_route_24's placement); ``test=resets`` (an access in the first cycle after each reset, ready checked cycle by cycle); output setup in the closing top's sign-off
   * - R5-2
     - serious
     - ``u_registers.word[2]`` into ``u_lease.grant_bad`` missed setup by 48.4 ps at SS (41 endpoints in the lease unit, with ``walk_done``, ``last_size``, ``state``, ``region_epoch`` and the read data), since a register access decided in its strobe cycle through the 16-way region multiplexer, the size subtraction and the 32-bit expiry compare.
     - The register block holds the word address one cycle before the strobe (DECODE), and the lease unit decides every access from registered copies of the selected region's base, last page, size and expiry, and a renew's expiry from ``grant_past``. An access takes one ``clk`` cycle more. No region word can change between DECODE and the strobe, since words change only at a strobe, the cycle after one, or a grant's commit.
     - ``make bench-probes`` (held operands equal the selected ones at every one of 1,603 strobes and 35 renews of ``test=lease``; five forced faults fail it); setup at SS at global route and in sign-off
   * - R5-3
     - serious
     - A copy of the check buffer's clock gate clocked registers about 80 um away across the sensor keep-out, clock slew 166.8 ps against 60 in rmc_top_route24. The leaf split had skipped that branch, because the tree builder had hung a dummy load buffer on it.
     - Clock gate copies take their registers from one side of the keep-out only, and the leaf split counts dummy loads as sinks.
     - clock slew at TT in the closing top's sign-off; the clock report on the final top
   * - R5-4
     - serious
     - Hold missed at 195 endpoints at FF (-35.7 ps, ``u_ingress.check_wdata[125]`` to ``spine_wdata[125]``) in rmc_top_route24. The worst paths run from gated FIFO words and the ingress check register to ungated column and spine registers, where a split leaf buffer adds up to 92 ps to the capture clock.
     - Hold is repaired on global-route parasitics after the global route, then by the ECO stage on sign-off's extraction.
     - hold at SS, TT and FF in every mode in the closing top's sign-off; boundary hold in flat timing
   * - R5-5
     - serious
     - The strips' rail stacks from M2 to M7 put their V6 cuts 34 nm apart against the deck's 45 (V6.S.1-2-3, 14,224 markers in rmc_top_route24).
     - The stacks take the cut pitch of the grid's other M6 to M7 vias.
     - sign-off's drc on a floorplan-only build of the closing top, then on its final GDS
   * - R5-6
     - minor
     - Slew reached 0.416 ns against 0.32 inside the spine in rmc_top_route24, on one core-reset branch: a first-level fanout buffer drove 16 loads over 143 um, across the keep-out.
     - First-level fanout groups stay within 60 um and on one side of the keep-out.
     - slew in every mode and corner in the closing top's sign-off
   * - R5-7
     - serious
     - Port-register skew 116.6 ps at SS against 58.8 in rmc_top_close, at the 138 host response registers: their clock gate stands at the west edge, and no tree net within the clock balance's 60 um reach arrived later than 401.9 ps, about 114 ps before the mean of all registers.
     - The ECO stage puts delay buffers in front of the gate's clock pin until the registers behind it are within 15 ps of the mean at SS (``flow/rmc_top/eco_clock.tcl``); four buffers in run eco1.
     - port skew at SS, TT and FF in sign-off's timing groups on the top after its ECO (rmc_top_eco_timing: 57.7 ps at SS); hold in the same run (+1.2 ps at FF); a full sign-off waits for a clean route
   * - R5-8
     - serious
     - The worst setup paths at SS in rmc_top_close (-55.2 ps into ``u_ingress.check_error`` and ``check_epoch``) all start at ``u_ingress.buffer_read_pointer``, whose leaf arrives about 100 ps after the capture registers'; the ECO's repair alone left -21.3 ps there.
     - The ECO stage moves that register's clock pin to a leaf about 50 ps earlier within 50 um; its own input had +81.0 ps of setup slack and its outputs +43.9 ps of hold at FF, and the repairs that follow see the new launch.
     - setup at SS and hold at FF in every mode in rmc_top_eco_timing: setup -12.2 ps remains at 7 ingress check endpoints, now from ``check_slice[0]``; hold met
   * - R5-9
     - minor
     - The ECO stage stopped in ``repair_design`` on the routed closing top (RSZ-0074), on a routed net that it read from the global router.
     - The ECO repairs with placement estimates for the nets it changes and sign-off's extraction for the rest (``ECO_ESTIMATE=placement`` on the top).
     - run eco1 on rmc_top_close (the repairs end, and the stage writes its database)
   * - R5-10
     - serious
     - The ECO's detailed route on the closing top (eco1) redid every net and stopped at its pass limit with 2,618 violations (2,591 on clock nets against the rails on M1 and M2), and the stage wrote the database as if it were clean.
     - The stage counts the router's report and fails, writing the database under a name of its own, when any violation is left (``flow/common/route_violations.tcl``). The cause of the violations is not yet found.
     - ``tests/cases/route_violations.sh`` in CI (a report with two violations fails, an empty one passes, a missing one stops); eco1's report counts 2,618 and fails
   * - R6-1
     - serious
     - With ``clk`` at 1.45 ns and ``rst_n`` released 450 ps after the address phase of a write to ``REGION_EXPIRY[6]``, the write ended with ERROR and still took effect, and the STATUS read behind it ended OKAY with 0x31.
       At the nominal clocks with 1,176 ps on each crossing wire, STATUS and TIMER reads across 500 core resets ended OKAY with the other register's value.
       The AHB slave gave up on a request once the core had been seen in reset for four cycles, and the register block, leaving reset, answered that request with an error that the next access took as its own.
     - The slave lowers a request only on its acknowledge, and the register block answers in reset too, with an error and no strobe, so each acknowledge ends the request that it answers.
       ``hresetn``, which drops a request at once, also drops a link that the block echoes only from idle, and no request is raised until the echo returns, at least 36 ``hclk`` cycles later.
       The specification states the clock range (``clk`` period at most eight ``hclk`` periods less 0.6 ns).
     - ``resets`` (``rst_n`` released in 150 ps steps under four back-to-back accesses, ``clk`` at 1.45 ns), ``crossing`` in ``make bench-probes`` (500 core resets under STATUS and TIMER reads with 1,176 ps on every crossing wire)
   * - R6-2
     - serious
     - A STATUS read answered as ``rst_n`` was asserted ended OKAY with 0 in 40 of 201 cases, because the register block cleared its acknowledge, error flag and read data at once in reset while the request was raised and the acknowledge already in the ``hclk`` synchronizer.
     - In reset the block keeps a raised acknowledge with its error flag and read data until the request falls, and sets the error flag and clears the data only while no acknowledge is raised.
     - ``ahb`` (``rst_n`` asserted in 150 ps steps over 12 ``hclk`` cycles under eight back-to-back STATUS reads, held 6 to 12 cycles)
   * - R6-3
     - minor
     - A write that clears ``FILL_ERR_COUNT``, ``WB_ERR_COUNT`` or ``LOST_COUNT`` in the cycle of an event was lost, since the event took precedence: a count of 3 with a failed fill in the clear's cycle read 4.
     - The clear acts in that cycle, and the event counts after it (1, or the number of requests that the loss dropped). ``EVENTS`` already cleared before setting.
     - ``mem_errors`` and ``power_loss`` (each clear moved against a failed fill, a failed writeback and a loss in steps of 1 ns and then 150 ps)
   * - R6-4
     - serious
     - ``pwr_sw_en`` came straight from a sequencer flop, which the scan swap makes a scan flop, so during a shift it showed the scan data and the regulator could switch VDD_SW off under the slices' 32 chains.
     - ``pwr_sw_en`` is the sequencer's flop OR ``test_mode``, after the flop, as the clamp enable is.
       The placement rule that moves a port's register to its pin (R4-1) follows that gate to the sequencer's flop (``flow/rmc_top/boundary_registers.tcl``).
       The other rail and port controls were checked: the clamp enable has the same term and the scan outputs an AND with ``test_mode``, while the slice resets, ``host_req_ready`` and ``mem_rsp_ready`` show scan data in a shift, which no document constrains (every slice flop takes its reset through its data input, which a shift bypasses).
     - the scan shift simulation (``make gates``: ``pwr_sw_en`` is 1 in every shift cycle)
