Integration notes
=================

The controller is delivered as one hard block, ``rmc_top``, with eight copies of the hardened slice ``rmc_slice`` placed inside it (``g_slice[0].u_slice`` to ``g_slice[7].u_slice``).
The slices are on the switched rail VDD_SW and the rest of the block is on VDD_AON, both at 0.7 V.
The block routes its signals on M1 to M7, carries its power grid on M8 and M9, and takes its supplies from bumps on a 50 um grid.
Its ports and registers are specified in *Interface of the remote-memory cache controller*, and its floorplan, clocking and budgets in *Specification of the remote-memory cache controller*.

The block is not signed off.
The slice is (SIGNOFF PASS, runs rmc_slice_tag12 and rmc_slice_close), and the top is not (SIGNOFF FAIL, run rmc_top_close, the open items at the end of these notes).
Every figure below is from top_route_24, the routed top with the slices of slice_tag_12, unless another run is named.
The closing top (top_route_close, sign-off run rmc_top_close) has the RTL's two later changes (the register block's DECODE cycle with the lease unit's held operands, and the separate ``mem_rsp_ready`` register) and the same floorplan, pins and grid; its figures are named where they differ.

Outline
-------

The die is 586.0 x 488.4 um (1.20:1) with its origin at the lower left corner, and the core is inset by 1.08 um.
The slices stand in two rows of four around a spine of top logic, and every slice faces the spine with its pins.

.. list-table::
   :header-rows: 1

   * - item
     - place (um)
   * - spine
     - y from 204.12 to 284.04, the full width; rows from y = 206.28 to 281.88
   * - north row, ``g_slice[0]`` to ``g_slice[3]``, R0
     - y from 284.04 to 483.30
   * - south row, ``g_slice[4]`` to ``g_slice[7]``, MX
     - y from 4.86 to 204.12
   * - columns 0 to 3 (slice c north, slice c + 4 south)
     - x from 11.664, 153.792, 295.920 and 438.048, each 136.188 wide
   * - channels
     - 5.94 between slices, 11.664 at the west edge and 11.764 at the east edge
   * - west and east edge strips
     - rows from x = 1.08 to 9.612 and from 576.288 to 584.874, y from 1.08 to 487.08
   * - sensor keep-out
     - x from 370.667 to 410.667, y from 224.08 to 264.08

The edge strips hold the buffers of the north and south port nets, which run down the strips to the spine, so no port net crosses a slice.

Pin map
-------

The pins below are as placed in top_route_24.
The flow holds each group to its edge and range (the column "range kept"), and the exact places inside a range can move when the block is built again, so the LEF of the hand-off is the reference for a build.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge
     - range kept (um)
     - placed in top_route_24 (um)
     - layers
   * - ``clk``
     - 1
     - west
     - y from 206.28 to 281.88
     - y = 281.87
     - M4
   * - ``rst_n``
     - 1
     - west
     - y from 206.28 to 281.88
     - y = 247.82
     - M6
   * - host request (``host_req_*``)
     - 187
     - west
     - y from 206.28 to 281.88
     - y from 248.65 to 281.00
     - M4 (134), M6 (53)
   * - host response (``host_rsp_*``)
     - 140
     - west
     - y from 206.28 to 281.88
     - y from 233.20 to 271.38
     - M4 (66), M6 (74)
   * - memory request (``mem_req_*``)
     - 171
     - east
     - y from 206.28 to 281.88
     - y from 232.24 to 260.84
     - M4 (113), M6 (58)
   * - memory response (``mem_rsp_*``)
     - 142
     - east
     - y from 206.28 to 281.88
     - y from 206.89 to 281.48
     - M4 (77), M6 (65)
   * - AHB-Lite (``ahb_*``)
     - 86
     - north
     - x from 0 to 13.61
     - x from 1.04 to 13.58
     - M7 (63), M5 (23)
   * - ``hclk``, ``hresetn``, ``pwr_sw_good``, ``pwr_sw_en``
     - 4
     - north
     - x from 0 to 13.61
     - x = 12.20, 12.49, 11.63 and 13.36
     - M5
   * - ``scan_en``, ``test_mode``
     - 2
     - south
     - x from 0 to 13.61
     - x = 8.72 and 8.85
     - M7
   * - scan ports of the west chains
     - 39
     - south
     - x from 0 to 13.61
     - x from 8.46 to 13.58
     - M7
   * - scan ports of the east chains
     - 35
     - south
     - x from 572.29 to 586.0
     - x from 572.30 to 578.32
     - M7

