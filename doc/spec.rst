Specification of the remote-memory cache controller
===================================================

Design
------

Gumala-RMC caches lines of pooled memory for host DMA on the far-memory NIC.
Eight identical cache slices (``rmc_slice``) are hardened partitions on the switched rail VDD_SW.
They sit in two rows of four around a spine of always-on logic (``rmc_top``) on VDD_AON.
The top checks each host request against 16 lease regions, steers it to a slice by line address, returns the responses through a round-robin arbiter, and merges the slices' misses and writebacks onto one port to the NIC's transport engine.
Both rails are at 0.7 V, and the design is built in ASAP7 with OpenROAD-flow-scripts and our Tcl.

Nothing is snooped.
A line is valid only while the lease of its region is current, which is the timestamp self-invalidation of *Fusion: Design tradeoffs in coherent cache hierarchies for accelerators* (abstract) applied to leases.
Lines are spread over address-interleaved slices in the manner of *FReaC Cache: Folded-logic Reconfigurable Computing in the Last Level Cache* (section II, last level cache design).

The ports, the registers and the outcome wherever requests meet are specified in *Interface of the remote-memory cache controller*, which is binding on the RTL and the testbench.
This document gives the structure behind them, and the sizes and margins that the floorplan, power grid and test are built to.
Every measured figure names the run that produced it.
Runs are listed in the run tables of the repository, and a figure of the top that rests on the stand-in slice abstract is an estimate.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - value
     - measured by
   * - core clock ``clk``
     - 1.176 ns (850 MHz) at SS, 0.63 V, 100 C
     - ``signoff`` timing
   * - fabric clock ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - ``signoff`` timing
   * - scan shift
     - 10 ns on both clocks
     - ``signoff`` timing
   * - clock uncertainty
     - setup 35 ps on ``clk`` and 75 ps on ``hclk``, hold 8 ps at SS and FF
     - ``signoff`` timing
   * - port delays, in and out
     - host 530 ps, memory 640 ps, AHB 1.0 ns
     - ``signoff`` timing
   * - read hit, port to port
     - at most 11 cycles
     - ``workload`` (``read_hit_latency_max_cycles``)
   * - hit stream at the host port
     - at least 95% of one sector a cycle
     - ``workload`` (``hit_stream_pct``)
   * - cells in the synthesized netlist, buffers and ties aside
     - slice at most 72,000, top at most 48,000 (1.5 times the locked 48,000 and 32,000)
     - ``signoff`` size
   * - SLVT share
     - at most 28% of the cells of each level, LVT unrestricted
     - our cell-mix script
   * - slice utilization
     - 52%, cells, taps and SRAMs over the core
     - our floorplan and scan target check
   * - channels between slices
     - at most 12 um wide
     - our floorplan check
   * - routing layers
     - slice M1 to M6 with supply pins on M6, top M1 to M7, M8 and M9 for power
     - ``signoff`` routing
   * - static IR drop at the workload's power
     - slice 0.4%, top 2.0%, on each rail
     - ``signoff`` ir at both levels
   * - SRAM power (estimates)
     - 4.0 mW a 256x128, 1.0 mW a 64x28
     - used by ``signoff`` ir

The limits that ``signoff`` reads are the specification's and stand in the locked limits files of each level.

Address map and interleave
--------------------------

The field table is in the interface specification (section Address map).
We chose the fields for these reasons:

* The slice is ``L[2:0] ^ L[11:9]``. Consecutive lines go to different slices, and a DMA stream spreads over all eight.
  The XOR with three tag bits keeps strides of 512, 1,024 and 2,048 lines from landing on one slice.
* A 4 KiB page is {tag, set[5:3]}. A slice can tell whether a line lies in a lease region from its tag word and set alone.
  The walker and the table compare pages without knowing the slice number.
* The top rebuilds ``L[2:0]`` as slice ``^ L[11:9]`` for each memory request, and the slices need no slice-number pin.

Slice
-----

Arrays
~~~~~~

Each way has one 64x28 tag SRAM (``fakeram7_64x28`` behind ``rmc_tag_ram``).
Its word is {valid, dirty[3:0], epoch[1:0], tag[20:0]}.
Four 256x128 data SRAMs (``fakeram_256x128`` behind ``rmc_data_ram``) each hold one sector of all lines at address {set, way}.
A whole line is therefore read or written in one cycle across the four data SRAMs.
The data SRAMs have no write mask.

Input and lookup pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~

The slice registers ``rst_n`` at its pin like every other input, and that copy drives the slice's flops.
When the sequencer asserts the slice reset at a clock edge E0, the pin register takes it at E1 and the slice's flops reach their reset values at E2.
The outputs therefore hold their reset values from the third cycle of a slice reset, which the sequencer's 4 reset cycles cover before the clamps open.

A request enters a 4-entry input FIFO.
S0 is loaded from the held slot, which keeps the request displaced by a replay, then from the FIFO head, or from the pins when both are empty.
A request credit returns to the top when a request moves into S0 from the FIFO or the pins.
The slice accepts one lookup a cycle and returns one sector a cycle on read hits.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S0
     - Boundary register.
       Address match against all table entries and the walker in one cycle.
       Tag read of all four ways.
   * - S1
     - Tag compare, hit way and victim choice.
       Data SRAM access at {set, way}, for the hit sector or for the whole line of a dirty victim.
       A full write hit writes its sector here.
   * - S2
     - Data out and sector select.
       Merge and write of a partial write hit.
       Tag update (new dirty bit, victim invalidation, tag of a new miss).
       Table entry allocation.
   * - S3
     - Response register at the slice pins, loaded from the response queue or straight from S2 when the queue is empty.

A hit needs the tag to match, the valid bit, and a stored epoch equal to the request's epoch.
A tag match with another epoch is handled as a miss whose victim is that way.

Every miss writes the victim way's tag in S2 as {invalid, new tag, request epoch}, so the way is reserved in the arrays as well as in the table.
A write miss with a dirty victim takes two cycles in S2.

Outstanding-request table
~~~~~~~~~~~~~~~~~~~~~~~~~

The table has ``TABLE_DEPTH`` entries, and the package sets 8 (see Size for the choice).
An entry holds a line address {tag, set}, a state (free, filling, writeback), a way, the fill beats received, an error flag, one pending slot for each sector (valid, ID, write, byte enables) and a 64-byte line buffer.
The buffer is written through per-sector clock gates.

* A miss takes one entry for its fill, and a second entry for the writeback when its victim is dirty.
  The victim line is read in S1 and copied into the writeback entry's buffer in S2.
* The buffer collects the fill beats and takes each joined write under its byte enables.
  A fill beat is written only into the bytes that the sector's pending write did not set.
  The arrays thus hold no partial line, and the beat order from the transport does not matter.
* A writeback entry keeps its address until ``mem_rsp_write_ack``, so that later requests to the line stall on it.

