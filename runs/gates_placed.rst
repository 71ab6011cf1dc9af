Gate-level simulations of the placed netlists
=============================================

The three gate-level checks of the project (``tests/gates/run.sh``) ran on netlists written from the placed databases, the slice of ``slice_route_4`` and the top of ``top_place_15``, because neither level had a routed netlist yet.
The scan and power-down checks pass, and the reset check fails on ``scan_out``.
The summaries are in ``runs/gates/``.
The scan, reset and power-down checks also ran with the slice netlist after its global route and gave the same results.

* Scan shift (Verilator, 8 minutes, 7.5 of them building): all 37 chains shift at the length and polarity traced from the netlist, 2,006 or 2,005 flops in each slice chain and 4,680, 4,679, 4,680, 4,679 and 101 in the top's.
  Every one of the 8,022 slice and 18,819 top scan flops is on a chain.
* Reset (Icarus, four-state, 4.5 minutes): 17 of 18 output groups are known after reset, and the host port opens at cycle 206.
  ``scan_out`` is unknown in functional mode: bits 32 to 36 from cycle 5, and bits 2 and 3 of every slice from cycle 136, when the clamps open.
  Those chains end on flops without a reset (``u_ahb_slave.read_data[10]``, FIFO and ingress words at the top, table data in the slices).
  Either ending each chain on a flop with a reset or gating ``scan_out`` with ``test_mode`` would fix it. The second is an RTL change and is not made yet.
* Power-down (Icarus, four-state, 12.5 minutes): the rail is modelled from ``pwr_sw_en`` (``pwr_sw_good`` 150 ns later, collapse 100 ns after it falls, every slice state element unknown at the collapse).
  A commanded power-off and on and an unannounced loss of ``pwr_sw_good`` both pass: no unknown reached a top output or one of the 10,332 and 15,714 always-on state elements judged in the two windows, and all 72 host requests after power-on completed with correct data.
* Must-fail cases: a slice flop with its scan enable tied low breaks chain 2 of every slice, a missing ``hresetn`` leaves ``ahb_hreadyout`` unknown, and one bypassed clamp (``rsp_valid`` of slice 5) puts an unknown into an always-on clock gate of the return FIFO. All three fail the checks as they must.

Not judged: always-on FIFO storage that was never written since power-up (3,300 to 8,600 elements), internal flops in the reset check, and a power-off with requests in flight.
Zero-delay races between flops behind clock buffers made the first scan run measure chains at half their length, so the flop models are clocked processes in Verilator and have a 10 ps output delay in Icarus.
