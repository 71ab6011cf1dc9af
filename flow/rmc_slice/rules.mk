SLICE_WORK    := $(CURDIR)/build/rmc_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/rmc_slice/base
SLICE_REPORTS := $(SLICE_WORK)/reports/asap7/rmc_slice/base
SLICE_THREADS ?= 4

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line. DFFHQx4 has no scan
# twin; without it every flop maps to DFFHQN, which the scan swap turns into SDFH.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/rmc_slice/config.mk \
	WORK_HOME=$(SLICE_WORK) \
	NUM_CORES=$(SLICE_THREADS) \
	DONT_USE_CELLS="$(SLICE_DONT_USE)" \
	$(SLICE_FLOW_ARGS)

SLICE_OPENROAD = openroad -no_init -no_splash -exit -threads $(SLICE_THREADS)

.PHONY: slice-tag-vias slice-tag-cases slice-vt-swap slice-eco slice-eco-electrical slice-reroute slice-synth slice-floorplan slice-gp slice-place slice-cts slice-route slice-final slice-cts-again
.PHONY: slice-route-again slice-grt-again slice-final-again slice-abstract slice-cts-views slice-views slice-check slice-check-cases
.PHONY: slice-targets slice-targets-cases slice-cells slice-timing slice-picture slice-route-picture slice-early slice-clean

# FLOW
slice-synth:
	TMPDIR=/tmp $(SLICE_ORFS) synth

slice-floorplan: slice-synth
	$(SLICE_ORFS) floorplan

slice-gp: slice-floorplan
	$(SLICE_ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) slice-check

slice-place: slice-gp
	$(SLICE_ORFS) place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) slice-targets SLICE_STAGE=3_place

slice-cts: slice-place
	$(SLICE_ORFS) cts

slice-route: slice-cts
	$(SLICE_ORFS) route

slice-final: slice-route
	$(SLICE_ORFS) finish

# Stages again from a kept database, without the dependency checks of the targets above
slice-cts-again:
	$(SLICE_ORFS) do-cts

slice-route-again:
	$(SLICE_ORFS) do-route

# The global route alone, from the clock tree, with its POST_GLOBAL_ROUTE_TCL
# (flow/rmc_slice/grt_electrical.tcl); with GRT_ELECTRICAL_REPORT=1 that hook only reports the worst
# clock leaves and signal pins on the global route's estimates, and GRT_REPORT_PINS names pins to
# print as well.
slice-grt-again:
	$(SLICE_ORFS) do-5_1_grt

slice-final-again:
	$(SLICE_ORFS) do-finish do-gds

# Scripted ECO on the routed database (flow/common/eco.tcl): repair, legalise, route the touched
# nets again; then slice-final-again finishes from it.
slice-eco:
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# Electrical ECO on the routed slice (flow/rmc_slice/eco_electrical.tcl through flow/common/eco.tcl):
# clock leaves whose sinks' slew is high get a larger driver, signal nets a slew repair, and hold a
# repair, all timed on sign-off's extraction (SLICE_ECO_PARASITICS); then slice-final-again.
SLICE_ECO_PARASITICS ?= $(CURDIR)/build/signoff/rmc_slice/parasitics
# A router that stops on a pin without an access point starts a new session (flow/common/eco_attempts.sh).
# SLICE_ECO_HELD_ROUTE=1 routes in a session of its own with every untouched routed net held
# (flow/common/eco_route.py).
SLICE_ECO_HELD_ROUTE ?= 0
slice-eco-electrical:
ifeq ($(SLICE_ECO_HELD_ROUTE),1)
	ECO_SPEF_DIR=$(SLICE_ECO_PARASITICS) ECO_ESTIMATE=placement ECO_HELD_ROUTE=1 ECO_REPAIR=0 ECO_TIMING_TCL=$(CURDIR)/flow/rmc_slice/eco_electrical.tcl \
		$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_electrical
	$(call eco_held_route,$(SLICE_RESULTS),$(SLICE_REPORTS),$(SLICE_WORK)/logs/asap7/rmc_slice/base,$(SLICE_THREADS),)
else
	ECO_SPEF_DIR=$(SLICE_ECO_PARASITICS) ECO_ESTIMATE=placement ECO_ROUTE_TOUCHED=1 ECO_REPAIR=0 ECO_TIMING_TCL=$(CURDIR)/flow/rmc_slice/eco_electrical.tcl \
		sh flow/common/eco_attempts.sh $(SLICE_REPORTS)/eco_unroute_nets.txt 4 \
		$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_electrical
