export TOP_FLOW := $(realpath $(dir $(DESIGN_CONFIG)))
REPO     := $(realpath $(TOP_FLOW)/../..)
export COMMON_FLOW := $(REPO)/flow/common

export DESIGN_NAME     = rmc_top
export DESIGN_NICKNAME = rmc_top
export PLATFORM        = asap7

# SLICE VIEWS
# rules.mk names the slice flow's abstract, or the stand-in from slice_abstract.py while there is none.
SLICE_VIEWS    ?= $(REPO)/build/rmc_slice/results/asap7/rmc_slice/base
SLICE_LEF      ?= $(SLICE_VIEWS)/rmc_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/rmc_slice_slow.lib
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/rmc_slice_fast.lib

export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_LIB_SLOW)

# SYNTHESIS
# Flat, with ABC's delay script and no adder map. The top is flops, FIFO multiplexers and compares,
# and the slice's -noabc and hierarchical settings gave 5,000 more cells here than the size check
# allows (top_synthesis run record).
export VERILOG_FILES = $(REPO)/rtl/rmc_pkg.sv \
                       $(sort $(wildcard $(REPO)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(REPO)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(COMMON_FLOW)/synth_check.tcl
export POST_SYNTH_TCL     = $(COMMON_FLOW)/synth_report.tcl
export SDC_FILE           = $(TOP_FLOW)/rmc_top.sdc
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         =
export ABC_AREA           = 0
export SYNTH_HIERARCHICAL = 0
# Any value here replaces the flow's Kogge-Stone carry map, so that Yosys keeps its own Brent-Kung
# one and the compares take fewer cells. -booth acts only on multipliers, and the top has none.
export SYNTH_OPERATIONS_ARGS = -booth

# TIMING CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST)

# FLOORPLAN
# Die from two rows of four slices around an 80 um spine, derived in the floorplan run record.
# floorplan.tcl places the slices and keeps rows only in the spine, where the top's cells live.
export DIE_AREA  = 0 0 586.0 488.4
export CORE_AREA = 1.08 1.08 584.92 487.32
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
# Synthesis buffers are dropped rather than repaired at the floorplan: on wire-load estimates the
# repair ran for many minutes, and placement redoes it.
export REMOVE_ABC_BUFFERS = 1
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# POWER GRID
export PDN_TCL      = $(TOP_FLOW)/grid.tcl
export POST_PDN_TCL = $(TOP_FLOW)/post_grid.tcl
export BUMP_MAP     = $(TOP_FLOW)/bumps.csv

# PLACEMENT
# The spine rows are about a quarter full, so routability-driven placement only costs time.
export PLACE_DENSITY          = 0.45
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN      = 1
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export SKIP_REPORT_METRICS    = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
# Pins are placed after the chains are cut, so that pins.tcl finds the ends of each chain.
export PRE_IO_PLACEMENT_TCL   = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H            = M4 M6
export IO_PLACER_V            = M5 M7
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/post_global_place.tcl
# Fanout trees (flow/common/test_fanout.tcl) keep each first-level group within 60 um and on one
# side of the keep-out.
export FANOUT_TREE_SPAN       = 60
export PRE_RESIZE_TCL         = $(TOP_FLOW)/pre_resize.tcl

# CLOCK TREE AND REPAIR
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
# Slew is repaired to 70% of Liberty's limit. With sign-off's extraction 34 of the 191 slew misses at
# SS were inputs of buffers that repair had placed within the limit (run rmc_top_route10c), and its
# M7 reads about four times the flow's resistance per um on the port nets.
export SLEW_MARGIN            = 30
export FLOW_SDC               = $(SDC_FILE)
export PRE_CTS_TCL            = $(COMMON_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(COMMON_FLOW)/post_cts.tcl
# Clock gates and slices moved within the tree so that the registers behind them arrive with the
# top's ungated registers (clock_balance.tcl).
export CLOCK_BALANCE_TCL       = $(TOP_FLOW)/clock_balance.tcl
export CLOCK_BALANCE_SLICE_LIB = $(SLICE_LIB_SLOW)
export CLOCK_BALANCE_REPORT    = $(REPORTS_DIR)/clock_balance.txt
# Clock gates whose registers spread over more than 60 um are copied, one copy a stretch, before the
# tree (clock_gate_split.tcl). The slices stay off the clock while the tree is built and get a tree of
# their own after it (slice_clock.tcl), and the top's clk chains are stitched again by branch
# (scan_order.tcl). Hold repair then needs 2,560 buffers, against 17,589 in top_cts_7 (run top_cts_12).
export CLOCK_GATE_SPLIT_TCL = $(TOP_FLOW)/clock_gate_split.tcl
export CTS_DETACH_MASTERS   = rmc_slice
export SLICE_CLOCK_TCL      = $(TOP_FLOW)/slice_clock.tcl
export SCAN_ORDER_TCL       = $(TOP_FLOW)/scan_order.tcl
export REPAIR_MAX_PASSES    = 40000
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Leaves wider than this many um are split after the tree's own stages (flow/common/post_cts.tcl):
# on top_cts_14's tree 144 of 1,499 leaves spread wider than 30 um, up to 136 um behind the ingress
# buffers' gates, like the slice's leaves that gave 106.6 ps of clock slew. The slices' H stays as laid.
export CLOCK_LEAF_SPAN       ?= 30
export CLOCK_LEAF_SKIP        = slice_clock_*
export CLOCK_LEAF_DUMMY       = 1
# The tree builder keeps its default of a macro tree for the clock gates. One tree for all
# (-no_insertion_delay, run top_cts_8) spread the ungated registers over 433 to 574 ps, and after the
# clock-balance stage 18,068 endpoints missed hold, against 16,358 with the default (top_cts_7).

# ROUTING
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# Hold is repaired again once the nets have a global route (post_global_route.tcl).
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl
export GRT_HOLD_MAX_PASSES  ?= 5000
# Before it, the clock edits of eco_clock.tcl, slew repair, and setup repair in the func mode. In
# rmc_top_close the host response registers' gate arrived 116.6 ps early at SS and the worst setup
# paths (-55.2 ps) started at one late launch; the ECO's edits mended both (eco1), but its detailed
# route could not settle.
export GRT_CLOCK_EDIT_TCL   ?= $(TOP_FLOW)/eco_clock.tcl
export GRT_REPAIR_DESIGN    ?= 1
export GRT_SETUP_MAX_PASSES ?= 500
export GRT_SETUP_MARGIN     ?= 10
# The repair after global route worked on all 7,449 setup endpoints at a pass every few seconds (run
# top_route_7: 430 passes in 17 minutes, the worst at -72 ps on the pwr_sw_good input path, which
# cells can't shorten). The last repairs are left to the scripted ECO stage on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
# The router runs to its own end (no bound on its passes). The first pass alone took 79 minutes at
# eight threads and left 26,837 violations (run top_route_9, bounded at two passes and stopped).

# FINISH
# The platform gives M8 and M9 no resistance, which stops the final report's extraction and drop
# analysis. Sign-off runs its own drop analysis from the bumps, so the flow's is left out.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/pre_final_report.tcl
export PWR_NETS_VOLTAGES    =
export GND_NETS_VOLTAGES    =
export ADDITIONAL_GDS       = $(REPO)/build/rmc_slice/results/asap7/rmc_slice/base/6_final.gds
export GDS_ALLOW_EMPTY      = fakeram.*
