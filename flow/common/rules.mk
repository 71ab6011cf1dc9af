# Recipes that both levels share.

# Threshold-voltage swap (flow/common/vt_swap.tcl) in its three sessions, one corner each: the hold
# table at FF, the setup swap at SS, the hold check at FF, on sign-off's extraction of the routed
# layout. $(call vt_swap,ENVIRONMENT,SLOW_LIBS,FAST_LIBS,PARASITICS_FOLDER,OPENROAD_COMMAND)
define vt_swap
	$(1) SWAP_STEP=hold_table LIBS="$(3)" SPEF=$(4)/FF.spef $(5) flow/common/vt_swap.tcl
	$(1) SWAP_STEP=setup LIBS="$(2)" SPEF=$(4)/SS.spef $(5) flow/common/vt_swap.tcl
	$(1) SWAP_STEP=hold LIBS="$(3)" SPEF=$(4)/FF.spef $(5) flow/common/vt_swap.tcl
endef

# Held-wire route of an ECO (flow/common/eco_route.py) after eco.tcl ran with ECO_HELD_ROUTE=1: the
# routed database is kept as 5_route_pre_eco.odb, and 5_route.odb is written only when the router's
# report is clean. The held session's router does not see every marker that sign-off finds where the
# nets it laid meet held ones (rmc_slice_r15), so sign-off's routing list then goes to reroute_markers.
# ECO_ROUTE_SWEEP=1 adds a last router pass with every net ordinary (flow/common/route_sweep.tcl,
# stopped-pin sessions through flow/common/eco_attempts.sh): on the slice that pass took 52 min and
# 22 GB and found 1,234 markers where sign-off found 160, so it is off by default.
# $(call eco_held_route,RESULTS,REPORTS,LOGS,THREADS,ENVIRONMENT)
ECO_ROUTE_SWEEP ?= 0
define eco_held_route
	cp $(1)/5_route.odb $(1)/5_route_pre_eco.odb
	$(5) ECO_ROUTE_THREADS=$(4) ECO_ROUTE_KEEP_MARKERS=$(ECO_ROUTE_SWEEP) ECO_ROUTE_IN=$(1)/5_route_placed.odb \
		ECO_ROUTE_OUT=$(1)/$(if $(filter 1,$(ECO_ROUTE_SWEEP)),5_route_held.odb,5_route.odb) \
		ECO_ROUTE_NETS=$(2)/eco_route_nets.txt ECO_ROUTE_CELLS=$(2)/eco_route_cells.txt REPORTS_DIR=$(2) \
		openroad -python -no_splash -exit -threads $(4) $(CURDIR)/flow/common/eco_route.py > $(3)/5_4_eco_route.log 2>&1 \
		|| { tail -20 $(3)/5_4_eco_route.log; exit 1; }
	tail -8 $(3)/5_4_eco_route.log
	$(if $(filter 1,$(ECO_ROUTE_SWEEP)),$(5) ROUTE_SWEEP_IN=$(1)/5_route_held.odb ROUTE_SWEEP_OUT=$(1)/5_route.odb \
		REPORTS_DIR=$(2) ROUTE_SWEEP_LOG=$(3)/5_5_route_sweep.log sh flow/common/eco_attempts.sh $(2)/sweep_unroute_nets.txt 6 \
		openroad -exit -no_splash -threads $(4) $(CURDIR)/flow/common/route_sweep.tcl > $(3)/5_5_route_sweep.log 2>&1 \
		|| { tail -20 $(3)/5_5_route_sweep.log; exit 1; })
endef

# The nets of routing markers laid again on the routed database (flow/common/marker_nets.py, then
# flow/common/eco_route.py with ECO_ROUTE_UNROUTE=1), every other routed net held and nets on ports
# routed again. FROM: sign-off's routing list (routing/violations.txt of a run) or a router's report,
# one or more. The database is kept as 5_route_pre_reroute.odb, and 5_route.odb is written only when
# the router's report is clean. $(call reroute_markers,RESULTS,REPORTS,LOGS,THREADS,FROM,ENVIRONMENT)
define reroute_markers
	python3 flow/common/marker_nets.py $(5) > $(2)/reroute_nets.txt
	: > $(2)/reroute_cells.txt
	cp $(1)/5_route.odb $(1)/5_route_pre_reroute.odb
	$(6) ECO_ROUTE_THREADS=$(4) ECO_ROUTE_UNROUTE=1 ECO_ROUTE_IN=$(1)/5_route_pre_reroute.odb ECO_ROUTE_OUT=$(1)/5_route.odb \
		ECO_ROUTE_NETS=$(2)/reroute_nets.txt ECO_ROUTE_CELLS=$(2)/reroute_cells.txt REPORTS_DIR=$(2) \
		openroad -python -no_splash -exit $(CURDIR)/flow/common/eco_route.py > $(3)/5_6_reroute.log 2>&1 \
		|| { tail -20 $(3)/5_6_reroute.log; exit 1; }
	tail -6 $(3)/5_6_reroute.log
endef

# The held-wire route's own checks on bad inputs (on the routed slice; outside CI, which routes nothing).
.PHONY: eco-route-cases
eco-route-cases:
	sh tests/cases/eco_route.sh