A scan port stands under the strip on the side of its chain's head (``scan_in``) or tail (``scan_out``).
The chains of the slices in columns 0 and 1 (``scan_in[7:0]``, ``scan_in[23:16]`` and the same ``scan_out`` bits) are west, and those of columns 2 and 3 (bits 15 to 8 and 31 to 24) are east.
The top's chains follow their placed ends: in top_route_24 ``scan_in[32]``, ``[33]``, ``[34]`` and ``[36]`` and ``scan_out[32]``, ``[33]`` and ``[36]`` are west, ``scan_in[35]``, ``scan_out[34]`` and ``scan_out[35]`` east.
The north and south pins keep one track clear of the strips' M7 supply straps on each side.

Layers
------

.. list-table::
   :header-rows: 1

   * - layer
     - slice
     - top
   * - M1, M2
     - cells and rails
     - cells and rails of the spine and strips
   * - M3 to M5
     - signals; signal pins on M3 and M5 at the south edge
     - signals; M5 supply stripes in the spine; north pins on M5
   * - M6
     - signals; supply pins ``VDD`` and ``VSS`` as 37 straps each
     - signals; M6 supply stripes in the spine; west and east pins on M4 and M6
   * - M7
     - not used; the top's supply straps run over it
     - signals of the port nets; supply straps over the slices, the spine and the strips; north and south pins
   * - M8, M9
     - not used
     - power grid and the bump pins on M9; no signal
   * - Pad
     - not used
     - not used

Chip wiring must not cross the block on any of M1 to M9.
The keep-out is the only area of the block that is free on M1 to M7.

Sensor keep-out
---------------

The chip's process monitor and thermal sensor go in the 40 x 40 um keep-out at x from 370.667 to 410.667 um and y from 224.08 to 264.08 um, centred on the spine a third of the die width from the east edge.

* It is a hard placement blockage with routing blockages on M1 to M7.
  The DEF of top_route_24 has no cell and no wire of the block on M1 to M7 inside it.
  The spine's rows stop 2 um short of it (at x = 368.658 and 412.668 um), and its supply stripes on M5 to M7 stop at its edges.
* The block's M8 and M9 grid passes over it, and the VDD_AON bump at (368, 244.08) um overlaps its west edge by 5.3 um.
* The block keeps no channel on M1 to M7 from the keep-out to its edge, because the spine's buses run past it on both sides.
  How the sensor's signals and supply leave the keep-out is not settled (open items).
* The hand-off LEF obstructs every layer that the block uses over its whole outline, the keep-out included, so the chip's tools see no room for the sensor there until the abstract has a cut-out for it (open items).

Bump map
--------

The bumps lie on a 50 um grid of 12 columns at x = 18 + 50 i um and 9 rows at y = 44.08 + 50 j um, 108 in all, with the fifth row on the spine's centre line (y = 244.08 um).
Each pad is 16 um square.
VSS and supply alternate in both directions, supply sites in the spine row carry VDD_AON, and the others carry VDD_SW.
The map is ``flow/rmc_top/bumps.csv`` (written by ``flow/rmc_top/bumps.py``), read by the grid script and by sign-off's IR analysis, and frozen with the outline.

.. list-table::
   :header-rows: 1

   * - net
     - bumps
     - sites
     - pin shapes on M9
   * - VSS
     - 54
     - every site with i + j even
     - 162
   * - VDD_AON
     - 6
     - spine row at x = 68, 168, 268, 368, 468 and 568 um
     - 18
   * - VDD_SW
     - 48
     - the other supply sites, over the slice rows
     - 140

* Under each row and column of pads, and halfway between them, lie a VSS band and a supply band, 7 um wide and 1 um either side of the centre line, on M8 (horizontal) and M9 (vertical).
  Each band is three straps of 1.67 um with 1 um gaps, because the kit allows M8 and M9 at most 2 um wide.
* A supply band is VDD_AON inside the spine and over the strips, and VDD_SW over the slice rows.
  The M9 supply bands are cut 1 um beyond each spine edge, and the halfway M9 supply bands stay on VDD_SW across the spine to join the two slice rows.