Each entry allows one line miss in flight for each round trip to the pool, so a slice has at most 8 line misses in flight.
A round trip runs from an entry's allocation to its next allocation: the pool's latency at the ports, from the request to the first of four back-to-back response beats, plus the slice's own cycles for the request, the fill completion and the next miss's allocation.
The fill data of one line takes four cycles of the memory response port, so eight slices with 8 entries each can keep that port busy only for round trips up to 256 cycles (301 ns), and one slice missing alone only up to 32 cycles (38 ns); the pool's latency must be shorter than these by the slice's own cycles.
At the ports, misses to the eight slices in turn kept the memory response port 98% busy at a pool latency of 40 to 80 cycles (``workload`` run in run rmc_top_r6, ``mem_beats_per_100_cycles``); the port rate of one slice missing alone has not been measured.
The ``workload`` run also measures the table occupancy (section Verification).

Fill completion
~~~~~~~~~~~~~~~

When all four beats have arrived, the entry asks for an array window.
S0 admits nothing from the cycle of the request, and the window opens in the first cycle in which S1 and S2 are empty.
In its first cycle the window writes all four data SRAMs from the line buffer and the tag as valid, with its epoch and a dirty bit for each written sector.
From that cycle on, the joined requests are answered from the buffer in sector order, one response a cycle while the response queue has room.
The window closes, and the entry and its pending slots are freed, in the cycle in which the last joined response enters the queue.
S0 stays stopped until then, so a completion costs one lookup slot for each joined request, and at least one.
Fill completion has priority over the walker for the window.

Holding S0 for the whole window keeps two rules that a shorter stop would break:

* Joined responses never compete with hits for the response queue.
  Every joined response is already in the queue when S0 admits again, so the admission count covers it (section Memory interface and response output).
  If S0 resumed after the array write, a hit could pass S0 on a count of two while two joined responses still went into a queue that held two, and the hit's response would find no place.
* A request that waits in S0 for a taken pending slot is looked up only after the joined request of that sector has been answered.
  Its response therefore follows the joined response in the queue, and responses to one sector leave in arrival order even when the joined one is answered last or return credits are short.

Replay and stall rules
~~~~~~~~~~~~~~~~~~~~~~

These are all the stalls, joins and bypasses of the slice.
The pipeline model checks them cycle by cycle, and no other bypass is built.
Rules 8 to 11 were added after the second review of the plan.

#. S0 matches the request's line against all table entries and the walker.
   A match with a writeback entry, or with the set that the walker is on, stalls the request in S0.
   A match with a filling entry makes the request join it by taking the pending slot of its sector.
   A request to a sector whose pending slot is already taken stalls in S0 until the fill's window closes.
#. A request in S1 whose line equals the fill allocation being made in S2 joins that entry, because it passed S0 before the entry existed.
#. The tag write of S2 is forwarded to S1 when the sets match. S1 thereby sees victim invalidations, reservations and new dirty bits.
   There is no other forwarding.
#. Victim choice skips the ways reserved by table entries and by the allocation in S2.
#. Fill completion and walker accesses use the tag and data SRAMs only in a window in which S1 and S2 are empty.
   S0 admits nothing from the cycle in which a window is asked for until it closes, and a fill's window lasts until its joined responses are all in the response queue.
#. A write hit with all 16 byte enables set writes its sector in S1.
   A partial write hit reads the sector in S1, merges and writes it in S2, and blocks S0 for one cycle so that no S1 read meets its write.
#. A request stalls in S0 in any cycle in which the tag port is taken by a tag write.
#. S1 also compares the request's line with each victim that S2 invalidates, clean or dirty.
   On a match the request is replayed (rule 9), and rule 1 then stalls it until any writeback is acknowledged.
   Without this a read could miss after the victim invalidation and fetch stale data from the pool.
#. A request that cannot proceed in S1 is replayed.
   In the same cycle the S1 request goes back into S0, and the request that was in S0 moves into the held slot, so the order within the slice is kept.
   The replayed request repeats all S0 checks and the tag read, and a replay costs at least two lookup slots.
   We replay rather than stall in S1 because a stalled S1 would block the fill completion that it waits for (rule 5).
#. A flush is reported done only after the walk, when a second page-range compare finds no table entry holding a line of the region.
   This covers writebacks of the region started by ordinary evictions as well as those of the walk.
#. The walker's first page-range compare starts only after each request ahead of the flush command has left S0 to S2 for good, replays included, and its table entry is visible.

A request in S1 is replayed in these cases:

* it would join the allocation that S2 is making for a sector already pending there
* its line equals a victim that S2 invalidates (rule 8)
* all four ways of its set are reserved
* too few table entries are free after the allocation in S2
* it misses on a dirty line of the same address with another epoch

In the last case S2 only writes the old line back and invalidates it.
The request then replays, stalls on the writeback entry until the acknowledge, and fills as an ordinary miss.

Walker
~~~~~~

The init walk runs after each slice reset.
It writes all four tags of one set a cycle invalid, takes 64 cycles, and then sets ``init_done``.

The flush walk serves a flush command, which the walker takes off the request stream at S0 while later requests keep flowing.
A flush is taken only in a cycle without a replay.

#. The walker waits 2 cycles, so that older requests leave S1 and S2 (rule 11).
#. It checks the table one entry a cycle, waiting on each busy entry that holds a line of the region.
#. For each of the 64 sets it takes one array window and reads the four tags.
   A valid way whose page lies in the range is copied into a new writeback entry if it is dirty, and its tag is written invalid.
   A dirty way needs a free entry, and with a full table the walker waits.
#. It checks the table one entry a cycle again (rule 10) and pulses ``flush_done`` with the command's region.

The region code 16 matches every line and is used by the power-down flush.
A second flush command waits at the head of the input until the walk ends.

Memory interface and response output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memory interface sends a fill read as one beat, which needs 1 egress credit.
A writeback starts only with at least 4 credits and sends its four beats in consecutive cycles.
Fill beats and write acknowledgements are taken by entry number in any cycle, because the entry was allocated before its request left.
A fill with an error beat installs nothing, answers its joined requests with errors, and frees the entry.
A writeback acknowledged with an error frees its entry, and the line's data is lost.

The response queue holds 4 responses behind S3.
It takes hit responses from S2 and joined responses from completed fills, and sends one response a cycle through S3 while it holds a return credit.
A credit that arrives is spent in the cycle in which it is registered at the pin, which keeps the return loop at 4 cycles (section Credit loops).
S0 admits a request only when the queued responses and the requests in S1 and S2 number fewer than 4.
The count is taken as the request leaves S0, so the queue has a place for the response of every request in S1 and S2 and for the one admitted.
Joined responses enter the queue only inside a fill's window, while S0 is stopped and S1 and S2 are empty, and only into a free place.
They are therefore part of the count by the time S0 admits again, and no response can find the queue full.

Top
---

Host ingress and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~~

