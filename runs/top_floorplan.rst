Top floorplan and power grid
============================

The top is laid out around its eight slices, which are placed as hardened blocks.
This run fixed the outline, the slice places, the keep-out, the pin sides, the bump map and the M7 to M9 grid.
The slice was a stand-in abstract of its outline (130.14 x 190.08 um, 649 signal pins on M5 along the west half of its south edge, supply pins on M6), so every figure here that depends on the slice is an estimate until its own abstract replaces it.

Outline
-------

The die is 562 x 470 um (1.20:1).
We derive it from the slice outline of the slice flow (127.98 x 187.92 um core and a 1.08 um margin):

* Width: four slices (520.56 um) and three 6 um gaps give 538.56 um, which leaves channels of 11.7 um at the west and east edges.
* Height: two slices (380.16 um) and the 79.92 um spine (296 rows of 0.27 um) give 460.08 um, which leaves about 5 um at the north and south edges.
* Every channel is under the specification's 12 um.

The north row stands R0 and the south row MX, so every slice's pin edge faces the spine.
Slice n sits in column n mod 4, in the north row for n < 4, which is how the return and egress columns of the RTL pair them (slice c with slice c + 4).
After the slices are placed, the core shrinks to the spine less a 2 um halo on each side (196.94 to 272.86 um), so the top's cells are placed only there.

Keep-out
--------

The sensor keep-out is centred at (374.67, 234.90) um, a third of the die width from the east edge on the spine's centre line.
It is a hard placement blockage of 40 x 40 um with routing blockages on M1 to M7, and the rows that cross it are cut 2 um wide of it.
The spine keeps 20 um above and below it for the buses, and the slice pins of column 2 (west half, 283.9 to 349 um) stay west of it.

Pins
----

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - layers
   * - ``clk``, ``rst_n``, host request and response
     - west, within the spine
     - M4, M6
   * - memory request and response
     - east, within the spine
     - M4, M6
   * - AHB and power state
     - north, 10% to 35% of the width
     - M7
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south, 5% to 95% of the width
     - M7

Bumps and grid
--------------

The bump map (``flow/rmc_top/bumps.csv``) has 99 bumps on a 50 um grid of 11 columns and 9 rows, with one row on the spine's centre line.
VSS and supply alternate in both directions: 50 VSS, 5 VDD_AON on the spine row and 44 VDD_SW.

* M1 and M2 follow the rows in the spine, with M5 and M6 stripes every 10.8 um and M7 straps every 21.6 um, all on VDD_AON and VSS.
* Over every slice, M7 straps every 10.8 um join its M6 supply pins (VDD on VDD_SW, VSS on VSS).
* M8 and M9 are drawn from the bump map: a 5 um VSS strap and a 5 um supply strap under each row and column of pads, and a 2 um pair halfway between.
  A supply strap is VDD_AON inside the spine and VDD_SW outside it.
* The narrow M9 supply straps stay on VDD_SW across the spine. They join the two slice rows, which would otherwise be two separate VDD_SW grids.
* Each bump is a pin of its net on the wide M9 strap under its pad, and the M6 to M7 vias have a cut pitch of 0.34 um.

``check_power_grid`` found every shape of VDD_AON, VDD_SW and VSS connected on the floorplan with the stand-in slice.
The IR analysis, a run with the real slice abstract, and the UPF have not been done yet.

Edge strips for the north and south port nets (top_place_strips_1 and top_place_strips_2)
------------------------------------------------------------------------------------------

Every routed top so far failed sign-off's slew check at the north and south port nets (rmc_top_route23p: 163 to 197 pins over 0.32 ns, worst 1.50 ns at ``scan_out[7]``).
The AHB, power-state and scan nets crossed a slice on M7 for about 210 um, where no row could take a buffer.
Extracted, such a net reads about 9.3 kohm and 71 fF (``scan_out[17]`` in rmc_top_route22p), so a BUFx4 at either end cannot drive it within the limit.
A wider M7 rule does not help the inputs either, since the SDC's BUFx4 driving cell already gives 0.28 to 0.34 ns into 70 to 110 fF.

