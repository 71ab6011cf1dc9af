include = "signoff/rmc_top.limits.toml"
design = "designs/rmc_top.json"
patience = 3

# The slice flow's abstract by default; -D slice_views=build/rmc_top/slice_abstract names the stand-in
# that the top flow writes while the slice is not routed.
# -D top_work=FOLDER names another work folder of the top flow (its TOP_WORK).
[vars]
slice_views = "build/rmc_slice/results/asap7/rmc_slice/base"
top_work = "build/rmc_top"

[files]
synth = "$top_work/results/asap7/rmc_top/base/1_2_yosys.v"
odb = "$top_work/results/asap7/rmc_top/base/6_final.odb"
gds = "$top_work/results/asap7/rmc_top/base/6_final.gds"

# MACROS
[[macro]]
name = "rmc_slice"
lef = "$slice_views/rmc_slice.lef"
gds = "build/rmc_slice/results/asap7/rmc_slice/base/6_final.gds"
lib = { slow = "$slice_views/rmc_slice_slow.lib", typical = "$slice_views/rmc_slice_typ.lib", fast = "$slice_views/rmc_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# PORT BUDGETS BEYOND THE SPECIFICATION'S
[[timing.port]]
name = ["rst_n"]
modes = ["func", "capture"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["hresetn"]
modes = ["func", "capture"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_*", "test_mode", "pwr_sw_en"]
modes = ["func", "capture"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# MODES
[[mode]]
name = "func"
sdc = ["flow/rmc_top/rmc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rmc_top/rmc_top.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/rmc_top/rmc_top.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's flops are swapped to scan flops at the floorplan and stitched into chains 32 to 36 after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the AHB slave tells transfers by HTRANS[1] alone: IDLE and BUSY (HTRANS[1] = 0) carry no transfer and get the OKAY response without wait states, NONSEQ and SEQ (HTRANS[1] = 1) each carry one"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["pwr_sw_good"]
reason = "VDD_SW in regulation, from the board regulator without a clock; two-flop synchronizer in the power sequencer"

[[crossing]]
scheme = "synchroniser"
from = ["*bridge_req", "*bridge_ack", "*bridge_link", "*bridge_link_ack"]
reason = "request and acknowledge of the four-phase AHB register handshake, and the AHB slave's link and the register block's echo of it, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*bridge_word*", "*bridge_write", "*bridge_wdata*", "*bridge_rdata*", "*bridge_error"]
reason = "loaded in the edge that raises the request or acknowledge of its phase, or earlier, and held while that signal is raised, through either reset; read only after the phase is seen through its synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_slice[*].u_slice.scan_in"]
reason = "scan data: the slices' scan_in pins reach only SI pins, which scan_en at 0 leaves unselected in func and capture; the SDC drops their setup paths there, and the chains shift only in shift mode"

[[crossing]]
scheme = "static"
from = ["g_slice[*].u_slice.mreq_entry[3]", "g_slice[*].u_slice.mreq_entry[4]"]
reason = "constant 0: a slice numbers its table entries 0 to 7 (TABLE_DEPTH 8) in a five-bit field, so synthesis ties the upper two bits and the slice's timing view has no clock arc for them"

# HAND-OFF VIEWS
# make handoff writes them from the final databases, and make handoff-views copies them into views/.
[[rebuilt]]
committed = "views/rmc_top/*.lef"
built = "build/handoff/rmc_top/*.lef"

[[rebuilt]]
committed = "views/rmc_top/*.lib"
built = "build/handoff/rmc_top/*.lib"

[[rebuilt]]
committed = "views/rmc_top/*.sdc"
built = "build/handoff/rmc_top/*.sdc"

[[rebuilt]]
committed = "views/rmc_top/*.upf"
built = "build/handoff/rmc_top/*.upf"