* Each bump is a pin of its net on every strap of the band under its pad, VSS west of the pad's centre and supply east of it.
  The four VDD_SW straps that would stand east of the M8 VDD_SW bands at the last pad column are left out, so VDD_SW has 140 pin shapes and not 144.

With ideal supplies at these pins, sign-off reads a static drop at the workload's power of 1.67% (11.7 mV) on VDD_AON, 1.69% (11.8 mV) on VDD_SW and 1.75% (12.3 mV) on VSS, against the top's 2% (run rmc_top_route24).
The slice adds 0.299% on VDD and 0.301% on VSS against its 0.4% (run rmc_slice_tag12).
The power at TT on the workload is 396.9 mW (run rmc_top_route24), of which the eight slices draw 47.94 mW each (run rmc_slice_tag12).
The SRAMs' power is an estimate (4.0 mW a data SRAM and 1.0 mW a tag SRAM), so the drop and the power are estimates too.

Clocks
------

The block generates no clock, and the trees of the top and the slices are built inside it.
The table gives the mean arrival of each clock at the registers that ports reach, with extracted parasitics (run rmc_top_route24).
The port budgets below count from that mean arrival, so the chip should see each clock pin with this insertion delay.

.. list-table::
   :header-rows: 1

   * - pin
     - period
     - insertion SS / TT / FF
     - skew of port registers SS / TT / FF
     - use
   * - ``clk``
     - 1.176 ns (850 MHz); 10 ns in shift
     - 568.7 / 440.7 / 368.6 ps
     - 35.1 / 25.7 / 26.0 ps (875 registers, at most 58.8)
     - core clock of the slices and the top
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``; 10 ns in shift
     - 127.9 / 99.9 / 84.3 ps
     - 1.4 / 1.4 / 1.4 ps (86 registers, at most 125)
     - AHB slave and its side of the handshake

Inside a slice the registers sit 293.9 ps (SS), 220.5 ps (TT) and 178.9 ps (FF) after the slice's clock pin (run rmc_slice_tag12).
The top's tree delays the slices' clock pins so that their registers arrive with the top's, at 641.5 ps against the top's ungated median of 612.4 ps in run top_cts_24 (placement parasitics).
Clock slew is open on the top: 166.8 ps at TT against 60 ps at 21 of 18,819 clock pins (run rmc_top_route24).

The setup uncertainty is 35 ps on ``clk`` and 75 ps on ``hclk``, and the hold uncertainty 8 ps on both.
Paths between the clocks, and from ``pwr_sw_good``, are bounded by ``set_max_delay -ignore_clock_latency`` of 1.176 ns without a hold check.

Port budgets
------------

The external delays below are the specification's and those of the sign-off configuration's ``[[timing.port]]`` rows, which the block's constraints meet or exceed.
Every minimum delay is 0.
Each input is driven by a ``BUFx4_ASAP7_75t_L``, each output drives 10 fF, and the block holds every pin, its ports included, to the kit's 320 ps slew.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay, max
     - output delay, max
   * - host
     - ``host_req_*``, ``host_rsp_*``
     - ``clk``
     - 530 ps
     - 530 ps
   * - core reset
     - ``rst_n``
     - ``clk``
     - 530 ps
     -
   * - memory
     - ``mem_req_*``, ``mem_rsp_*``
     - ``clk``
     - 640 ps
     - 640 ps
   * - AHB-Lite
     - ``ahb_*``
     - ``hclk``
     - 1.0 ns
     - 1.0 ns
   * - fabric reset
     - ``hresetn``
     - ``hclk``
     - 1.0 ns
     -
   * - power state
     - ``pwr_sw_en``
     - ``clk``
     -
     - 588 ps (half a period)
   * - power state
     - ``pwr_sw_good``
     - none
     - asynchronous, 1.176 ns of wire to its synchronizer
     -
   * - test, ``func`` and ``capture``
     - ``scan_en``, ``test_mode``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - ``clk``
     - 588 ps
     - 588 ps
   * - test, ``func`` and ``capture``
     - ``scan_in[36]``, ``scan_out[36]``
     - ``hclk``
     - 1.25 ns
     - 1.25 ns
   * - test, ``shift``
     - scan ports
     - their chain's clock at 10 ns
     - 5.0 ns
     - 5.0 ns

