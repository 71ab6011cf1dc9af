RMC_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW := $(RMC_ROOT)/flow/rmc_slice
COMMON     := $(RMC_ROOT)/flow/common

export PLATFORM        = asap7
export DESIGN_NAME     = rmc_slice
export DESIGN_NICKNAME = rmc_slice

# SYNTHESIS
# SLICE_RTL_ROOT can point at a frozen copy of rtl/, so that edits during a run don't restart it.
SLICE_RTL_ROOT ?= $(RMC_ROOT)
SLICE_RTL ?= $(filter-out %_pkg.sv,$(sort $(wildcard $(SLICE_RTL_ROOT)/rtl/slice/*.sv)))
export VERILOG_FILES = $(SLICE_RTL_ROOT)/rtl/rmc_pkg.sv \
                       $(SLICE_RTL_ROOT)/rtl/slice/rmc_slice_pkg.sv \
                       $(SLICE_RTL_ROOT)/rtl/common/rmc_clock_gate.sv \
                       $(SLICE_RTL_ROOT)/rtl/common/rmc_data_ram.sv \
                       $(SLICE_RTL_ROOT)/rtl/common/rmc_tag_ram.sv \
                       $(SLICE_RTL_ROOT)/rtl/common/rmc_fifo.sv \
                       $(SLICE_RTL)
export SDC_FILE              = $(SLICE_FLOW)/rmc_slice.sdc
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_CANONICALIZE_TCL = $(COMMON)/synth_check.tcl
export POST_SYNTH_TCL        = $(COMMON)/synth_report.tcl
export CORNER                = WC
# LVT comes first because the first Vt named gives the flops and the clock buffers. Without the
# stock adder map and with -noabc the netlist is faster at this size, for more cells.
export ASAP7_USE_VT          = LVT RVT SLVT
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# MACROS AND CORNERS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
SLICE_MACRO_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export ADDITIONAL_LIBS = $(SLICE_MACRO_LIBS)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SLICE_MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SLICE_MACRO_LIBS)

# FLOORPLAN
SLICE_CORE_WIDTH  ?= 134.028
SLICE_CORE_HEIGHT ?= 197.1
SLICE_MARGIN      := 1.08
export DIE_AREA  = 0 0 $(shell echo "$(SLICE_CORE_WIDTH) + 2 * $(SLICE_MARGIN)" | bc) $(shell echo "$(SLICE_CORE_HEIGHT) + 2 * $(SLICE_MARGIN)" | bc)
export CORE_AREA = $(SLICE_MARGIN) $(SLICE_MARGIN) $(shell echo "$(SLICE_CORE_WIDTH) + $(SLICE_MARGIN)" | bc) $(shell echo "$(SLICE_CORE_HEIGHT) + $(SLICE_MARGIN)" | bc)
export POST_FLOORPLAN_TCL  = $(COMMON)/scan_swap.tcl
export IO_CONSTRAINTS      = $(SLICE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(SLICE_FLOW)/pdn.tcl
# The tag SRAMs' vias get M4 pads of three widths (tag_vias.tcl).
export POST_PDN_TCL        = $(SLICE_FLOW)/tag_vias.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export IO_PLACER_H         = M4
export IO_PLACER_V         = M3 M5

# PLACEMENT
# The cells grow by about half after global placement (tree, repairs, hold buffers). At a density of
# 0.62 they filled the column between the SRAMs and left its top and the bottom corners empty, and
# detailed routing took 2 h 44 min (slice_route_5); 0.55 spreads them over more of the free area.
export PLACE_DENSITY                 = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(COMMON)/post_global_place.tcl
export SCAN_CHAINS                   = 4
export SCAN_PORT_BUFFER              = BUFx2_ASAP7_75t_L
# Flat timing reads hold a few ps worse inside a slice than the slice alone, so hold is repaired to
# 10 ps. A margin of 20 ps took 8,124 buffers for 8,022 flops, mostly on scan links (run slice_route_1).
export HOLD_SLACK_MARGIN             = 10
export SETUP_SLACK_MARGIN            = 0
export TNS_END_PERCENT               = 100
# Slew is repaired to 80% of Liberty's limit: with sign-off's extraction the loads of three nets that
# repair had left within the limit read up to 0.396 ns against 0.32 (run slice_swap_7).
export SLEW_MARGIN                   = 20

# CLOCK TREE
# Repair waits for the hook, which reads the SDC again once port delays can follow the tree. The flow
# has unset SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC               = $(SDC_FILE)
export PRE_CTS_TCL            = $(COMMON)/pre_cts.tcl
export POST_CTS_TCL           = $(COMMON)/post_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Leaves wider than this many um are split after the tree (flow/common/post_cts.tcl).
export CLOCK_LEAF_SPAN       ?= 30

# ROUTING
export SKIP_REPORT_METRICS    = 1
# Clock leaves and signal nets that the stock repair leaves near the limits are mended on the global
# route's estimates, before detailed routing (flow/rmc_slice/grt_electrical.tcl).
export POST_GLOBAL_ROUTE_TCL  = $(SLICE_FLOW)/grt_electrical.tcl
export GRT_CLOCK_SLEW        ?= 0.070
export GRT_CLOCK_STEPS       ?= 1
export GRT_SLEW_MARGIN       ?= 20
export GRT_ELECTRICAL_REPORT ?= 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# GDS
# The platform ships no layout of the fakeram macros, so their cells stay empty in the merged GDS.
export GDS_ALLOW_EMPTY        = fakeram.*