* The host request enters a 2-entry input buffer, then passes the lease check (16 page-range compares and the epoch of the matching region) and slice select, then the spine request register.
* Requests are dispatched in order onto a request bus that runs east along the spine to all eight slices.
  Each slice has 4 request credits, and a request for a slice without a credit holds the dispatch.
* A request outside all active regions is not dispatched.
  The top answers it with ``host_rsp_err``.
  The error waits until its slice owes no earlier response, to avoid overtaking an earlier request to the same sector, and then takes fixed priority at the west end.
  Later requests wait behind it in the check stage, and the west end gives no grant while it waits, so the error is also never overtaken by a later request.
* When a lease ends, a flush command enters the dispatch stream behind all requests already checked and goes to all eight slices.

Lease unit
~~~~~~~~~~

Each of the 16 regions holds a base page, a size in pages, an expiry, a 2-bit epoch and a state.
The 32-bit timer runs freely.
One region a cycle is compared with the next timer value by signed difference, and the unit acts on the registered result. This sets the bound of 16 cycles on the end of a lease that the interface specification gives.
A result is dropped when a grant or renew of its region commits in the cycle of the compare, because the compare then used the old expiry.
A write one cycle earlier is already seen by the compare, and a renew in the cycle in which the result acts comes too late and is ignored with the lease ended.
Expiry or revocation ends the lease, advances the epoch and queues the flush command.
A region becomes free only when all eight slices have reported its walk done, and a slice that is off or held in reset counts as done.
A lease that ends while the slices are held in reset queues no flush command, and a command still queued when they are reset is discarded.
A region therefore has at most one walk in flight, and 2 epoch bits cannot alias.
A grant that would overlap an active or flushing region is refused.

Every register access is decided from held operands.
The register block loads the word address a cycle before it strobes the access (its DECODE cycle, section AHB slave), and in that cycle the lease unit registers the selected region's base, last page, size and expiry (107 flops).
At the strobe, a read of ``REGION_BASE``, ``REGION_SIZE`` or ``REGION_EXPIRY`` returns the held word, a base or size write takes the other field's held word for the new last page, and a grant is judged against the held size and last page.
The region multiplexer, the size subtraction and the expiry compare therefore end at flops.
Before the change, the word address ran through them into the grant check in one cycle, the worst setup path of the top (-48.4 ps at SS, ``u_registers.word[2]`` into ``u_lease.grant_bad``, run rmc_top_route24).

* The held words are those in force at every strobe.
  A region's words change only at a strobe, in the cycle after one (the last page) and at a grant's commit, the next access strobes at least three cycles after the acknowledge of the one before, and the register block holds every access back while a grant is checked.
  At every strobe each held operand must equal the word selected in that cycle, and the testbench checks this.
* A renew judges its expiry by a register loaded in the cycle before the strobe, which compares ``REGION_EXPIRY`` with the timer value of the strobe cycle.
  A renew to an expiry that the timer has reached at its strobe therefore ends the lease at once, as a grant does against the timer of its commit cycle.

Return path
~~~~~~~~~~~

* Each slice output passes a clamp into the slice's return FIFO in the spine beside its column.
  The FIFO holds ``RSP_CREDITS`` = 4 words of 139 bits, which equals the return credit loop.
* Each column merges its two FIFOs round-robin into a column register, and one response stream a column runs west.
  The stage of column 3, which lies beyond the keep-out, holds a second word so that it can be placed halfway to the west end.
* At the west end a round-robin arbiter over the four columns gives registered one-hot grants, so that no ready runs along the spine.
  The granted word enters the host output register, which has a second word behind it for a cycle in which ``host_rsp_ready`` falls.

Memory egress and responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* After the clamps, each slice has an egress FIFO of ``MREQ_CREDITS`` = 6 beats of 163 bits, which holds a writeback and two more beats.
  A writeback leaves only when its four beats are held, and its beats stay together at every later stage.
* Each column merges its two FIFOs.
  The west merge grants columns 0 to 2 before the keep-out, and the east arbiter grants the west merge 3 transactions to 1 against column 3, so each slice gets one eighth of the port under load.
  All grants are registers.
* The top counts, for each slice, the response beats that the slice still expects.
  A fill read adds 4 and a writeback adds 1 when it transfers on ``mem_req``, and each response beat for the slice takes off 1.
* When a slice is reset, a writeback whose beat 0 has left its egress FIFO is sent with all four beats, and the FIFO discards its other entries.
  While the slice path is held in reset, the column merge picks from a FIFO only to continue that writeback, because both FIFOs are reset at the edge after its beat 3 is loaded.
  A request that has already left the FIFO is sent and counted when it transfers.
  Power-up therefore waits until the counts are 0 and no beat is left in the egress path, so that a request queued before a loss can never share an ID with a new one.
* The response bus runs west in two stages, an east stage that serves columns 2 and 3 and a west stage that serves columns 0 and 1.
  Fills of the two west columns therefore arrive one cycle later.
  A response for a slice that is off or held in reset is dropped in either stage after it has counted down.
* ``mem_rsp_ready`` has its own register, which drives nothing else and stands between the ``rst_n`` pin on the west edge and its own pin on the east edge, since ``rst_n`` must reach it in the cycle it arrives (at the east edge that path missed setup by 6.8 ps on the tree of the closing top).
  It takes the port's ``rst_n``, so it has the same function as the core reset register ``core_rst_n``, and both registers are kept (``keep``) so that synthesis does not merge them.
  Merged, the output ran from ``core_rst_n`` in the middle of the spine and missed setup by 68.3 ps at SS (run rmc_top_route24).

The flop FIFOs of both levels write their storage through a clock gate for each entry.
ASAP7 has no flop with an enable, and an enable would cost a multiplexer on each FIFO bit.

AHB slave
~~~~~~~~~

The AHB-Lite slave runs on ``hclk``, and only ``ID`` lives there.
All other registers are in the ``clk`` domain and are reached through a four-phase request and acknowledge handshake.
The slave raises a request only after the request and the acknowledge of the access before it have both fallen, and it lowers the request only when it sees the acknowledge, so an acknowledge always ends the request that it answers.
``hresetn`` is the one exception, and a link between the two sides covers it (below).
The address, write data and read data are held stable from before the request rises until the acknowledge is seen, so the data crossing needs only the bound given under Clocks.
An access takes wait states until the acknowledge returns, and the testbench must accept any number.

In the ``clk`` domain the register block takes the word address, write flag and data when it sees the request, spends one cycle in DECODE, and strobes the access in the next cycle.
The DECODE cycle lets the lease unit take its operands through registers (section Lease unit), and it makes a core-register access take one ``clk`` cycle more than before.
A control write to a region waits after the strobe until the lease unit is no longer busy with a grant, and then acknowledges.