In ``shift`` the host, memory, AHB and reset ports keep the delays above, ``pwr_sw_en`` gets half of the 10 ns period, and sign-off asks at least 530 ps of every port.
Outside ``shift`` setup is not checked from ``scan_in`` or to ``scan_out``, because scan data moves only while ``scan_en`` is 1.

Resets
------

Both resets are active low and used synchronously, because no ASAP7 scan flop has an asynchronous reset.
Each must arrive synchronized to its clock and be held for at least 4 cycles of that clock with the clock running.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
   * - ``rst_n``
     - The whole ``clk`` domain resets, the slices included.
       ``host_req_ready`` and ``mem_rsp_ready`` are 0 from the first reset edge, and ``mem_rsp_ready`` stays 0 in the first cycle after the reset.
       Leases are cleared, and every request in flight is dropped without a response.
       ``pwr_sw_en`` stays 1, so the rail is not cycled, and the power-up sequence runs when the reset ends.
       AHB accesses to ``clk``-domain registers end with ERROR while the core is in reset, while ``ID`` still reads.
   * - ``hresetn``
     - The AHB slave and its side of the handshake reset.
       An access in flight takes effect whole or not at all, and only its AHB response is lost.
       Traffic, leases and the power state do not change.

After ``rst_n`` the host port opens only when the power-up sequence ends, 190 cycles after the reset in the four-state reset check on top_route_23's netlist (``runs/gates/final23_reset.txt``: released at cycle 16, open at cycle 206).
The transport engine must be reset by the same ``rst_n`` (integration requirements below).

Power states
------------

The block asks for VDD_SW with ``pwr_sw_en`` and watches it with ``pwr_sw_good``.
Software starts each sequence with a write of 1 (power-on) or 2 (power-off) to ``POWER_CMD`` and reads the state in ``STATUS[2:0]``: 0 off, 1 powering up, 2 on, 3 powering down, 4 lost.
A command that arrives during a sequence is held until the sequence ends, the later of two held commands wins, and a command for the present state is ignored.
A power-off command in state 0 or 4 is ignored, and a command held when the rail is lost is taken in state 4, so a held power-on starts the power-up.
``pwr_sw_good`` passes a two-flop synchronizer, and the steps below act on its synchronized value.

Power-up runs after ``rst_n`` and on a power-on command in state 0 or 4.

#. ``pwr_sw_en`` is 1. It resets to 1, and after a power-off it rises one cycle after the sequencer takes a power-on command.
#. The sequencer waits, without a time limit, for ``pwr_sw_good`` to read 1, for every slice's outstanding memory count to reach 0 and for the egress path to be empty.
#. The slices are held in reset for 4 cycles, the clamps open in the next cycle, and the slice reset is released in the cycle after.
#. Each slice runs its init walk (64 cycles), and the host port opens when every slice reports it done.

Power-down runs on a power-off command in state 2.

#. The host port closes, and the sequencer waits 3 cycles and then until every accepted request has been answered.
#. A flush of every line goes to all slices, and the sequencer waits until every slice is idle and every writeback is acknowledged.
#. The clamps close, the slices are held in reset one cycle later, and ``pwr_sw_en`` falls one cycle after that.
#. The sequencer waits, without a time limit, for ``pwr_sw_good`` to read 0 and then enters state 0.

If ``pwr_sw_good`` falls from the end of the power-up's wait for the rail until ``pwr_sw_en`` falls in a power-down, with or without a power-off command, the clamps close and the slices are held in reset within 4 cycles (4.7 ns).
The host port closes, the requests taken and not yet in the host output stage are dropped and counted in ``LOST_COUNT``, ``EVENTS[0]`` is set, and the sequencer waits for a power-on command in state 4.
``pwr_sw_en`` stays 1 after a loss.
The dirty lines held in the slices are lost, and software must not rely on the pool's copy of the leased regions being current.

The regulator must keep these rules:

* ``pwr_sw_en`` is a level from a register, with 588 ps of the ``clk`` period for the chip's wire.
* ``pwr_sw_good`` is 1 only while VDD_SW is within its operating range, and it rises only after VDD_SW is in regulation.
* ``pwr_sw_good`` falls at least 100 ns before VDD_SW falls below its operating minimum.
  The block needs 4 cycles of this warning, and the rest covers the regulator's own detection delay.