endif

# The nets of a sign-off run's routing markers laid again on the routed slice, the rest held
# (reroute_markers in flow/common/rules.mk); then slice-final-again.
SLICE_REROUTE_FROM ?= $(CURDIR)/build/signoff/rmc_slice/routing/violations.txt
slice-reroute:
	$(call reroute_markers,$(SLICE_RESULTS),$(SLICE_REPORTS),$(SLICE_WORK)/logs/asap7/rmc_slice/base,$(SLICE_THREADS),$(SLICE_REROUTE_FROM),)

# Threshold-voltage swap on the routed slice (flow/common/vt_swap.tcl), timed with sign-off's
# extraction of the routed layout (SLICE_SWAP_PARASITICS, from a `signoff run` on the slice); the
# routing stands, and slice-final-again then writes the final stage from it. The swap reads the
# router's own output (5_3_fillcell.odb), which it never writes, so it can run again.
SLICE_SWAP_PARASITICS ?= $(CURDIR)/build/signoff/rmc_slice/parasitics
SLICE_SWAP = ECO_IN=$(SLICE_RESULTS)/5_3_fillcell.odb ECO_OUT=$(SLICE_RESULTS)/5_route.odb \
	SDC=flow/rmc_slice/rmc_slice.sdc SWAP_TABLE=$(SLICE_REPORTS)/vt_swap_hold.txt \
	SWAP_LIST=$(SLICE_REPORTS)/vt_swap_list.txt SWAP_REPORT=$(SLICE_REPORTS)/vt_swap.txt

# The tag SRAMs' vias of the current grid (tag_vias.tcl) on a slice routed before them, in place on
# 5_route.odb after a copy is kept as 5_route_pre_tag_vias.odb; slice-final-again then writes the
# final stage and the GDS. The vias lie inside the SRAMs, so no wire changes.
slice-tag-vias:
	test -f $(SLICE_RESULTS)/5_route_pre_tag_vias.odb || cp $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route_pre_tag_vias.odb
	DB_EDIT_IN=$(SLICE_RESULTS)/5_route_pre_tag_vias.odb DB_EDIT_OUT=$(SLICE_RESULTS)/5_route.odb \
		DB_EDIT_TCL=flow/rmc_slice/tag_vias.tcl $(SLICE_OPENROAD) flow/common/db_edit.tcl

# The bad input that the tag via swap must stop on, on the routed slice.
slice-tag-cases:
	@for case in tests/cases/vias_slice_*.tcl; do \
		echo "== $$case"; \
		if DB_EDIT_IN=$(SLICE_RESULTS)/5_route_pre_tag_vias.odb DB_EDIT_OUT=$(SLICE_WORK)/tag_case.odb DB_EDIT_TCL=$$case \
			$(SLICE_OPENROAD) flow/common/db_edit.tcl > $(SLICE_WORK)/case.log 2>&1; then \
			echo "$$case: the tag via swap passed a bad input"; exit 1; \
		fi; \
		grep 'ERROR' $(SLICE_WORK)/case.log | head -2; \
	done

slice-vt-swap:
	rm -f $(SLICE_REPORTS)/vt_swap.txt
	$(call vt_swap,$(SLICE_SWAP),$(SLICE_LIBS),$(SLICE_FAST_LIBS),$(SLICE_SWAP_PARASITICS),$(SLICE_OPENROAD))

