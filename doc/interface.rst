Interface of the remote-memory cache controller
================================================

The controller (``rmc_top``) caches 64-byte lines of pooled memory for host DMA.
The host moves data in 16-byte sectors, and every host request gets exactly one response.
Misses and writebacks go to the NIC's transport engine on a 128-bit memory port.
Software grants, renews and revokes the lease regions over a 32-bit AHB-Lite port on ``hclk``.
This document gives what is seen at the ports and registers of ``rmc_top`` and of the slice partition ``rmc_slice``.

Conventions
-----------

* A valid/ready port moves one transfer in each ``clk`` cycle in which valid and ready are both 1 at the rising edge.
* Once a sender raises valid, it holds valid and every payload signal unchanged until the transfer.
  The controller keeps this rule on ``host_rsp_*`` and ``mem_req_*``, and the bench must keep it on ``host_req_*`` and ``mem_rsp_*``.
* ``clk`` and ``hclk`` are asynchronous.
  ``rst_n`` is synchronous to ``clk`` and ``hresetn`` to ``hclk``; both are active low and arrive already synchronized.
* Every output is driven from a register, except ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata``, which follow the AHB-Lite timing, and ``pwr_sw_en``, which has an OR with ``test_mode`` after its register.

Address map
-----------

The byte address is 36 bits.
``host_req_addr`` carries the sector address ``addr[35:4]``, and ``mem_req_addr`` the line address ``L = addr[35:6]``.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - use
   * - sector
     - ``addr[5:4]``
     - selects the 16-byte sector of a line
   * - slice
     - ``L[2:0] ^ L[11:9]``
     - the slice that holds the line
   * - set
     - ``L[8:3]``
     - the set inside the slice
   * - tag
     - ``L[29:9]``
     - 21 bits, stored in the tag SRAM
   * - page
     - ``addr[35:12]`` = {tag, set[5:3]}
     - 4 KiB lease granularity

Host request port (west)
------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``host_req_valid``
     - in
     - 1
     - a request is offered
   * - ``host_req_ready``
     - out
     - 1
     - the controller takes the request in this cycle
   * - ``host_req_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``host_req_addr``
     - in
     - [35:4]
     - sector address
   * - ``host_req_be``
     - in
     - 16
     - byte enables of a write; ignored on a read
   * - ``host_req_wdata``
     - in
     - 128
     - write data; ignored on a read
   * - ``host_req_id``
     - in
     - 8
     - returned unchanged with the response; the controller never compares IDs

``host_req_ready`` is 0 while ``rst_n`` is asserted, while the host port is closed (see power states), and while the ingress register is full.
A write with ``host_req_be`` of 0 is legal, changes no data and is answered like any write.

Host response port (west)
-------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``host_rsp_valid``
     - out
     - 1
     - a response is offered
   * - ``host_rsp_ready``
     - in
     - 1
     - the host takes the response
   * - ``host_rsp_id``
     - out
     - 8
     - the request's ID
   * - ``host_rsp_rdata``
     - out
     - 128
     - read data; 0 for a write or an error
   * - ``host_rsp_write``
     - out
     - 1
     - the request was a write
   * - ``host_rsp_err``
     - out
     - 1
     - the request failed and changed nothing, see below

A response has ``host_rsp_err`` = 1 when the sector lies outside every active lease region, or when the fill that the request waited for ended with ``mem_rsp_err``.
An error response carries ``host_rsp_rdata`` = 0, and a write that ends in an error has not changed the cache or pooled memory.

Memory request port (east)
--------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``mem_req_valid``
     - out
     - 1
     - a beat is offered
   * - ``mem_req_ready``
     - in
     - 1
     - the transport takes the beat
   * - ``mem_req_write``
     - out
     - 1
     - 1 for a writeback beat, 0 for a fill read
   * - ``mem_req_addr``
     - out
     - [35:6]
     - line address
   * - ``mem_req_id``
     - out
     - 8
     - {slice[2:0], table entry[4:0]}
   * - ``mem_req_beat``
     - out
     - 2
     - beat number of a writeback; 0 on a read
   * - ``mem_req_wdata``
     - out
     - 128
     - sector ``mem_req_beat`` of a writeback; 0 on a read