* ``pwr_sw_good`` falls after ``pwr_sw_en`` has fallen, or the block stays in state 3.
* ``pwr_sw_good`` does not fall while VDD_SW is in regulation, since the block takes any low that its synchronizer catches as a loss.

UPF
---

``flow/rmc_top/rmc_top.upf`` (UPF 2.1) gives the power intent of the block.

* Supply ports and nets VDD_AON, VDD_SW and VSS, with the supply sets SS_AON (VDD_AON, VSS) and SS_SW (VDD_SW, VSS).
* PD_AON is the block's scope on SS_AON, and PD_SW holds the eight slice instances ``g_slice[0]/u_slice`` to ``g_slice[7]/u_slice`` on SS_SW.
* Port states: VDD_AON on at 0.70 V, VDD_SW on at 0.70 V or off, VSS at 0 V, and a power-state table with the states ``pool_on`` and ``pool_off``.
* The isolation strategy ``iso_slice_outputs`` covers the outputs of PD_SW in the parent, clamps to 0 on SS_AON, and is enabled when ``clamp_enable`` is low.
  It names the 2,528 AND gates of the RTL (``g_slice[s]/u_clamp/g_bit[b]/u_and``, 316 a slice, each paired with the slice pin it isolates), so nothing is inserted.
* There is no power switch, because the board regulator switches VDD_SW, no retention, because nothing is kept while VDD_SW is off, and no level shifter, because both rails are at 0.7 V.

The chip's UPF must connect VDD_SW to the regulator's switched output and VDD_AON and VSS to always-on supplies.
``clamp_enable`` is the sequencer's clamp flop OR ``test_mode``, so ``test_mode`` at 1 forces the clamps open.
``pwr_sw_en`` is the sequencer's flop OR ``test_mode`` in the same way, so the rail stays requested while the chains shift.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
     - ``test_mode``
   * - functional
     - ``clk`` 1.176 ns, ``hclk`` 2.5 ns
     - 0
     - 0
   * - shift
     - both at 10 ns
     - 1
     - 1
   * - capture
     - ``clk`` 1.176 ns, ``hclk`` 2.5 ns
     - 0
     - 1

* ``test_mode`` and ``scan_en`` must be 0 in functional use, and ``test_mode`` must not be 1 while VDD_SW is off, since it opens the clamps. ``test_mode`` at 1 holds ``pwr_sw_en`` at 1.
* Every ``scan_out`` bit is 0 while ``test_mode`` is 0.
* The clock gates take ``scan_en`` on their test enable.
* Each chain stays within one rail and one clock.
  A slice's chains pass their clamps to the top's ports.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock and rail
     - flops a chain
   * - 4 in each slice, 32 in all
     - ``scan_in[4s+c]``, ``scan_out[4s+c]`` for slice s, chain c
     - ``clk``, VDD_SW
     - 2,006 for chains 0 and 2, 2,005 for chains 1 and 3
   * - 4 in the top
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - ``clk``, VDD_AON
     - 4,680 (32 and 34) and 4,679 (33 and 35)
   * - 1 in the top
     - ``scan_in[36]``, ``scan_out[36]``
     - ``hclk``, VDD_AON
     - 101

The lengths were measured by the scan shift simulation on top_route_23's final netlist with the slice of slice_swap_11 (``runs/gates/final23_scan.txt``, 37 of 37 chains pass).
Every odd-numbered chain (1 to 35) and chain 36 shift out inverted, so their ``scan_out`` is the complement of the bit shifted in.
The longest chain takes 4,680 shift cycles, 46.8 us a pattern at 10 ns.
The top's chain lengths follow its flops (18,819) and can move by a few flops when the top is built again.

Hand-off views
--------------