# CHECKS AFTER GLOBAL PLACEMENT
SLICE_LIBS = $$($(SLICE_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
SLICE_CHECK = PLACED_DB=$(SLICE_RESULTS)/3_3_place_gp.odb LIBS="$(SLICE_LIBS)" $(SLICE_OPENROAD) flow/common/check_placed.tcl

slice-check:
	SDC=flow/rmc_slice/rmc_slice.sdc $(SLICE_CHECK)

# Each bad input must make the check fail; a case that passes stops the target.
slice-check-cases:
	@for bad in tests/cases/flow_slice_*.sdc; do \
		echo "== $$bad"; \
		if SDC=$$bad $(SLICE_CHECK); then echo "$$bad was not caught"; exit 1; fi; \
	done
	@for bad in tests/cases/flow_slice_*.tcl; do \
		echo "== $$bad"; \
		if SDC=flow/rmc_slice/rmc_slice.sdc CHECK_CASE=$$bad $(SLICE_CHECK); then echo "$$bad was not caught"; exit 1; fi; \
	done

# FLOORPLAN AND SCAN TARGETS
# The 52% utilization holds for the finished slice. Placement comes before the clock tree and the
# hold buffers, which the outline allows for, so a placed slice is held to 45 to 56%.
SLICE_STAGE ?= 3_3_place_gp

SLICE_TARGETS = UTILIZATION_PCT="45 56" \
	PIN_EDGE=bottom PIN_SPAN="0 0.5" PIN_LAYERS="M3 M5" SUPPLY_PIN_LAYER=M6 MAX_ROUTING_LAYER=M6 \
	FLOW_MAX_ROUTING_LAYER=$$(sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/rmc_slice/config.mk) \
	MACRO_ORIENT="{fakeram_256x128 x MY R0} {fakeram7_64x28 x R0 R0}" SCAN_CHAINS=4

slice-targets:
	PLACED_DB=$(SLICE_RESULTS)/$(SLICE_STAGE).odb $(SLICE_TARGETS) $(SLICE_OPENROAD) flow/common/check_targets.tcl

# Each bad floorplan must make the target check fail.
slice-targets-cases:
	@for bad in tests/cases/flow_targets_slice_*.tcl; do \
		echo "== $$bad"; \
		if PLACED_DB=$(SLICE_RESULTS)/$(SLICE_STAGE).odb TARGETS_CASE=$$bad $(SLICE_TARGETS) \
			$(SLICE_OPENROAD) flow/common/check_targets.tcl; then echo "$$bad was not caught"; exit 1; fi; \
	done

# CELL MIX AND SLVT SHARE
slice-cells:
	PLACED_DB=$(SLICE_RESULTS)/3_place.odb REPORT=$(SLICE_WORK)/reports/asap7/rmc_slice/base/place_cell_mix.txt \
		$(SLICE_OPENROAD) flow/common/cell_mix_placed.tcl

# PLACED TIMING BY RTL UNIT
slice-timing:
	PLACED_DB=$(SLICE_RESULTS)/3_place.odb LIBS="$(SLICE_LIBS)" SDC=flow/rmc_slice/rmc_slice.sdc \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(SLICE_OPENROAD) flow/common/unit_timing.tcl

# VIEWS AND SIGN-OFF
slice-picture:
	PLACED_DB=$(SLICE_RESULTS)/3_place.odb PICTURE=$(CURDIR)/runs/slice_place.png QT_QPA_PLATFORM=offscreen \
		$(SLICE_OPENROAD) flow/common/layout_picture.tcl

slice-route-picture:
	PLACED_DB=$(SLICE_RESULTS)/6_final.odb PICTURE=$(CURDIR)/runs/slice_route.png QT_QPA_PLATFORM=offscreen \
		$(SLICE_OPENROAD) flow/common/layout_picture.tcl

# CI places only to global placement, so it names that database.
SLICE_EARLY_DB ?= $(SLICE_RESULTS)/3_place.odb

slice-early:
	signoff run signoff/rmc_slice.toml --early $(SLICE_EARLY_DB)

# VIEWS FOR THE TOP
# One corner a session. The placed slice's views let the top start before the slice is routed; the
# routed slice's are written from the flow's extracted parasitics.
SLICE_FAST_LIBS = $$($(SLICE_ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')
SLICE_TYP_LIBS  = $$($(SLICE_ORFS) print-TC_NLDM_LIB_FILES | sed -n 's/^TC_NLDM_LIB_FILES: //p') $(SLICE_MACRO_LIBS_TYP)
SLICE_MACRO_LIBS_TYP = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x28.lib
SLICE_PLACED_VIEWS = $(SLICE_WORK)/views_place
SLICE_VIEW = SDC=flow/rmc_slice/rmc_slice.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

slice-abstract:
	mkdir -p $(SLICE_PLACED_VIEWS)
	$(SLICE_VIEW) PLACED_DB=$(SLICE_RESULTS)/3_place.odb LIBS="$(SLICE_LIBS)" VIEW_CORNER=slow \
		VIEW_LIB=$(SLICE_PLACED_VIEWS)/rmc_slice_slow.lib VIEW_LEF=$(SLICE_PLACED_VIEWS)/rmc_slice.lef \
		$(SLICE_OPENROAD) flow/rmc_slice/abstract.tcl
	$(SLICE_VIEW) PLACED_DB=$(SLICE_RESULTS)/3_place.odb LIBS="$(SLICE_FAST_LIBS)" VIEW_CORNER=fast \
		VIEW_LIB=$(SLICE_PLACED_VIEWS)/rmc_slice_fast.lib $(SLICE_OPENROAD) flow/rmc_slice/abstract.tcl
	$(SLICE_VIEW) PLACED_DB=$(SLICE_RESULTS)/3_place.odb LIBS="$(SLICE_TYP_LIBS)" VIEW_CORNER=typ \
		VIEW_LIB=$(SLICE_PLACED_VIEWS)/rmc_slice_typ.lib $(SLICE_OPENROAD) flow/rmc_slice/abstract.tcl

# Views of the slice after its clock tree, with propagated clocks and placement parasitics
SLICE_CTS_VIEWS = $(SLICE_WORK)/views_cts

slice-cts-views:
	mkdir -p $(SLICE_CTS_VIEWS)
	$(SLICE_VIEW) PLACED_DB=$(SLICE_RESULTS)/4_cts.odb VIEW_PROPAGATED=1 LIBS="$(SLICE_LIBS)" VIEW_CORNER=slow \
		VIEW_LIB=$(SLICE_CTS_VIEWS)/rmc_slice_slow.lib VIEW_LEF=$(SLICE_CTS_VIEWS)/rmc_slice.lef \
		$(SLICE_OPENROAD) flow/rmc_slice/abstract.tcl
	$(SLICE_VIEW) PLACED_DB=$(SLICE_RESULTS)/4_cts.odb VIEW_PROPAGATED=1 LIBS="$(SLICE_FAST_LIBS)" VIEW_CORNER=fast \
		VIEW_LIB=$(SLICE_CTS_VIEWS)/rmc_slice_fast.lib $(SLICE_OPENROAD) flow/rmc_slice/abstract.tcl
	$(SLICE_VIEW) PLACED_DB=$(SLICE_RESULTS)/4_cts.odb VIEW_PROPAGATED=1 LIBS="$(SLICE_TYP_LIBS)" VIEW_CORNER=typ \
		VIEW_LIB=$(SLICE_CTS_VIEWS)/rmc_slice_typ.lib $(SLICE_OPENROAD) flow/rmc_slice/abstract.tcl

slice-views:
	$(SLICE_VIEW) PLACED_DB=$(SLICE_RESULTS)/6_final.odb LIBS="$(SLICE_LIBS)" VIEW_CORNER=slow \
		VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef VIEW_LIB=$(SLICE_RESULTS)/rmc_slice_slow.lib \
		VIEW_LEF=$(SLICE_RESULTS)/rmc_slice.lef $(SLICE_OPENROAD) flow/rmc_slice/abstract.tcl
	$(SLICE_VIEW) PLACED_DB=$(SLICE_RESULTS)/6_final.odb LIBS="$(SLICE_FAST_LIBS)" VIEW_CORNER=fast \
		VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef VIEW_LIB=$(SLICE_RESULTS)/rmc_slice_fast.lib \
		$(SLICE_OPENROAD) flow/rmc_slice/abstract.tcl
	$(SLICE_VIEW) PLACED_DB=$(SLICE_RESULTS)/6_final.odb LIBS="$(SLICE_TYP_LIBS)" VIEW_CORNER=typ \
		VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef VIEW_LIB=$(SLICE_RESULTS)/rmc_slice_typ.lib \
		$(SLICE_OPENROAD) flow/rmc_slice/abstract.tcl

slice-clean:
	rm -rf $(SLICE_WORK)/results $(SLICE_WORK)/logs $(SLICE_WORK)/reports $(SLICE_WORK)/objects

# Grid probe (flow/rmc_slice/grid_probe.tcl): a grid's static drop at the SRAMs on the tapped
# floorplan, for comparing grids before placement. SLICE_PROBE_PDN names another grid script.
SLICE_PROBE_PDN ?= flow/rmc_slice/pdn.tcl
SLICE_PROBE_OUT ?= $(SLICE_WORK)/grid_probe
.PHONY: slice-grid-probe
slice-grid-probe:
	mkdir -p $(SLICE_PROBE_OUT)
	PROBE_DB=$(SLICE_RESULTS)/2_3_floorplan_tapcell.odb PDN_TCL=$(SLICE_PROBE_PDN) PROBE_OUT=$(SLICE_PROBE_OUT) \
		openroad -no_init -no_splash -exit -threads 1 flow/rmc_slice/grid_probe.tcl > $(SLICE_PROBE_OUT)/probe.log 2>&1; \
		status=$$?; grep '^PROBE' $(SLICE_PROBE_OUT)/probe.log; test $$status -eq 0 && ! grep -q '^PROBE ERROR' $(SLICE_PROBE_OUT)/probe.log