A fill read is one transfer.
A writeback is four transfers with beats 0 to 3 in order, with the same ID and address, and no other transfer between them.
An ID is not reused until its transaction has been answered, so at most one transaction for each ID is outstanding.
A line is written back only when a write with at least one byte enabled has reached it since it was filled or last written back, so a clean victim causes no memory traffic.

Memory response port (east)
---------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``mem_rsp_valid``
     - in
     - 1
     - a response beat is offered
   * - ``mem_rsp_ready``
     - out
     - 1
     - the controller takes it
   * - ``mem_rsp_id``
     - in
     - 8
     - ID of the request
   * - ``mem_rsp_beat``
     - in
     - 2
     - which sector of a fill
   * - ``mem_rsp_write_ack``
     - in
     - 1
     - 1 for the single acknowledgement of a writeback
   * - ``mem_rsp_err``
     - in
     - 1
     - the pool could not serve the transaction
   * - ``mem_rsp_rdata``
     - in
     - 128
     - fill data

A fill is answered by four beats, each beat number once, in any order and interleaved with other transactions.
A writeback is answered by one beat with ``mem_rsp_write_ack`` = 1.
A fill fails when any of its beats has ``mem_rsp_err`` = 1.

``mem_rsp_ready`` falls at the first ``clk`` edge that samples ``rst_n`` low and rises at the first edge that samples it high again, so no response transfers at that edge.
At every other time it is 1.
The top takes every response, also while VDD_SW is off or the slices are held in reset.
A response for a slice that is off or in reset is discarded and only counts down that slice's outstanding transactions.

The transport engine must answer every request that it has taken, also after VDD_SW is lost, with ``mem_rsp_err`` = 1 where the pool cannot serve it.
``rst_n`` resets the transport engine's state for this port too, so responses of requests taken before a reset never arrive after it.
Both are integration requirements.

AHB-Lite port (north)
---------------------

The port is an AHB-Lite slave on ``hclk`` with the usual signals (``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``).
Only 32-bit accesses (``ahb_hsize`` = 2) to word addresses are supported.
Any other size, an unmapped address, or an access to a ``clk``-domain register while ``rst_n`` is asserted ends with a two-cycle ERROR response and has no effect.
SEQ transfers are treated like NONSEQ, and a write to a read-only register (``ID``, ``STATUS``, ``TIMER``) completes with OKAY and has no effect.
``ID`` lives in the ``hclk`` domain.
Every other register lives in the ``clk`` domain and is reached through a four-phase request and acknowledge handshake, so such an access takes wait states (``ahb_hreadyout`` = 0) until the ``clk`` domain has acted.

* Such an access ends with ERROR if the core is in reset at any time from the arrival of its request in the ``clk`` domain until the ``clk`` domain has acted, and is carried out otherwise.
  The core is in reset from one ``clk`` cycle after ``rst_n`` is asserted until one cycle after it is released.
  The request arrives one ``hclk`` cycle, the crossing delay and 2 to 3 ``clk`` cycles after the data phase begins, and the ``clk`` domain acts 3 cycles later, or once the lease unit is free for a write to ``REGION_CTRL``, so an access that begins that close to an edge of ``rst_n`` can end either way.
