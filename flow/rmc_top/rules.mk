TOP_CONFIG   := $(CURDIR)/flow/rmc_top/config.mk
TOP_WORK     ?= $(CURDIR)/build/rmc_top
TOP_RESULTS   = $(TOP_WORK)/results/asap7/rmc_top/base
TOP_REPORTS   = $(TOP_WORK)/reports/asap7/rmc_top/base
TOP_THREADS  ?= 4
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# SLICE VIEWS
# The routed slice's views are used once they exist, else those after the slice's clock tree, else
# the placed slice's. Before any, a stand-in of the slice outline and port list is written into the
# build folder.
TOP_SLICE_ROUTED = $(CURDIR)/build/rmc_slice/results/asap7/rmc_slice/base
TOP_SLICE_CTS    = $(CURDIR)/build/rmc_slice/views_cts
TOP_SLICE_PLACED = $(CURDIR)/build/rmc_slice/views_place
TOP_SLICE_VIEWS ?= $(or $(patsubst %/rmc_slice.lef,%,$(firstword $(wildcard $(TOP_SLICE_ROUTED)/rmc_slice.lef $(TOP_SLICE_CTS)/rmc_slice.lef $(TOP_SLICE_PLACED)/rmc_slice.lef))),$(TOP_WORK)/slice_abstract)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) OR_SEED=1 DONT_USE_CELLS="$(TOP_DONT_USE)" \
	SLICE_VIEWS=$(TOP_SLICE_VIEWS)