* The register block answers in reset too, because its acknowledge follows the request while ``rst_n`` holds the rest of the core.
  A request not yet answered gets an error acknowledge and no strobe, and an acknowledge already raised keeps its error flag and read data until the request falls.
  A core-register access therefore ends with ERROR if the core is in reset at any time between the block seeing its request and acknowledging it, and otherwise ends OKAY after its strobe.
  A region control write whose grant check is cut by the reset ends with ERROR after its strobe, and the reset clears what the strobe changed.
* On ``hresetn`` the slave lowers its request at once, so an access in flight takes effect whole or not at all, and its response is lost.
  The slave also lowers ``bridge_link`` and raises no request until the register block has echoed the link again.
  The link rises once the echo (``bridge_link_ack``) has read 0 for 31 ``hclk`` cycles, and the block raises the echo only after two idle cycles with the link up and the request and acknowledge low.
  No acknowledge of the dropped request is then still on its way, and the first core-register access after ``hresetn`` waits about 45 ``hclk`` cycles at the nominal clocks.
  The echo ignores ``rst_n``, so the link also comes up while the core is in reset.

The handshake holds with any crossing delay up to the 1.176 ns bound, at any ``clk`` up to 850 MHz and any ``hclk`` up to 400 MHz, as long as the ``clk`` period is at most eight ``hclk`` periods less 0.6 ns (``clk`` at 52 MHz or more with ``hclk`` at 400 MHz).
Each side reads held data at least two of its own cycles after the request or acknowledge arrives, which covers the bound for any period above 0.6 ns.
The ratio comes from the re-link after ``hresetn``: the link stays down for at least 36 ``hclk`` cycles (4 of ``hresetn`` and 32 of the count), and that must cover an echo sent just before the register block saw the link fall, which takes two crossings, three cycles of each clock through the synchronizers and the echo register, and one more of each for metastability.

Power sequencer
~~~~~~~~~~~~~~~

The sequencer is in the ``clk`` domain on VDD_AON.
It drives ``pwr_sw_en``, the clamp enable and the slice reset, and runs the sequences under Power.

Read-hit latency and throughput
-------------------------------

.. list-table::
   :header-rows: 1

   * - cycle
     - register loaded
   * - 1
     - host input buffer
   * - 2
     - lease check and slice select
   * - 3
     - spine request register
   * - 4
     - slice S0, the boundary register
   * - 5
     - slice S1 (tag compare, data SRAM read issued)
   * - 6
     - slice S2 (data out, sector select)
   * - 7
     - slice S3, the response register
   * - 8
     - return FIFO after the clamp
   * - 9
     - column register
   * - 10
     - registered grant of the west arbiter
   * - 11
     - host output register

Latency is counted from the ``clk`` edge at which a request transfers to the edge at which its response transfers, with ``host_rsp_ready`` held at 1.
A read hit that finds no earlier request waiting in its slice takes 11 cycles, alone or in a stream of read hits, which is the limit, and no register stage can be added to the path without a matching cut elsewhere.
The plan's 9 cycles became 11 when the column register and the registered west grant were added, so that no ready and no wide select crosses the spine in one cycle.

The hit stream figure is the number of responses divided by the number of cycles over a stream of read hits with ``host_req_valid`` and ``host_rsp_ready`` held at 1, as a percentage.
It must reach 95.
The ``workload`` run measures it over all slices and for one slice (section Verification).
A write hit that sets a new dirty bit costs one lookup slot for its tag write and a partial write hit one more. Write streams are not held to this figure.

Credit loops
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - loop
     - length
     - credits
   * - request (top dispatch to the slice input FIFO and back)
     - 3 cycles
     - ``REQ_CREDITS`` = 4
   * - return (slice response to the return FIFO and back)
     - 4 cycles
     - ``RSP_CREDITS`` = 4

A loop sustains one transfer a cycle when it has at least as many credits as cycles.
A register stage added between a slice and its return FIFO would lengthen the return loop and need one more return credit.
The egress FIFO is sized for a writeback rather than for its loop, since ``MREQ_CREDITS`` = 6 holds a whole writeback and two more beats.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``clk`` clocks the slices and nearly all of the top.
``hclk`` clocks only the AHB slave and its side of the handshake.
There are no divided or generated clocks.

The slices are registered on both sides of their boundary, so each crossing is one register-to-register path of 1,176 ps.
The top's share is its clock-to-output, up to about 400 um of buffered spine wire and, on slice outputs, the clamp and the setup of the FIFO.
We give the top 706 ps (60% of the period) for the detours around the keep-out, and the slice keeps 470 ps, or 435 ps after the 35 ps uncertainty.
The slice's constraints (706 ps at each port in ``func`` and ``capture``, 6.0 ns in ``shift``) and the stand-in slice abstract of the top both use these figures.
Flat timing of both final netlists on sign-off's parasitics read +55.6 ps of setup and +47.0 ps of hold across the boundary at SS, and -14.2 ps of hold at FF (run flat_route23, top_route_23 with the slice of slice_swap_11).
Every port budget, at both levels, counts from the mean arrival of its clock at the registers that the ports reach.

Timing exceptions, each with its reason:

* Paths between ``clk`` and ``hclk``, and from ``pwr_sw_good`` to its synchronizer, are bounded by ``set_max_delay -ignore_clock_latency`` of 1.176 ns with the hold check removed.
  The handshake holds its data stable for at least two cycles of the receiving clock, and a bound of one ``clk`` period keeps the skew between bits well inside that.
* Outside the shift mode, setup is not checked from ``scan_in`` or to ``scan_out``.
  ``scan_in`` reaches only the scan inputs of flops, which ``scan_en`` at 0 leaves unselected by case analysis in ``func`` and ``capture``, and ``scan_out`` is strobed only in shift.
  Hold checks on these ports stay in every mode.

No clock groups or full false paths are declared, and the design has no multicycle path.

Clock trees
~~~~~~~~~~~

The slice's tree is built by the flow from its ``clk`` pin.

* The slice's 64 clock gates (``rmc_clock_gate``, ICG cells) sit in the tree, and every leaf wider than 30 um is split after the tree is built (``CLOCK_LEAF_SPAN``).
* The eight SRAM clock pins are taken off the clock while the tree is built and then joined to the nearest ungated leaf, through a buffer of their own where that leaf's buffer is over 20 um away.
* Own clock report with extracted parasitics (``runs/slice_clocks_route9.txt``, slice_route_9 after slice_swap_10, whose tree slice_route_10 and slice_tag_12 repeat): insertion from 161.2 to 364.5 ps at SS (mean 313.6 ps) and 85.0 ps of skew among flops, 102.2 to 232.6 ps at FF with 62.2 ps of skew.
* Sign-off (run rmc_slice_tag12): the port registers arrive at a mean of 293.9 ps at SS, 220.5 ps at TT and 178.9 ps at FF with 25.1, 17.9 and 14.7 ps of skew against 58.8 ps, and the clock slew is 54.8 ps at TT against 60 ps.

The top's ``clk`` enters at the west edge in the spine, and ``hclk`` at the north edge over the west strip, from where its tree runs down the strip to the AHB slave.
The flow builds the ``clk`` tree in these steps (``flow/rmc_top/config.mk``, section Clock tree and repair):