``make handoff`` writes the views of each level from its routed database into ``build/handoff/<level>/`` (``rmc_slice`` and ``rmc_top``).
It needs the final databases of both levels in the build folder, which ``make signoff`` or the flow targets through ``slice-final`` and ``top-final`` leave there, and the extraction of each level's sign-off run (``HANDOFF_SLICE_SPEF``, ``HANDOFF_TOP_SPEF``).
The LEF, Liberty, SDC, UPF and manifest are committed under ``views/`` (``make handoff-views`` copies them there), while the GDS, the netlists and the SPEF stay in the build folder.
Until the top signs off, its views come from a routed top that is not signed off (today top_route_24, with the slices of slice_tag_12).

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the final layout of each level, the top with its slices merged in
   * - LEF
     - the abstract of each level with its pins, every layer that the level uses obstructed over the whole outline
   * - Liberty
     - a timing model of each level at SS (0.63 V, 100 C), TT and FF, from the ``func`` constraints without the driving cell on the inputs, so that no arc counts the port's driver
   * - netlist
     - the final Verilog of each level, with and without supply pins, cells without a signal pin left out
   * - SPEF
     - the extracted parasitics of each level from its sign-off run, one file a corner
   * - SDC
     - the constraints of each level for ``func``, ``shift`` and ``capture`` as sign-off reads them, with propagated clocks and the port budgets counted from the mean clock arrival
   * - UPF
     - the top's power intent as written (section UPF), and for the slice one domain from its supply nets
   * - manifest
     - every view of the level with its checksum

The IR maps of both rails (``runs/ir_*.png``, made by ``make ir-maps``) and the four-state power-down simulation of the final top netlist (``make gates``) come with the views.

Integration requirements
------------------------

The block relies on each of these.

* The board regulator keeps the rules of section Power states, and above all gives the 100 ns warning on ``pwr_sw_good``.
* The NIC's transport engine is reset by ``rst_n``, and no response to a request taken before the reset arrives after it.
* The transport engine answers every request that it has taken, with ``mem_rsp_err`` = 1 when the pool cannot serve it.
  This holds after a loss of VDD_SW as well, because the block waits for every answer before it powers the slices up again.
* ``rst_n`` arrives synchronized to ``clk`` and ``hresetn`` to ``hclk``, each asserted for at least 4 cycles of its clock with the clock running.
* ``test_mode`` and ``scan_en`` are 0 in functional use, and ``test_mode`` is 0 while VDD_SW is off.
* The chip's bumps follow the bump map, and no chip wiring crosses the block on M1 to M9 outside the keep-out.
* The process monitor and thermal sensor stay inside the keep-out.

Open items
----------

The open items of the top's sign-off (run rmc_top_close on top_route_close, the timing of the top after its ECO in run rmc_top_eco_timing, and ``signoff/pending``), largest first.
The slice has none (run rmc_slice_close, SIGNOFF PASS).

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause and fix in hand
   * - the top after its ECO (run eco1) is not DRC clean
     - the ECO's detailed route redid every net and stopped at its pass limit with 2,618 violations, 2,591 of them on clock nets against the rails on M1 and M2
     - route the ECO's placement clean again; the stage now fails on such a route
   * - setup at SS, ``func`` and ``capture``
     - -55.2 ps at 37 endpoints before the ECO (rmc_top_close); after it -12.2 ps at 7 endpoints, ``u_ingress.check_slice[0]`` into ``check_error`` (rmc_top_eco_timing); TT +121.1 ps, FF +190.7 ps
     - a further setup repair of the seven ingress check endpoints with the clean route
   * - port-register skew, ``func`` and ``capture``
     - 116.6 ps at SS before the ECO; after its four delay buffers on ``u_return_arbiter.u_output_gate``'s clock 57.7 / 46.5 / 46.4 ps at SS / TT / FF against 58.8 (rmc_top_eco_timing)
     - met on the ECO's database, which is not yet DRC clean
   * - hold at FF and slew
     - before the ECO -4.6 ps at 5 endpoints and 6 slew pins at SS; after it hold +9.2 / +9.6 / +1.2 ps at SS / TT / FF and no slew over 0.32 ns (rmc_top_eco_timing)
     - met on the ECO's database, which is not yet DRC clean
   * - checks not run on a DRC-clean top after its ECO
     - full sign-off; eco1's netlist passes scan shift, reset and power-down (``make gates``); flat timing (run flat_eco1: setup -62.0 ps slow, hold -18.7 ps fast, boundary hold -0.1 ps) and the clock report ran on it
     - with the clean route
   * - ``make signoff`` from end to end
     - not yet run; its plan reads 9 h 24 min with the ECO stage at its measured cost (the router redoes every net of the top in it)
     -
   * - the sensor's place and connections
     - no channel on M1 to M7 from the keep-out to the block's edge, and the hand-off LEF obstructs the keep-out
     - to be agreed with the chip team
