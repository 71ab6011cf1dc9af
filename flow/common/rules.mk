# Recipes that both levels share.

# Threshold-voltage swap (flow/common/vt_swap.tcl) in its three sessions, one corner each: the hold
# table at FF, the setup swap at SS, the hold check at FF, on sign-off's extraction of the routed
# layout. $(call vt_swap,ENVIRONMENT,SLOW_LIBS,FAST_LIBS,PARASITICS_FOLDER,OPENROAD_COMMAND)
define vt_swap
	$(1) SWAP_STEP=hold_table LIBS="$(3)" SPEF=$(4)/FF.spef $(5) flow/common/vt_swap.tcl
	$(1) SWAP_STEP=setup LIBS="$(2)" SPEF=$(4)/SS.spef $(5) flow/common/vt_swap.tcl
	$(1) SWAP_STEP=hold LIBS="$(3)" SPEF=$(4)/FF.spef $(5) flow/common/vt_swap.tcl
endef