The floorplan now keeps rows in the west and east edge channels for the die's full height (the strips, 8.5 um of rows in each 11.7 um channel), places the AHB and power-state pins over the west strip and the scan pins under the strip on their chain's side, and runs each port net down its strip with a buffer at the pin, repeaters and a buffer where the strip meets the spine.
The strips take VDD_AON from the spine's M6 straps through M7 straps, and from M8 and M9 straps that carry VDD_AON over the strips (``flow/rmc_top/grid.tcl``).
Both runs took the top's synthesis of top_place_23 (on the slice's final views) through floorplan and placement at three threads. Neither has a clock tree or routing.

=====================================================  =========================  =========================  =========================
figure (SS, ``func``, placement parasitics)            top_place_23 floorplan     top_place_strips_1          top_place_strips_2
=====================================================  =========================  =========================  =========================
north and south ports and first loads over 0.32 ns     165                        0                          0
worst port slew, ``hclk`` aside                         0.504 ns                   0.045 ns                   0.046 ns
port nets that must cross a slice                       163                        0                          0
setup WNS (``core_rst_n`` to ``mem_rsp_ready``)         -68.4 ps                   -78.6 ps                   -97.6 ps
``pwr_sw_en`` setup slack                               +242.9 ps                  +38.4 ps                   +163.1 ps
north and south pins within 2 um of a strap             not measured               28                         0
VDD_SW grid probe at ``g_slice[7]``                     11.83 mV                   11.83 mV                   11.83 mV
=====================================================  =========================  =========================  =========================

The review of the change (rows R4 of the review table) found the ``pwr_sw_en`` register left in mid-spine, a pin-side rule that took either strip, the strips held to 60% only together, pins on strap tracks and a scan pin on the wrong side of its chain. top_place_strips_2 has the fixes: such registers are placed where the strip meets the spine (431 boundary registers, 140 before), each pin group has its strip in the floorplan check, the spine and each strip are held to 60% on their own (north-west 6.8%, the others 2.5 to 4.3%, the spine 26.2%), the pin placer keeps off the straps and uses M5 as well as M7 (63 north pins on M7, 27 on M5), and scan pins follow their chain's ends (``flow/rmc_top/scan_pins.tcl`` moved 2 after global placement).
The floorplan check passes on it, and each of its twelve bad inputs fails.
The setup miss is the reset path to ``mem_rsp_ready`` on the east edge in every run, which the strips do not touch.

Not yet run on the strips: the clock tree (``hclk`` now enters at the north-west corner and runs down the west strip), routing (pin access on M5 and M7 at the strap exclusions), and sign-off. The drop of VDD_AON at the north end of the west strip was estimated at 11.0 mV (1.57%) with the timer's default activity for the strip cells alone, and the spine adds 1 to 2 mV there; sign-off's IR check on a routed strip floorplan is the measure.

The committed flow (acf9e16) was then run on the strips from top_place_23's synthesis, at six threads in a work folder of its own (``TOP_WORK=build/rmc_top_strips``), through global route:

* top_place_24: the same placement as top_place_strips_2 at three threads (setup -97.6 ps at ``mem_rsp_ready`` alone, 431 boundary registers, 2 scan pins moved); the floorplan check passes.
* top_cts_24: 53 clock-gate copies, 138 leaves split with 240 buffers, 2,459 hold buffers to the 10 ps margin; the slices' registers at 641.5 ps against the ungated median of 612.4 ps. ``hclk``'s tree now starts in the west strip.
* top_grt_24: no overflow on any layer (M2 21.81%, M3 22.95%, M4 27.29%, M5 10.58%, M6 21.74%, M7 0.41%), 1,276,176 um, no antenna violation. With placement parasitics in ``func`` at SS: setup -42.2 ps at 7 endpoints (TNS -0.102 ns; ``u_ingress.spine_wdata[31]`` into two slices), hold -19.0 ps (top_grt_23: -14.8 and -5.1 ps).

Its detailed route, which takes about 2 h 10 min, did not fit in the session; the global route is kept in that work folder for the next.
