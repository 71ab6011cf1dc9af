# Recipes that both levels share.

# Threshold-voltage swap (flow/common/vt_swap.tcl) in its three sessions, one corner each: the hold
# table at FF, the setup swap at SS, the hold check at FF, on sign-off's extraction of the routed
# layout. $(call vt_swap,ENVIRONMENT,SLOW_LIBS,FAST_LIBS,PARASITICS_FOLDER,OPENROAD_COMMAND)
define vt_swap
	$(1) SWAP_STEP=hold_table LIBS="$(3)" SPEF=$(4)/FF.spef $(5) flow/common/vt_swap.tcl
	$(1) SWAP_STEP=setup LIBS="$(2)" SPEF=$(4)/SS.spef $(5) flow/common/vt_swap.tcl
	$(1) SWAP_STEP=hold LIBS="$(3)" SPEF=$(4)/FF.spef $(5) flow/common/vt_swap.tcl
endef

# Held-wire route of an ECO (flow/common/eco_route.py) after eco.tcl ran with ECO_HELD_ROUTE=1, then
# a last router pass with every net ordinary (flow/common/route_sweep.tcl), which takes the held
# route's markers and fails on any that it leaves: the routed database is kept as
# 5_route_pre_eco.odb, the held route's output is 5_route_held.odb, and 5_route.odb is written only
# when the sweep is complete and clean. A sweep that stops on a pin without an access point starts
# again with that pin's net routed from its global route (flow/common/eco_attempts.sh, at most six
# sessions). $(call eco_held_route,RESULTS,REPORTS,LOGS,THREADS,ENVIRONMENT)
define eco_held_route
	cp $(1)/5_route.odb $(1)/5_route_pre_eco.odb
	$(5) ECO_ROUTE_THREADS=$(4) ECO_ROUTE_KEEP_MARKERS=1 ECO_ROUTE_IN=$(1)/5_route_placed.odb ECO_ROUTE_OUT=$(1)/5_route_held.odb \
		ECO_ROUTE_NETS=$(2)/eco_route_nets.txt ECO_ROUTE_CELLS=$(2)/eco_route_cells.txt REPORTS_DIR=$(2) \
		openroad -python -no_splash -exit -threads $(4) $(CURDIR)/flow/common/eco_route.py > $(3)/5_4_eco_route.log 2>&1 \
		|| { tail -20 $(3)/5_4_eco_route.log; exit 1; }
	tail -8 $(3)/5_4_eco_route.log
	$(5) ROUTE_SWEEP_IN=$(1)/5_route_held.odb ROUTE_SWEEP_OUT=$(1)/5_route.odb REPORTS_DIR=$(2) ROUTE_SWEEP_LOG=$(3)/5_5_route_sweep.log \
		sh flow/common/eco_attempts.sh $(2)/sweep_unroute_nets.txt 6 \
		openroad -exit -no_splash -threads $(4) $(CURDIR)/flow/common/route_sweep.tcl > $(3)/5_5_route_sweep.log 2>&1 \
		|| { tail -20 $(3)/5_5_route_sweep.log; exit 1; }
	tail -4 $(3)/5_5_route_sweep.log
endef

# The held-wire route's own checks on bad inputs (on the routed slice; outside CI, which routes nothing).
.PHONY: eco-route-cases
eco-route-cases:
	sh tests/cases/eco_route.sh