#. A clock gate whose registers spread over more than 60 um is copied, one copy for each stretch (``clock_gate_split.tcl``; 53 copies in top_cts_24).
#. The slices are taken off the clock, and the tool builds the tree of the top's registers and gates.
#. The slices get an H of BUFx12 buffers of their own, fed from the earliest tree net within 100 um of their centre (``slice_clock.tcl``).
#. The clock-balance stage moves each gate's and each slice's clock pin onto the ungated tree net that puts the registers behind it nearest the ungated registers' median (``clock_balance.tcl``).
#. Leaves wider than 30 um are split (138 leaves with 240 buffers in top_cts_24), and the ``clk`` chains are stitched again branch by branch (``scan_order.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - ``clk`` at the port registers, mean, SS / TT / FF
     - 568.7 / 440.7 / 368.6 ps
     - rmc_top_route24
   * - skew of the ``clk`` port registers, SS / TT / FF (875 registers, at most 58.8 ps)
     - 35.1 / 25.7 / 26.0 ps
     - rmc_top_route24
   * - ``hclk`` at the port registers, mean, SS / TT / FF, and skew (86 registers, at most 125 ps)
     - 127.9 / 99.9 / 84.3 ps, 1.4 ps
     - rmc_top_route24
   * - clock slew at TT (at most 60 ps)
     - 166.8 ps at 21 of 18,819 clock pins (open)
     - rmc_top_route24
   * - slices' registers against the top's ungated median, SS, placement parasitics
     - 641.5 against 612.4 ps
     - top_cts_24
   * - insertion and skew among flops, SS, placement parasitics (own clock report)
     - 347.4 to 634.8 ps, 91.9 ps
     - top_cts_14 (``runs/top_clocks_cts14.txt``)

The own clock report has not been run on a routed top.
The clock-slew miss is one branch behind a copy of the ingress check gate, which crosses the sensor keep-out to registers about 80 um away and which the leaf split skipped because the tool had hung a load buffer on it.

Resets
~~~~~~

``rst_n`` and ``hresetn`` arrive synchronized to their clocks and are used synchronously by each flop that has a reset, because no ASAP7 scan flop has an asynchronous reset.
What each reset does alone is specified in the interface specification.

* ``rst_n`` is registered once in the top, and all units but the sequencer take that copy, so the core logic enters and leaves reset one cycle after the port.
  The sequencer, ``host_req_ready`` and ``mem_rsp_ready`` take the port's ``rst_n`` and hold their reset values from the first reset edge.
  The register of ``core_rst_n`` is kept apart from the ready registers (section Memory egress and responses).
* The register handshake answers through ``rst_n`` and links again after ``hresetn`` (section AHB slave), so neither reset leaves an acknowledge that can end a later access.
* The slice reset comes from a sequencer flop in the top, and the slice registers it at its pin (section Input and lookup pipeline).

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - ``clk`` 1.176 ns, ``hclk`` 2.5 ns
     - 0
     - 0
   * - ``shift``
     - both 10 ns
     - 1
     - 1
   * - ``capture``
     - ``clk`` 1.176 ns, ``hclk`` 2.5 ns
     - 0
     - 1

``test_mode`` is 1 in shift as well, because the slices' scan outputs pass the clamps, which ``test_mode`` forces open.
``test_mode`` also holds ``pwr_sw_en`` at 1 after the sequencer's flop, which shifts scan data like every other flop, so the slices keep VDD_SW through a scan test.
Every ``scan_out`` bit of the top is 0 while ``test_mode`` is 0: the slices' chains pass an AND with ``test_mode`` after their clamps, and the top's own chain tails an AND cell placed when the chains are stitched, so that chain tails without a reset show no unknown at the ports after reset.

Power
-----

Domains and clamps
~~~~~~~~~~~~~~~~~~

PD_AON holds the top on VDD_AON, and PD_SW holds the eight slices on VDD_SW.
Both rails are at 0.7 V and need no level shifters.
The UPF gives PD_SW an isolation strategy on its outputs that names the RTL clamps.

The clamps are plain AND gates (``rmc_clamp``, kept with ``dont_touch``) in the top, one on each of the 316 output bits of a slice, scan outputs included, 2,528 in all.
A clamped slice therefore shows 0, which means no valid, no credit and no walk done.
The clamp is open when the sequencer's clamp flop is 1 or ``test_mode`` is 1.

Power-up
~~~~~~~~

Power-up runs after ``rst_n`` and on a power-on command.

#. ``pwr_sw_en`` rises. It resets to 1, and ``rst_n`` alone does not cycle the rail.
#. The sequencer waits for the synchronized ``pwr_sw_good`` to read 1, for each slice's expected response count to reach 0, and until no beat of any slice is left in the egress path.
#. The slices are held in reset for 4 cycles. A slice's outputs hold their reset values from the third of them at the latest.
#. The clamps open.
#. The slice reset is released together with the top's credits and FIFOs for the slices.
#. The sequencer waits for ``init_done`` from all slices, then opens the host port.

Power-down
~~~~~~~~~~

#. On a power-off command the host port closes and each accepted request is answered.
#. A flush command with region 16 goes to all slices, and the sequencer waits until each slice is idle and each writeback is acknowledged.
#. The clamps close and the slices are held in reset.
#. ``pwr_sw_en`` falls one cycle later, and the sequencer waits for the synchronized ``pwr_sw_good`` to read 0 before it acts on another command.

From the power-down flush on, the flush command of a lease that ends is held back.
Its region is freed when the slices are reset, since a slice in reset counts as done.
A command that arrives during a sequence is held until the sequence ends, and a command for the present state is ignored.

Power loss
~~~~~~~~~~

When ``pwr_sw_good`` falls from the end of the power-up's wait for the rail until ``pwr_sw_en`` falls in a power-down, with or without a power-off command, the clamps close within 4 cycles (4.7 ns) and the slices are held in reset.
That is well inside the warning that the regulator must give (integration notes, section Integration requirements).
The requests lost are those taken and not yet in the host output stage.
They are counted in ``LOST_COUNT`` about 3 cycles after the loss, and responses already in the return FIFOs and column stages are dropped and counted with them.
Walks in flight count as done.
The top keeps taking memory responses and discarding those of the slices, and the next power-up waits until the counts are 0. An old response thus cannot fill a new entry that reuses its ID.

IR-drop budget
~~~~~~~~~~~~~~

The drops of the two levels add, and the 3% limit at 1.25 times peak power is split between them.
The slice gets 0.5%, because its grid only spreads current from its M6 pins over 134 um.
The top gets 2.5%, because it carries each slice's current from the bumps through M9, M8 and M7.
Static drop scales with current. The shares are divided by 1.25 for the workload's power, and those are the locked limits.

