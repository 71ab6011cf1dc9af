Integration notes
=================

The controller is delivered as one hard block, ``rmc_top``, with eight copies of the hardened slice ``rmc_slice`` placed inside it (``g_slice[0].u_slice`` to ``g_slice[7].u_slice``).
The block is 586.0 x 488.4 um and carries its power grid on M8 and M9 and a bump map.
Its ports and registers are specified in *Interface of the remote-memory cache controller*, and its floorplan, clocking and budgets in *Specification of the remote-memory cache controller*.
The block is not signed off.
Both levels have been placed, the top on a stand-in abstract of the slice, and neither has been routed, so the views listed below do not exist yet.

Integration requirements
------------------------

The chip must provide the following, and the block relies on each of them.

* The board regulator drops ``pwr_sw_good`` at least 100 ns before VDD_SW falls below its operating minimum.
  The block needs only 4 cycles of this warning to close its clamps, and the rest covers the regulator's detection delay.
* ``pwr_sw_en`` drives the regulator's enable for VDD_SW, and ``pwr_sw_good`` reports VDD_SW in regulation.
  ``pwr_sw_good`` may change at any time, since it is synchronized inside the block.
* The NIC's transport engine is reset by ``rst_n``, and no response to a request taken before the reset arrives after it.
* The transport engine answers each request that it has taken, with ``mem_rsp_err`` = 1 when the pool cannot serve it.
  This holds after a loss of VDD_SW as well, because the block waits for all answers before it powers the slices up again.
* ``rst_n`` arrives synchronized to ``clk`` and ``hresetn`` to ``hclk``.
  Each is asserted for at least 4 cycles of its clock with the clock running, because all resets in the block are synchronous.
* ``test_mode`` and ``scan_en`` are held at 0 in functional use.
  ``test_mode`` forces the clamps open and must not be 1 while VDD_SW is off.
* The chip's process monitor and thermal sensor go in the 40 x 40 um keep-out on the spine, at x from 370.67 to 410.67 um and y from 224.08 to 264.08 um in block coordinates.
  The block has no cells and no wires on M1 to M7 there, and its M8 and M9 grid passes over it.

After an unannounced loss of VDD_SW, the dirty lines held in the slices are lost.
Software sees ``EVENTS[0]`` and ``LOST_COUNT`` and must not rely on the pool's copy of the leased regions being current.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - use
   * - ``clk``
     - west, at the spine
     - core clock of the slices and the top
   * - ``hclk``
     - north, at the west end
     - fabric clock of the AHB slave only, asynchronous to ``clk``
   * - ``rst_n``
     - west
     - resets the whole ``clk`` domain, synchronous to ``clk``, active low
   * - ``hresetn``
     - north, at the west end
     - resets the AHB slave and its side of the handshake, synchronous to ``hclk``, active low

The periods, uncertainties and port budgets are those of the specification (section Targets).
The block generates no clock, and the clock trees of the top and the slices are built inside the block.
In the shift mode both clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1.

Power domains and clamps
------------------------

.. list-table::
   :header-rows: 1

   * - supply
     - domain
     - contents
   * - VDD_AON, 0.7 V
     - PD_AON
     - the top (spine logic, lease unit, AHB slave, sequencer and clamps)
   * - VDD_SW, 0.7 V
     - PD_SW
     - the eight slices, each with its supply pins ``VDD`` and ``VSS`` on M6
   * - VSS
     - both
     - ground common to both domains, joined in metal

The UPF of the block declares both domains and an isolation strategy on the outputs of PD_SW that names the clamps of the RTL.
The clamps are plain AND gates in PD_AON, and a slice that is off reads 0 at all its outputs.
Their enable comes from the power sequencer and follows the ``POWER_CMD`` register and ``pwr_sw_good``.
Both rails are at the same voltage and need no level shifters. Nothing is retained while VDD_SW is off.

Bump map
--------

The bumps lie on a 50 um grid with one row on the spine's centre line (y = 244.08 um) and the columns centred on the block.
Supply and VSS alternate in both directions.
Supply sites over the spine are VDD_AON, and the rest are VDD_SW.
For the 586.0 x 488.4 um outline this rule gives the map below.

.. list-table::
   :header-rows: 1

   * - net
     - bumps
     - where
   * - VSS
     - 54
     - alternate sites over the whole block
   * - VDD_AON
     - 6
     - spine row at x = 68, 168, 268, 368, 468 and 568 um
   * - VDD_SW
     - 48
     - the other supply sites, over the slice rows

The grid has 12 columns at x = 18 + 50 i um and 9 rows at y = 44.08 + 50 j um, 108 bumps in all.
The keep-out excludes only M1 to M7, so a pad may overlap it.
The bump map is a committed file that the grid script and the IR analysis both read, and it is frozen with the outline.

Hand-off views
--------------

The views of both levels are to be written from the routed databases, and nothing in the list below is committed.
No make target builds them yet.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the final layout of each level, the top with its slices merged in
   * - LEF
     - an abstract of each level with its pins and obstructions (M1 to M6 for the slice, M1 to M9 for the top)
   * - Liberty
     - a timing model of each level at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - netlist
     - the final Verilog of each level, with and without supply pins
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - the constraints of each level for ``func``, ``shift`` and ``capture``
   * - UPF
     - the power intent of the top

The Liberty models are written one corner to a session, from constraints without the driving cell on the clock port, to keep the port's driver out of each arc.
The IR maps of both rails and the power-down simulation of the final top netlist come with the views when the block is handed over.