TOP_OPENROAD = openroad -no_init -no_splash -exit -threads $(TOP_THREADS)
TOP_SLOW_LIBS = $$($(TOP_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')

.PHONY: top-eco top-slice-abstract top-slice-same top-synth top-floorplan top-place top-cts top-grt top-route top-final top-floorplan-again top-place-again
.PHONY: top-eco top-reroute top-cts-again top-grt-again top-route-again top-drt-again top-final-again top-check top-outputs top-cases top-upf
.PHONY: top-grid-eco top-grid-cases top-timing top-early top-early-synth top-picture top-route-picture top-bumps

# FLOW
top-slice-abstract:
	$(if $(filter $(TOP_WORK)/slice_abstract,$(TOP_SLICE_VIEWS)),python3 flow/rmc_top/slice_abstract.py --out $(TOP_SLICE_VIEWS))

# Synthesis writes the slice's LEF into its database (1_synth.odb), and every later stage keeps that
# master, whatever views it is given: top_route_22 was placed and routed on the stand-in's pins, since
# its synthesis ran before the slice had any view. Synthesis records the LEF it read, and the
# floorplan stops while TOP_SLICE_VIEWS names another (top-slice-same).
TOP_SLICE_STAMP = $(TOP_WORK)/slice_lef_at_synthesis.md5

top-synth: top-slice-abstract
	TMPDIR=/tmp $(TOP_ORFS) synth
	md5sum < $(TOP_SLICE_VIEWS)/rmc_slice.lef > $(TOP_SLICE_STAMP)

top-slice-same:
	@test -s $(TOP_SLICE_STAMP) || { echo "top-slice-same: $(TOP_SLICE_STAMP) is missing: synthesize the top again"; exit 1; }
	@test "$$(md5sum < $(TOP_SLICE_VIEWS)/rmc_slice.lef)" = "$$(cat $(TOP_SLICE_STAMP))" || \
		{ echo "top-slice-same: $(TOP_SLICE_VIEWS)/rmc_slice.lef is not the LEF that synthesis read: synthesize the top again"; exit 1; }

top-floorplan: top-synth top-slice-same
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-cts: top-place
	$(TOP_ORFS) cts

# Global route alone, to judge the tree and the congestion before the long detailed route
top-grt: top-cts
	$(TOP_ORFS) grt

top-route: top-cts
	$(TOP_ORFS) route

top-final: top-route
	$(TOP_ORFS) finish

# Stages again from a kept database, without the dependency checks of the targets above
top-floorplan-again: top-slice-same
	$(TOP_ORFS) do-floorplan

top-place-again:
	$(TOP_ORFS) do-place

top-cts-again:
	$(TOP_ORFS) do-cts

top-route-again:
	$(TOP_ORFS) do-route

# Global route alone from the kept tree (4_cts.odb)
top-grt-again:
	$(TOP_ORFS) do-5_1_grt

# Detailed route alone from the kept global route (5_1_grt.odb), once top-grt has been judged
top-drt-again:
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final-again:
	$(TOP_ORFS) do-finish do-gds

# Scripted ECO on the routed database (flow/common/eco.tcl): repair, legalise, route the touched
# nets again; then top-final-again finishes from it. The repairs time the func mode, as sign-off
# does: the flow's own mode leaves scan_en and test_mode free, and with extracted parasitics their
# trees into the clock gates' SE pins read 21,494 setup misses that no sign-off mode has (run
# top_eco_11, stopped). Hold on the scan links is timed in func mode too. TOP_ECO_SPEF names a
# sign-off run's parasitics folder; TOP_ECO_PORT_WIDE=1 widens the north and south input nets,
# TOP_ECO_PORT_BUFFERS=1 gives every port a buffer of its own (and timing repair may then remove no
# buffer), and TOP_ECO_REPAIR=0 leaves the repairs out.
TOP_ECO_SPEF ?= $(CURDIR)/build/signoff/rmc_top/parasitics
TOP_ECO_PORT_WIDE ?= 0
TOP_ECO_REPAIR ?= 1
TOP_ECO_PORT_BUFFERS ?= 1
# Hold repair on the routed top took TNS from -6.3 ns to -0.06 ns in about 1,700 passes and then
# held its worst endpoint for over a thousand more (top_eco_23, stopped), so the passes are bounded.
TOP_ECO_MAX_PASSES ?= 2000
# The ECO reads sign-off's extraction, so its hold slack is sign-off's on every net it leaves alone. With
# the tree stage's 15 ps margin, 3,522 endpoints of top_route_23 were under it against 439 that miss
# at FF, and the repair put 4,421 new hold buffers into the routed top, whose nets the router then
# could not settle in the session (top_eco_23).
TOP_ECO_HOLD_MARGIN ?= 5
# Repairs estimate changed nets from their placement: read from global routes, the repair stopped on a
# routed net of rmc_top_close (RSZ-0074). TOP_ECO_TIMING_TCL names edits that need the extracted
# timing (eco1 took flow/rmc_top/eco_clock.tcl, which the global-route stage now makes).
TOP_ECO_ESTIMATE ?= placement
TOP_ECO_TIMING_TCL ?=
# TOP_ECO_DESIGN_TCL adds design edits after eco_ports.tcl: eco_slice_master.tcl gives the slices the
# master of TOP_ECO_SLICE_LEF (default the slice views' LEF). TOP_ECO_ROUTE_TOUCHED=1 routes only the
# nets that the ECO touched (flow/common/eco.tcl, ECO_ROUTE_TOUCHED). ECO_CLOCK_LEAF_MOVES, for
# eco_clock_leaf.tcl, passes through the environment.
TOP_ECO_DESIGN_TCL ?=
TOP_ECO_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/rmc_slice.lef
TOP_ECO_ROUTE_TOUCHED ?= 0
# TOP_ECO_HELD_ROUTE=1 routes in a session of its own with every untouched routed net held
# (flow/common/eco_route.py).
TOP_ECO_HELD_ROUTE ?= 0
top-eco:
	SIGNOFF_MODE=func ECO_SPEF_DIR=$(TOP_ECO_SPEF) \
	ECO_DESIGN_TCL="$(CURDIR)/flow/rmc_top/eco_ports.tcl $(TOP_ECO_DESIGN_TCL)" ECO_SLICE_LEF=$(TOP_ECO_SLICE_LEF) \
	ECO_ROUTE_TOUCHED=$(TOP_ECO_ROUTE_TOUCHED) ECO_HELD_ROUTE=$(TOP_ECO_HELD_ROUTE) \
	ECO_ESTIMATE=$(TOP_ECO_ESTIMATE) ECO_TIMING_TCL="$(TOP_ECO_TIMING_TCL)" \
	ECO_PORT_WIDE=$(TOP_ECO_PORT_WIDE) ECO_PORT_BUFFERS=$(TOP_ECO_PORT_BUFFERS) ECO_REPAIR=$(TOP_ECO_REPAIR) \
	ECO_MAX_PASSES=$(TOP_ECO_MAX_PASSES) ECO_SETUP_MARGIN=10 SKIP_BUFFER_REMOVAL=1 \
	sh flow/common/eco_attempts.sh $(TOP_REPORTS)/eco_unroute_nets.txt 4 \
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco HOLD_SLACK_MARGIN=$(TOP_ECO_HOLD_MARGIN)
ifeq ($(TOP_ECO_HELD_ROUTE),1)
	$(call eco_held_route,$(TOP_RESULTS),$(TOP_REPORTS),$(TOP_WORK)/logs/asap7/rmc_top/base,$(TOP_THREADS),OR_SEED=1)
endif

# The nets of routing markers (a sign-off run's routing list, or the held route's own report) laid
# again on the routed top, the rest held (reroute_markers in flow/common/rules.mk); then top-final-again.
TOP_REROUTE_FROM ?= $(CURDIR)/build/signoff/rmc_top/routing/violations.txt
top-reroute:
	$(call reroute_markers,$(TOP_RESULTS),$(TOP_REPORTS),$(TOP_WORK)/logs/asap7/rmc_top/base,$(TOP_THREADS),$(TOP_REROUTE_FROM),OR_SEED=1)

# CHECKS
TOP_CHECK = PLACED_DB=$(TOP_RESULTS)/3_place.odb $(TOP_OPENROAD) flow/rmc_top/check_floorplan.tcl

top-check:
	$(TOP_CHECK)

# Every output port from a boundary register beside its pin (output_drivers.tcl), on the placed top
TOP_OUTPUTS_REPORT ?= $(TOP_REPORTS)/output_drivers.txt
top-outputs:
	PLACED_DB=$(TOP_RESULTS)/3_place.odb REPORT=$(TOP_OUTPUTS_REPORT) $(TOP_OPENROAD) flow/rmc_top/output_drivers.tcl

# Every case breaks one rule on a copy of the design in memory, and the check must fail on it.
top-cases:
	@for case in tests/cases/flow_top_*.tcl; do \
		case $$case in *upf*) continue ;; esac; \
		echo "== $$case"; \
		if BREAK_TCL=$$case $(TOP_CHECK) > $(TOP_WORK)/case.log 2>&1; then \
			cat $(TOP_WORK)/case.log; echo "$$case: the check passed a broken floorplan"; exit 1; \
		fi; \
		grep '^FAIL' $(TOP_WORK)/case.log; \
	done
	@for case in tests/cases/flow_top_upf_*.tcl; do \
		echo "== $$case"; \
		if UPF=flow/rmc_top/rmc_top.upf BREAK_TCL=$$case $(TOP_UPF_CHECK) > $(TOP_WORK)/case.log 2>&1; then \
			cat $(TOP_WORK)/case.log; echo "$$case: the isolation check passed a broken netlist"; exit 1; \
		fi; \
		grep '^FAIL' $(TOP_WORK)/case.log; \
	done

TOP_UPF_CHECK = SYNTH_DB=$(TOP_RESULTS)/1_synth.odb $(TOP_OPENROAD) flow/rmc_top/check_upf.tcl

top-upf:
	UPF=flow/rmc_top/rmc_top.upf $(TOP_UPF_CHECK)

# TOP_TIMING_DB names another stage's database; TOP_TIMING_PROPAGATED=1 times it on the built tree.
TOP_TIMING_DB ?= $(TOP_RESULTS)/3_place.odb
TOP_TIMING_PROPAGATED ?= 0
top-timing:
	PLACED_DB=$(TOP_TIMING_DB) PROPAGATED_CLOCKS=$(TOP_TIMING_PROPAGATED) SDC=flow/rmc_top/rmc_top.sdc COMMON_FLOW=flow/common \
		CELL_MIX=$(TOP_REPORTS)/place_cell_mix.txt LIBS="$(TOP_SLOW_LIBS)" \
		$(TOP_OPENROAD) flow/rmc_top/placed_timing.tcl

# The stand-in views are named on the command line while the slice flow has none.
TOP_SIGNOFF_VIEWS = $(if $(filter $(TOP_SLICE_ROUTED),$(TOP_SLICE_VIEWS)),,-D slice_views=$(patsubst $(CURDIR)/%,%,$(TOP_SLICE_VIEWS)))

top-early:
	signoff run signoff/rmc_top.toml --early $(TOP_RESULTS)/3_place.odb $(TOP_SIGNOFF_VIEWS)

top-early-synth:
	signoff run signoff/rmc_top.toml --early $(TOP_RESULTS)/1_2_yosys.v $(TOP_SIGNOFF_VIEWS)

top-route-picture:
	PLACED_DB=$(TOP_RESULTS)/6_final.odb PICTURE=$(CURDIR)/runs/top_route.png QT_QPA_PLATFORM=offscreen \
		$(TOP_OPENROAD) flow/common/layout_picture.tcl

top-picture:
	echo 'read_db $(TOP_RESULTS)/3_place.odb; write_def $(TOP_WORK)/3_place.def' | $(TOP_OPENROAD)
	klayout -zz -r flow/rmc_top/picture.py -rd def_file=$(TOP_WORK)/3_place.def -rd png=runs/top_place.png \
		-rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(TOP_SLICE_VIEWS)/rmc_slice.lef"

top-bumps:
	python3 flow/rmc_top/bumps.py flow/rmc_top/bumps.csv

# Grid probe (flow/rmc_top/grid_probe.tcl): VDD_SW's static drop at the slices on the tapped
# floorplan, for comparing grids before placement. TOP_PROBE_PDN names another grid script.
TOP_PROBE_PDN ?= flow/rmc_top/grid.tcl
TOP_PROBE_OUT ?= $(TOP_WORK)/grid_probe
.PHONY: top-grid-probe
top-grid-probe:
	mkdir -p $(TOP_PROBE_OUT)
	PROBE_DB=$(TOP_RESULTS)/2_3_floorplan_tapcell.odb PDN_TCL=$(TOP_PROBE_PDN) POST_PDN_TCL=flow/rmc_top/post_grid.tcl \
		BUMP_MAP=flow/rmc_top/bumps.csv CORE_AREA="$$(sed -n 's/^export CORE_AREA *= *//p' flow/rmc_top/config.mk)" PROBE_OUT=$(TOP_PROBE_OUT) \
		openroad -no_init -no_splash -exit -threads 1 flow/rmc_top/grid_probe.tcl > $(TOP_PROBE_OUT)/probe.log 2>&1; \
		status=$$?; grep '^PROBE' $(TOP_PROBE_OUT)/probe.log; test $$status -eq 0 && ! grep -q '^PROBE ERROR' $(TOP_PROBE_OUT)/probe.log

# Net names (flow/common/net_names.tcl): a net that bears an instance's name gets NAME_net on the
# routed database, which changes no wire; top-final-again then writes the final stage from it.
.PHONY: top-net-names
# The bump grid of the current flow (bump_grid.tcl) on a top routed before it, in place on
# 5_route.odb after a copy is kept as 5_route_pre_grid.odb; top-final-again then writes the final
# stage and the GDS. M8 and M9 carry no signal.
top-grid-eco:
	test -f $(TOP_RESULTS)/5_route_pre_grid.odb || cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_pre_grid.odb
	GRID_ECO_IN=$(TOP_RESULTS)/5_route_pre_grid.odb GRID_ECO_OUT=$(TOP_RESULTS)/5_route.odb \
		BUMP_MAP=$(CURDIR)/flow/rmc_top/bumps.csv $(TOP_OPENROAD) flow/rmc_top/grid_eco.tcl

# The bad inputs that the bump grid ECO must stop on, on the top's kept global route.
top-grid-cases:
	@for case in tests/cases/grid_top_*.tcl; do \
		echo "== $$case"; \
		if GRID_ECO_CASE=$$case GRID_ECO_IN=$(TOP_RESULTS)/5_1_grt.odb GRID_ECO_OUT=$(TOP_WORK)/grid_case.odb \
			BUMP_MAP=$(CURDIR)/flow/rmc_top/bumps.csv $(TOP_OPENROAD) flow/rmc_top/grid_eco.tcl > $(TOP_WORK)/case.log 2>&1; then \
			echo "$$case: the grid ECO passed a bad input"; exit 1; \
		fi; \
		grep -i 'error' $(TOP_WORK)/case.log | head -2; \
	done

top-net-names:
	NET_NAMES_DB=$(TOP_RESULTS)/5_route.odb $(TOP_OPENROAD) flow/common/net_names.tcl

# Threshold-voltage swap on the routed top (flow/common/vt_swap.tcl), as the slice's: timed with
# sign-off's extraction (TOP_SWAP_PARASITICS, a `signoff run` parasitics folder), the slices by their
# views; the routing stands, and top-final-again writes the final stage from 5_route.odb. TOP_SWAP_IN
# names the routed database that the swap reads and never writes, so that it can run again.
TOP_SWAP_PARASITICS ?= $(CURDIR)/build/signoff/rmc_top/parasitics
TOP_SWAP_IN ?= $(TOP_RESULTS)/5_3_fillcell.odb
TOP_FAST_LIBS = $$($(TOP_ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')
TOP_SWAP = ECO_IN=$(TOP_SWAP_IN) ECO_OUT=$(TOP_RESULTS)/5_route.odb \
	SDC=flow/rmc_top/rmc_top.sdc SWAP_TABLE=$(TOP_REPORTS)/vt_swap_hold.txt \
	SWAP_LIST=$(TOP_REPORTS)/vt_swap_list.txt SWAP_REPORT=$(TOP_REPORTS)/vt_swap.txt

.PHONY: top-vt-swap
top-vt-swap:
	rm -f $(TOP_REPORTS)/vt_swap.txt
	$(call vt_swap,$(TOP_SWAP),$(TOP_SLOW_LIBS),$(TOP_FAST_LIBS),$(TOP_SWAP_PARASITICS),$(TOP_OPENROAD))