.. list-table::
   :header-rows: 1

   * - level
     - at 1.25 times peak
     - at the workload's power
     - at 0.7 V
   * - slice
     - 0.5%
     - 0.4%
     - 2.8 mV
   * - top
     - 2.5%
     - 2.0%
     - 14.0 mV
   * - sum
     - 3.0%
     - 2.4%
     - 16.8 mV

The workload's power window must be the peak case, with all slices streaming hits and fills during a region flush.
The ``workload`` run marks that window with its ``peak_start_ns`` and ``peak_end_ns`` figures.
The SRAMs alone then draw 20 mW a slice at the estimated SRAM power, 160 mW in all.
Logic power and the drop of both rails are measured at the IR stage after routing.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice outline is sized for 52% utilization, counting cells, taps and SRAMs over the core.
The core is 134.028 x 197.1 um (2,482 sites by 730 rows, 26,417 um\ :sup:`2`), and the die is 136.188 x 199.26 um with a 1.08 um margin.

.. list-table::
   :header-rows: 1

   * - item
     - um\ :sup:`2`
     - source
   * - placed cells, after scan swap and placement repair
     - 7,059
     - ``slice_place_3``
   * - taps and end caps
     - 84
     - about 2,900 cells at a 25 um tap pitch
   * - four data SRAMs (16.72 x 84 um)
     - 5,618
     - SRAM LEF
   * - four tag SRAMs (14.63 x 6 um)
     - 351
     - SRAM LEF
   * - total at placement
     - 13,112
     - 49.6% of the core
   * - clock tree and hold buffers (estimate)
     - 623
     - budget of the outline derivation
   * - total after routing (estimate)
     - 13,735
     - 52.0% of the core

The area was first derived from the depth-8 synthesis as a 140.562 x 187.92 um core.
We kept that area and made the core taller and narrower, so that four slices and the spine give a top near 1.2:1.
The height holds the two stacked data SRAMs (168 um) and a 29.1 um strip at the pin edge.
Utilization was 49.6% at detailed placement, and the routed slice reads 52.4% in sign-off, with 7,786 um\ :sup:`2` of cells (run rmc_slice_tag12).

Slice placement
~~~~~~~~~~~~~~~

* All 649 signal pins are on the south edge, which faces the spine, in its west half (x from 2.02 to 67.05 um in the LEF of slice_tag_12).
  M4 and M6 run east-west in ASAP7, so the pins use the vertical layers M3 (401 pins) and M5 (248).
* The supply pins are the slice's M6 straps, 37 of ``VDD`` and 37 of ``VSS``.
  The slice leaves M7 to M9 to the top, whose M7 straps pick up these pins.
* The four data SRAMs stand in two stacked pairs on the slice's east and west edges, against the edge away from the spine.
  Their pins, on M4 along one long side, face the logic in the middle, and the west pair is mirrored (MY) for that.
* The strip along the pin edge holds the boundary registers and the input FIFO.
* The four tag SRAMs stack near the middle of the spine-side half, next to S0 and S1.

Top die
~~~~~~~

The die is 586.0 x 488.4 um (1.20:1) with the core inset by 1.08 um.
The north row of slices is placed R0 and the south row MX. Each slice then faces the spine, and its pins stay in the west half of its spine edge.
The slice instances are ``g_slice[0].u_slice`` to ``g_slice[7].u_slice``, and column c holds slice c in the north row and slice c+4 in the south row.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - die width
     - 586.0 um
     - 4 slices of 136.188 um, 3 gaps of 6 um, 11.6 um channels at the west and east edges, before the slices snap to the grid below
   * - die height
     - 488.4 um
     - 2 slices of 199.26 um, a 79.92 um spine (296 rows), about 5 um at the north and south edges
   * - aspect
     - 1.200
     -
   * - spine
     - y from 204.12 to 284.04 um
     - 40 um keep-out and 40 um of wiring beside it (below)
   * - south row (MX) and north row (R0)
     - slices at y = 4.86 um and y = 284.04 um
     - against the spine
   * - column x ranges
     - 11.664 to 147.852, 153.792 to 289.980, 295.920 to 432.108, 438.048 to 574.236 um
     - each slice's x rounded to the 0.432 um grid that the sites and the slice pins' M5 tracks share
   * - keep-out
     - x from 370.67 to 410.67 um, y from 224.08 to 264.08 um
     - centred on the spine at x = die width less a third
   * - channels
     - 5.94 um between slices, 11.664 um at the west edge and 11.764 um at the east edge
     - at most 12 um
   * - spine rows
     - y from 206.28 to 281.88 um, cut at x = 368.658 and 412.668 um around the keep-out
     - the spine less a 2 um halo along each slice row and beside the keep-out
   * - strips
     - rows from x = 1.08 to 9.612 um and from 576.288 to 584.874 um, north and south of the spine
     - the edge channels less a 2 um halo, for the north and south port nets and their buffers

The pins of column 2 end at 363.0 um, 7.7 um west of the keep-out.
The keep-out is a hard placement blockage and a routing blockage on M1 to M7, and the spine's supply stripes on M5 to M7 stop at its edges.
The power grid passes over it on M8 and M9, and the VDD_AON bump at x = 368 um overlaps its west edge.
The DEF of top_route_24 has no cell and no wire on M1 to M7 inside it.
The spine has rows, less a 2 um halo along each slice row.
North and south of the spine, rows stand only in the west and east strips between the die edge and the slices, less the same halo, for the die's full height.
The north and south port nets run along the strips with their buffers (section Layers, pins and grid).
The routed top (top_route_24) stands on this floorplan as placed in top_place_24: the spine's rows are 26.2% used and each strip 2.5 to 6.8%, and the top's cells gather in one group for each slice column.

Spine cross-section
~~~~~~~~~~~~~~~~~~~

Beside the keep-out the spine carries one stream a bus in the two bands of 19.96 um above and below it.
The long east-west wires use M4 (0.048 um pitch) and M6 (0.064 um pitch), which give 831 and 623 tracks in those 39.92 um, 1,454 in all.
M2 is left to local wiring.

.. list-table::
   :header-rows: 1

   * - stream
     - wires
   * - request bus to the east column (185 payload, a valid and a credit for each of its two slices)
     - 189
   * - merged memory-request stream of the three western columns (166, a valid and a grant)
     - 168
   * - east column's response stream (139, a valid and a grant)
     - 141
   * - memory-response bus to the western columns (137 and a valid for each of six slices)
     - 143
   * - resets, clamp enables and walk, init and idle status of the east column
     - 20
   * - total
     - 661

The 661 wires use 45% of the tracks.
Without the merges, the six memory-request streams and two response streams would need about 1,640 wires and would not fit.
The global route of the top on this floorplan has no overflow on any layer, with M4 at 27.29% and M6 at 21.74% of their resources (run top_grt_24), and the detailed route ends clean (run top_route_24).

Layers, pins and grid
~~~~~~~~~~~~~~~~~~~~~