* An access that ends OKAY has acted on, or read, the register that it addresses, and one that ends with ERROR leaves no effect.
* After ``hresetn`` the first such access waits until the slave has linked with the ``clk`` domain again, about 45 ``hclk`` cycles at the nominal clocks.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x524D_4301
   * - 0x004
     - ``POWER_CMD``
     - WO
     - write 1 for power-on, 2 for power-off; other values are ignored; reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - [2:0] power state, [3] host port open, [4] ``pwr_sw_en``, [5] ``pwr_sw_good`` as synchronized
   * - 0x00C
     - ``EVENTS``
     - RW1C
     - [0] power lost, [1] fill error, [2] writeback error, [3] grant refused
   * - 0x010
     - ``LOST_COUNT``
     - RO, a write clears
     - [15:0] requests dropped by power losses, saturating
   * - 0x014
     - ``FILL_ERR_COUNT``
     - RO, a write clears
     - [15:0] fills that ended with ``mem_rsp_err``, saturating
   * - 0x018
     - ``WB_ERR_COUNT``
     - RO, a write clears
     - [15:0] writebacks acknowledged with ``mem_rsp_err``, saturating; a clear in the cycle of an event leaves that event counted (so 1, or the loss's count for ``LOST_COUNT``)
   * - 0x01C
     - ``TIMER``
     - RO
     - the free-running 32-bit lease timer, counting ``clk`` cycles from reset
   * - 0x100 + 16 r
     - ``REGION_BASE[r]``
     - RW, a write only while region r is free
     - [23:0] first page of region r
   * - 0x104 + 16 r
     - ``REGION_SIZE[r]``
     - RW, a write only while region r is free
     - [24:0] number of pages
   * - 0x108 + 16 r
     - ``REGION_EXPIRY[r]``
     - RW
     - [31:0] timer value at which the lease ends
   * - 0x10C + 16 r
     - ``REGION_CTRL[r]``
     - RW
     - write [1:0]: 1 grant, 2 renew, 3 revoke; read [1:0] state (0 free, 1 active, 2 flushing), [5:4] epoch, [8] last grant refused

Power states in ``STATUS[2:0]``: 0 off, 1 powering up, 2 on, 3 powering down, 4 lost.
The host port is open only in state 2.

Every register but ``ID`` resets with ``rst_n`` to 0, every region free with epoch 0, except ``STATUS``, which shows the power-up.
``hresetn`` resets only the AHB slave and its side of the handshake.

Lease regions
-------------

A region covers pages ``REGION_BASE`` to ``REGION_BASE + REGION_SIZE - 1``.
``REGION_BASE`` and ``REGION_SIZE`` hold the range in force, so a write to either one while the region is active or flushing is ignored, and a read returns the range of the lease.
While the region is free, a write takes effect at once and the other field keeps its value.
``REGION_EXPIRY`` is a separate word that a grant or a renew copies into the lease, so it can be written at any time.
The lease check at the host ingress compares the request's page with the 16 regions.
A request in an active region proceeds with that region's epoch, and any other request gets an error response from the top and causes no memory traffic.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - grant, region free
     - the region becomes active with the written base, size and expiry, unless the size is 0, the range passes page 2\ :sup:`24` - 1, or it overlaps an active or flushing region; then ``REGION_CTRL[8]`` and ``EVENTS[3]`` are set and nothing else changes
   * - grant, region not free
     - refused as above
   * - renew, region active
     - the expiry takes the value in ``REGION_EXPIRY``; a value that has already passed ends the lease at once
   * - renew after ``TIMER`` has reached the expiry in force
     - the renew takes effect as above while the lease is still active, and it is ignored once the lease has ended; within the 16 cycles of the expiry row either outcome can occur
   * - renew or revoke, region not active
     - ignored
   * - revoke, region active
     - the lease ends at once
   * - timer reaches expiry, region active
     - the lease ends at most 16 cycles after the first cycle in which the signed 32-bit difference ``TIMER - EXPIRY`` >= 0, because the regions are compared with the timer one a cycle; an expiry must lie within 2\ :sup:`31` cycles of the present
   * - lease ends
     - the region becomes flushing, its epoch advances by 1, and a flush command enters the request stream behind every request already checked; every later request to the range gets an error
   * - lease ends while the slices are off or held in reset
     - the region becomes flushing for one cycle and then free, its epoch advances by 1, and no flush command is queued
   * - every slice reports the region's walk done
     - the region becomes free; a slice that is off or held in reset counts as done
   * - slices reset with a flush command queued or in flight
     - the command is discarded and its region becomes free; a later flush of the region counts only the walks of its own command

A request checked before its lease ended completes normally.
Its dirty data, like every dirty line of the region, reaches pooled memory before the region becomes free.

Where requests meet
-------------------

These are the outcomes wherever requests can meet on one address or resource.
Where an order is free, the bench must accept any order.
A request that waits in its slice holds every later request of that slice.
Requests to other slices go on until a request for that slice finds its request credits used up, which stops the in-order dispatch and then the host port.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requests to one sector
     - they complete in arrival order: a read returns the data of every write to that sector accepted before it, and of none accepted after it; their responses also return in arrival order
   * - requests to different sectors of one line
     - each sector keeps the rule above; the order of their responses is free
   * - requests to different lines, or to different slices
     - the order of responses is free
   * - a miss to a line with a fill in flight
     - the request joins the fill and is answered when the fill completes; a write is merged into the line before it is installed
   * - a second request to a sector with a request already waiting on the fill
     - the request waits in the slice until the fill completes, then looks up again
   * - two misses to one set
     - each takes a way that no table entry reserves; the lines do not disturb each other
   * - a read or write of a line that is being written back
     - the request waits until the writeback is acknowledged, then misses and fills from pooled memory, which holds the written-back data
   * - all four ways of a set reserved by fills in flight
     - a miss to that set waits until a fill completes
   * - a full table
     - a miss waits until entries are free
   * - the walker on a set
     - a request to the set that the walker is on waits until the walker leaves it, and the later requests of its slice wait behind it
   * - a flush command behind requests to its region
     - the walk starts only when every request ahead of the command has left the lookup pipeline and no table entry holds a line of the region
   * - a second flush command while a walk runs
     - it waits at the head of the slice's input until the walk ends, and requests behind it wait too
   * - a lease ending with requests in flight
     - requests checked before the end complete normally and their dirty data is written back by the walk; requests checked after it get an error
   * - ``mem_rsp_err`` on a fill
     - the line is not installed; every request waiting on the fill gets an error response, and its write data is dropped; a request taken at the host port up to 1 cycle after the fill's last beat (up to the cycle of that beat in slices 2, 3, 6 and 7) can still join the fill and get its error, and a request taken later joins only while the slice's completion of the fill waits for a writeback burst or for another fill's completion; ``FILL_ERR_COUNT`` counts and ``EVENTS[1]`` is set
   * - ``mem_rsp_err`` on a writeback acknowledgement
     - the table entry is freed and the line's data is lost; ``WB_ERR_COUNT`` counts and ``EVENTS[2]`` is set; a walk that waited on it still ends
   * - a request behind one that gets a lease error
     - the error is dispatched once every earlier response of its slice has entered the host output stage, later requests wait behind it, and the west end grants no column while it waits, so no response of a later request reaches the host before it
   * - ``host_rsp_ready`` held at 0
     - responses wait in the slices and the return FIFOs and none is lost; the slices, then the host port, stall
   * - ``mem_req_ready`` held at 0
     - beats wait in the egress FIFOs and the slices; table entries stay in use; hits to other lines go on until a request of the slice waits for the memory port (a full table, or a fill or writeback that it waits on)
   * - ``rst_n`` alone
     - the whole ``clk`` domain resets: leases are cleared, every request in flight is dropped without a response, the power-up sequence runs; ``hresetn`` logic is unaffected, and accesses to ``clk``-domain registers end with ERROR while ``rst_n`` is asserted
   * - ``hresetn`` alone
     - the AHB slave resets; an access in flight ends without effect or takes effect whole, never in part; traffic, leases and power state do not change
   * - power-off command
     - the host port closes, every accepted request is answered, every dirty line is written back and acknowledged, the clamps close, the slices are held in reset, ``pwr_sw_en`` falls, and the sequencer waits for the synchronized ``pwr_sw_good`` to read 0
   * - power-on command
     - ``pwr_sw_en`` rises; after the synchronized ``pwr_sw_good`` reads 1, every slice's outstanding memory count is 0 and the egress path holds no beat, the slices are held in reset for 4 cycles, the clamps open, the slice reset is released with the top's credits and FIFOs, and after every slice's init walk the host port opens
   * - a command while a sequence runs
     - held until the sequence ends; a command that asks for the present state is ignored; a power-off command in state 0 or 4 is ignored, and a command held when the rail is lost is taken in state 4, so a held power-on starts the power-up
   * - ``pwr_sw_good`` falling from the end of the power-up's wait for the rail until ``pwr_sw_en`` falls in a power-down, with or without a power-off command
     - the clamps close within 4 cycles and the slices are held in reset; the host port closes; every accepted request whose response has not entered the host output stage is dropped and counted in ``LOST_COUNT``, and responses in the return FIFOs and column stages are dropped with them; a memory request that has left its slice's egress FIFO is still sent (at most 13 transactions of 25 beats in all start after the fall, the last within 26 cycles of it with ``mem_req_ready`` held at 1), a writeback whose beat 0 has left the FIFO is sent with all four beats, and every other request queued in the FIFO is discarded; ``EVENTS[0]`` is set; walks in flight count as done; the sequencer waits for a power-on command (state 4)

Slice partition (``rmc_slice``)
-------------------------------

The slice is a hardened partition on VDD_SW.
Every slice output leaves a register, and every input enters one.
The top passes each slice output through a clamp that reads 0 while the slice is off.
Flow control across the boundary uses credits, so no ready signal crosses it.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; slice reset, held by the top's sequencer
   * - ``req_valid``
     - in
     - 1
     - a request or flush command from the spine
   * - ``req_credit``
     - out
     - 1
     - one pulse for each request or flush that moves into S0 from the slice's 4-entry input FIFO, or straight from the pins when the FIFO is empty
   * - ``req_write``, ``req_sector``, ``req_be``, ``req_wdata``, ``req_id``
     - in
     - 1, 2, 16, 128, 8
     - as on the host port
   * - ``req_line``
     - in
     - 27
     - {tag, set} = ``L[29:3]``
   * - ``req_epoch``
     - in
     - 2
     - the epoch of the request's region
   * - ``req_flush``
     - in
     - 1
     - a flush command: first page in ``req_wdata[23:0]``, last page in ``req_wdata[55:32]``, region in ``req_id[4:0]`` (16 for the power-down flush of every line)
   * - ``rsp_valid``, ``rsp_id``, ``rsp_rdata``, ``rsp_write``, ``rsp_err``
     - out
     - 1, 8, 128, 1, 1
     - one response; sent only while the slice holds a return credit
   * - ``rsp_credit``
     - in
     - 1
     - one pulse for each entry freed in the slice's return FIFO in the top (4 credits after reset)
   * - ``mreq_valid``, ``mreq_write``, ``mreq_line``, ``mreq_entry``, ``mreq_beat``, ``mreq_wdata``
     - out
     - 1, 1, 27, 5, 2, 128
     - one memory request beat; sent only while the slice holds an egress credit
   * - ``mreq_credit``
     - in
     - 1
     - one pulse for each beat freed in the slice's egress FIFO in the top (6 credits after reset)
   * - ``mrsp_valid``, ``mrsp_entry``, ``mrsp_beat``, ``mrsp_write_ack``, ``mrsp_err``, ``mrsp_rdata``
     - in
     - 1, 5, 2, 1, 1, 128
     - one memory response beat for this slice, always taken
   * - ``flush_done``, ``flush_region``
     - out
     - 1, 5
     - one pulse when a flush command has finished: its walk is over, and no table entry holds a line of its range
   * - ``init_done``
     - out
     - 1
     - 1 once the init walk after reset has written every tag invalid
   * - ``idle``
     - out
     - 1
     - 1 when the input FIFO and pipeline are empty, no table entry is in use and the walker is idle
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in/out
     - 1, 4, 4
     - scan; ``scan_out`` is 0 in the RTL and is driven by the chains after scan insertion

A writeback of a writeback entry is sent as its four beats in consecutive credit-permitting cycles.
The top's egress FIFO forwards a writeback only when all four beats are held.