* Slices route on M1 to M6 and have their supply pins on M6.
  The top routes signals on M1 to M7.
* Host pins (329, with ``clk`` and ``rst_n``) are on the west edge and memory pins (313) on the east edge, within the spine's rows (y from 206.28 to 281.88 um) on M4 and M6.
* AHB and power-state pins (90) are on the north edge above the west strip (x from 0 to 13.61 um), and scan pins (76) on the south edge under the two strips (x from 0 to 13.61 um and from 572.29 to 586.0 um).
  In top_route_24 the north pins are 63 on M7 and 27 on M5, and the south pins are all on M7.
  ``scan_en`` and ``test_mode`` stand under the west strip, and each ``scan_in`` and ``scan_out`` under the strip on the side of its chain's head or tail, found after the chains are cut and checked again after global placement.
  The strips' M7 supply straps take 4.46 um of the 13.61 um north range, and the pin placer keeps off them. At two tracks a pin the 90 north pins need 11.52 um of edge on M7 alone or 8.64 um on M5 alone, so both layers are used, and the range reaches 2 um past the slice edge. Those wires turn into the strip in the 5 um band above the slice row.
* A register that a port ties to directly, or through one buffer or inverter, stands in the row nearest its pin, and for a north or south pin in the spine where the strip meets it (431 registers; ``pwr_sw_en`` had +38.4 ps of setup at placement from mid-spine and has +163.1 ps there, run top_place_strips_2).
* Each north and south port net runs down its strip with a buffer at the pin, repeaters along the strip and one more buffer where the strip meets the spine, so no port net crosses a slice.
  Across a slice with no row for a buffer, 210 um of M7 behind a BUFx4 read up to 1.51 ns of slew against 0.32 ns (run rmc_top_route22p).
* M8 and M9 carry both rails, with VDD_AON in the spine band, VDD_SW over the slice rows and VSS over all.
  M7 straps join them to the slices' M6 supply pins.
  Under each row and column of bumps, and halfway between them, lie a VSS band and a supply band, each 7 um wide and 1 um from the bumps' centre line, drawn as three straps of 1.67 um with 1 um gaps: the kit allows M8 and M9 at most 2 um wide and wants 1 um between long edges.
  Single 5 um straps broke the width rule at all of them (run rmc_top_route23).
* The strips take VDD_AON through M7 straps, a pair every 2.7 um from the spine's M6 straps, through the M8 supply bands, which carry VDD_AON over the strips, and through a 5 um M9 band of two 2 um straps down each strip.
* In the strips the via stacks from the rails to the M7 straps take the same cut pitch as the M6 to M7 vias (0.34 by 0.08 um): with the grid builder's default their V6 cuts stood 34 nm apart against the deck's 45 nm (14,224 markers of V6.S.1-2-3, run rmc_top_route24).
  No routed top has this grid yet.
* In the slice, the vias from the tag grid's M5 straps onto the tag SRAMs' 96 nm M4 supply pins have M4 pads of 72 nm, three M4 widths: pads of the pin's full height, an even multiple, broke rule M4.W.3 (run rmc_top_route23).

Bump map
~~~~~~~~

The bumps lie on a 50 um grid with one row on the spine's centre line (y = 244.08 um) and the columns centred on the die, with 16 um pads.
The 586.0 x 488.4 um die then takes 12 columns (x = 18 to 568 um) and 9 rows (y = 44.08 to 444.08 um), 108 bumps.
VSS and supply alternate in both directions, so 54 bumps are VSS.
Supply sites in the spine row carry VDD_AON (6 bumps, the spine's share) and the others VDD_SW (48).
``flow/rmc_top/bumps.py`` writes the map from these rules as ``flow/rmc_top/bumps.csv``, and the grid script and sign-off's IR analysis read that file.

Each bump is a pin of its net on every M9 strap of the band under its pad (320 pin shapes: 162 VSS, 18 VDD_AON, 140 VDD_SW), so sign-off's analysis feeds each bump as points along its straps.
With these pins the static drop at the workload's power is 1.67% on VDD_AON, 1.69% on VDD_SW and 1.75% on VSS against the top's 2% (run rmc_top_route24).
The map with its coordinates is in the integration notes (section Bump map).

Freeze
~~~~~~

The RTL was frozen at commit e4a8bfe, whose last change puts every ``scan_out`` bit behind ``test_mode`` for the four-state reset check (section Modes).
It has changed twice since then: for the two worst setup misses of the routed top (run rmc_top_route24), the register block's DECODE cycle with the lease unit's held operands (sections Lease unit and AHB slave) and the own register of ``mem_rsp_ready`` (section Memory egress and responses); and for four faults that simulation found (design review, rows R6), the register handshake across both resets (section AHB slave), the counter clears, and ``pwr_sw_en`` held at 1 by ``test_mode`` (section Modes).
The outlines and the bump map are frozen with it:

* Slice: die 136.188 x 199.26 um, core 134.028 x 197.1 um from (1.08, 1.08) um. Routed, its cells and SRAMs fill 52% of the core (13,840 um\ :sup:`2`, run slice_route_5), the utilization the outline was drawn for.
* Top: die 586.0 x 488.4 um (1.20:1), core from (1.08, 1.08) to (584.92, 487.32) um, channels of 5.94 um between slices and 11.664 and 11.764 um at the west and east edges.
* Bump map: ``flow/rmc_top/bumps.csv``.

After the freeze, a change to any of them needs a reason from a report, a review finding or a failing test, recorded in the run records.

Size
----

The plan's estimates were 24,000 cells for a slice and 16,000 for the top, 40,000 unique and about 208,000 placed.
The locked limits hold twice those figures (48,000 and 32,000), and sign-off's size check allows 1.5 times the locked figure in the synthesized netlist, buffers and ties aside (72,000 and 48,000).
Both levels came out at about twice the plan, and the corrected estimates are those of the built design:

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - built
     - run
   * - slice, synthesized cells (size check's count)
     - 24,000
     - 50,275 (45,789)
     - rmc_slice_tag12, the same count since slice_place_3
   * - top, synthesized cells (size check's count)
     - 16,000
     - 50,209 (46,615)
     - rmc_top_route24
   * - unique synthesized cells
     - 40,000
     - 100,484
     -
   * - all slices and the top, synthesized
     - 208,000
     - 452,409
     -
   * - placed cells in the routed slice and top
     -
     - 55,399 and 62,026, 505,218 in all
     - rmc_slice_tag12, rmc_top_route24
   * - flops, slice and top
     - about 10,000 a slice
     - 8,022 and 18,819
     - rmc_slice_tag12, rmc_top_route24
   * - cell area, routed slice and top (um\ :sup:`2`)
     - about 6,200 a slice
     - 7,786 and 11,890
     - rmc_slice_tag12, rmc_top_route24

The causes, in both levels:

* The storage that the protocol needs is wide.
  A slice's table carries a 512-bit line buffer in each of its 8 entries (4,096 flops), and its slot and pipeline registers are 128 bits wide.
  The top's return and egress FIFOs are as deep as their credit loops and a whole writeback (8 x 4 words of 139 bits and 8 x 6 beats of 163 bits), and the lease unit holds 16 regions.
* ASAP7 has no flop with an enable, so held storage costs a multiplexer on each bit or a clock gate for each word, and ``DFFHQN`` is the only flop with a scan twin, so every flop output that synthesis cannot fold into the next gate costs an inverter, which the size check counts.
* The top adds 2,528 clamp AND gates, one on each of the 316 output bits of each slice.

The top stands 1,385 cells under its ceiling (run rmc_top_route24).
The held operands of the lease unit add 107 flops and the DECODE cycle one more, so a further RTL change has little room.

Slice size
~~~~~~~~~~

The table depth was set from the first synthesis of the slice (run record *Slice outline from the first synthesis*).
At 16 entries the netlist would have passed the slice's size ceiling of 72,000 cells, and at 8 it came nearest the plan's 24,000-cell estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - depth 16, first synthesis
     - depth 8, first synthesis
     - depth 8, ``slice_place_3`` synthesis
   * - cells
     - 87,910
     - 48,523
     - 50,275
   * - cells less buffers, inverters and ties
     - 76,792
     - 39,638
     - 43,668
   * - flops
     - 13,271
     - 8,021
     - 8,022
   * - clock gates
     - 128
     - 64
     - 64
   * - cell area (um\ :sup:`2`)
     - 11,002
     - 6,274
     - 6,527

The plan's 24,000 cells does not hold, and the slice is about twice that.
Each table entry carries a 512-bit line buffer with its write merge and read multiplexer (4,096 flops for 8 entries), and the slot and pipeline registers are 128 bits wide.
The placed slice of ``slice_place_3`` has 48,996 cells, 7,059 um\ :sup:`2` and an SLVT share of 7.7%, with WNS 0 (worst slack +15 ps) at SS in ``func`` on ideal clocks.

Top size
~~~~~~~~

The plan's 16,000 cells does not hold either.
The flops alone are 18,762 in ``top_synth_4``, mostly in the return FIFOs (8 slices x 4 entries x 139 bits), the egress FIFOs (8 x 6 beats x 163 bits) and the lease unit.
The clamps add 2,528 AND gates.
The first count of the top RTL, with return FIFOs of 6 entries and egress FIFOs of 8 beats, was about 51,000 cells in a quick flat synthesis, over the ceiling.
The credit depths were then cut to 4 and 6, and the top is synthesized flat.
In the hierarchical syntheses of ``top_synth_3``, which already had the cut depths, the egress FIFOs held 8 x 993 flops, the return FIFOs 8 x 563 and the lease unit 2,155.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_synth_8``
     - ``top_place_8``
   * - cells
     - 49,772
     - 52,905
   * - logic cells (size check, ceiling 48,000)
     - 46,172
     -
   * - flops
     - 18,819
     - 18,819
   * - cell area (um\ :sup:`2`)
     - 8,740
     - 10,588
   * - SLVT share
     - 8.7%
     - 5.2%
   * - WNS and TNS, SS, ``func``, views of the placed slice (ps)
     -
     - +16 and 0

Run ``top_place_5`` (stand-in slice views, 562 x 470 um) reached -55 ps, and the runs after it moved the lease unit's grant commit and last-page sum a cycle later and registered the egress idle flag (run record *Top placement on the placed slice's views*).
The synthesis of top_route_24 (that of top_place_23, on the slice's final LEF) has 50,209 cells, 46,615 of them counted by the size check, and 18,819 flops (run rmc_top_route24).

Test
----

Scan chains stay within one rail and one clock.
Scan flops are swapped and stitched by our odb script, because ``scan_replace`` fails on ASAP7.
Clock gates are ICG cells behind ``rmc_clock_gate``, with ``scan_en`` on the test enable.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock and rail
     - flops a chain
   * - 4 in each slice, 32 in all
     - ``scan_in[4s+c]`` and ``scan_out[4s+c]`` for slice s, chain c
     - ``clk``, VDD_SW
     - 2,006 (chains 0 and 2) and 2,005 (chains 1 and 3)
   * - 4 in the top
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - ``clk``, VDD_AON
     - 4,680 (32 and 34) and 4,679 (33 and 35)
   * - 1 in the top
     - ``scan_in[36]``, ``scan_out[36]``
     - ``hclk``, VDD_AON
     - 101

The lengths are those that the scan shift simulation measured through all 37 chains of top_route_23's final netlist with the slice of slice_swap_11 (``runs/gates/final23_scan.txt``).
The slices' chains reach the top ports through the clamps, and N is 37.
The longest chain sets the shift length, 4,680 cycles or 46.8 us a pattern at 10 ns.

Protocol models
---------------

The message model and the pipeline model check ownership, data, order and deadlock at the smallest size at which requests collide.
Their results, what each leaves out, and the decisions taken while writing them are in *Protocol models of the cache controller*, and each counterexample is a testbench case (``+test=model_cases``).

Verification
------------

The self-checking top-level testbench checks each response against a reference model and has twelve runs, named by their ``+test`` argument.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run --only lock,design,bench`` (``workload``, ``random`` with seeds 1 and 2, ``conflicts``, ``lease``, ``backpressure``, ``resets``, ``power``, ``power_loss``, ``mem_errors``, ``model_cases``, ``ahb``)
     - all pass, 14 s of simulation
   * - coverage
     - pass, 90% of lines and branches
   * - mutants
     - pass the bars, with six survivors answered by better tests
   * - ``make model``
     - the three checked configurations pass, and the six reduced ones fail with their expected counterexamples

Figures of the ``workload`` run (in run rmc_top_r6, on the RTL of 9b62d0b):

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bar
   * - ``read_hit_latency_max_cycles``
     - 11
     - at most 11
   * - ``hit_stream_pct``
     - 100
     - at least 95
   * - ``hit_stream_one_slice_pct``
     - 100
     -
   * - ``peak_table_occupancy``
     - 8
     - ``TABLE_DEPTH``
   * - ``mem_beats_per_100_cycles``
     - 98
     -

Both levels have since been routed and run through sign-off in full (runs rmc_slice_tag12 and rmc_top_route24), and the scan shift, four-state reset and power-down simulations pass on top_route_23's final netlist (``runs/gates/final23_*.txt``).

Not yet run:

* Flat timing on the closing top.
* A top signed off with the DECODE cycle, the held operands and the own ``mem_rsp_ready`` register: the closing top has them and was routed and run through sign-off in full (runs top_route_close and rmc_top_close, SIGNOFF FAIL); the gate-level simulations pass on its netlist.
* A top signed off with the repairs of rows R6: it is routed with 0 violations (run top_route_r6) and fails sign-off (run rmc_top_r6); the gate-level simulations pass on its routed netlist.
* ``make signoff`` from a clean checkout to the end.
