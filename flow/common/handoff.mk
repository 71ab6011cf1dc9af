# HAND-OFF VIEWS
# Both levels from their final databases into build/handoff/LEVEL, with the extraction of the sign-off
# run whose parasitics folder HANDOFF_SLICE_SPEF or HANDOFF_TOP_SPEF names. The OpenROAD sessions run
# two at a time. LEF, Liberty, SDC, UPF and the manifest are committed under views/ (handoff-views),
# and sign-off compares those with the ones just built.
HANDOFF            = build/handoff
HANDOFF_SLICE_SPEF ?= build/signoff/rmc_slice/parasitics
HANDOFF_TOP_SPEF   ?= build/signoff/rmc_top_route24/parasitics
HANDOFF_THREADS    ?= 2
HANDOFF_OPENROAD    = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_LOGS        = $(HANDOFF)/logs

HANDOFF_SLICE     = $(HANDOFF)/rmc_slice
HANDOFF_SLICE_DB  = $(SLICE_RESULTS)/6_final
HANDOFF_SLICE_SDC = flow/rmc_slice/rmc_slice.sdc
HANDOFF_SLICE_LIBS_SS = $(SLICE_LIBS)
HANDOFF_SLICE_LIBS_TT = $(SLICE_TYP_LIBS)
HANDOFF_SLICE_LIBS_FF = $(SLICE_FAST_LIBS)

# The top reads the slice's views that its own sign-off read (TOP_SLICE_VIEWS).
HANDOFF_TOP     = $(HANDOFF)/rmc_top
HANDOFF_TOP_DB  = $(TOP_RESULTS)/6_final
HANDOFF_TOP_SDC = flow/rmc_top/rmc_top.sdc
HANDOFF_TOP_UPF = flow/rmc_top/rmc_top.upf
HANDOFF_TOP_LIBS_SS = $(TOP_SLOW_LIBS)
HANDOFF_TOP_LIBS_TT = $$($(TOP_ORFS) print-TC_NLDM_LIB_FILES | sed -n 's/^TC_NLDM_LIB_FILES: //p') $(TOP_SLICE_VIEWS)/rmc_slice_typ.lib
HANDOFF_TOP_LIBS_FF = $(TOP_FAST_LIBS)
HANDOFF_TOP_INPUTS  = $(addprefix $(TOP_SLICE_VIEWS)/rmc_slice_,slow.lib typ.lib fast.lib)

HANDOFF_MODES   = func shift capture
HANDOFF_CORNERS = SS TT FF

# A failing session prints the end of its log.
handoff_session = $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$(2).log; echo "handoff: $(2) failed"; exit 1; }

.PHONY: handoff handoff-slice handoff-top handoff-slice-sessions handoff-top-sessions handoff-views handoff-check handoff-cases

handoff: handoff-slice handoff-top

handoff-slice:
	rm -rf $(HANDOFF_SLICE) $(HANDOFF_LOGS)/slice_*
	mkdir -p $(HANDOFF_SLICE) $(HANDOFF_LOGS)
	sh flow/handoff/collect.sh rmc_slice $(HANDOFF_SLICE_DB) $(HANDOFF_SLICE_SPEF) $(HANDOFF_SLICE)
	$(MAKE) --no-print-directory -j 2 -f $(firstword $(MAKEFILE_LIST)) handoff-slice-sessions
	sh flow/handoff/manifest.sh rmc_slice $(HANDOFF_SLICE) $(HANDOFF_SLICE_DB) $(HANDOFF_SLICE_SPEF)

handoff-top:
	rm -rf $(HANDOFF_TOP) $(HANDOFF_LOGS)/top_*
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	sh flow/handoff/collect.sh rmc_top $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP)
	$(MAKE) --no-print-directory -j 2 -f $(firstword $(MAKEFILE_LIST)) handoff-top-sessions
	sh flow/handoff/manifest.sh rmc_top $(HANDOFF_TOP) $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_INPUTS)

# The timing models first, since they take longest
handoff-top-sessions: $(addprefix handoff-top-lib-,$(HANDOFF_CORNERS)) $(addprefix handoff-top-sdc-,$(HANDOFF_MODES)) handoff-top-views
handoff-slice-sessions: $(addprefix handoff-slice-lib-,$(HANDOFF_CORNERS)) $(addprefix handoff-slice-sdc-,$(HANDOFF_MODES)) handoff-slice-views

# ABSTRACT, NETLISTS AND UPF
handoff-slice-views:
	$(call handoff_session,DB=$(HANDOFF_SLICE_DB).odb OUT=$(HANDOFF_SLICE) $(HANDOFF_OPENROAD) flow/handoff/views.tcl,slice_views)

handoff-top-views:
	$(call handoff_session,DB=$(HANDOFF_TOP_DB).odb OUT=$(HANDOFF_TOP) UPF=$(HANDOFF_TOP_UPF) $(HANDOFF_OPENROAD) flow/handoff/views.tcl,top_views)

# TIMING MODELS
# One corner a session, on the sign-off extraction of that corner
handoff-slice-lib-%:
	$(call handoff_session,LIBS="$(HANDOFF_SLICE_LIBS_$*)" DB=$(HANDOFF_SLICE_DB).odb SPEF=$(HANDOFF_SLICE)/rmc_slice_$*.spef \
		SDC=$(HANDOFF_SLICE_SDC) CORNER=$* LIB_OUT=$(HANDOFF_SLICE)/rmc_slice_$*.lib $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl,slice_lib_$*)

handoff-top-lib-%:
	$(call handoff_session,LIBS="$(HANDOFF_TOP_LIBS_$*)" DB=$(HANDOFF_TOP_DB).odb SPEF=$(HANDOFF_TOP)/rmc_top_$*.spef \
		SDC=$(HANDOFF_TOP_SDC) CORNER=$* LIB_OUT=$(HANDOFF_TOP)/rmc_top_$*.lib $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl,top_lib_$*)

# CONSTRAINTS
# One mode a session, read at SS as sign-off reads it
handoff-slice-sdc-%:
	$(call handoff_session,SIGNOFF_MODE=$* CORNER=SS LIBS="$(HANDOFF_SLICE_LIBS_SS)" DB=$(HANDOFF_SLICE_DB).odb SPEF=$(HANDOFF_SLICE)/rmc_slice_SS.spef \
		SDC=$(HANDOFF_SLICE_SDC) SDC_OUT=$(HANDOFF_SLICE)/rmc_slice_$*.sdc $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl,slice_sdc_$*)

handoff-top-sdc-%:
	$(call handoff_session,SIGNOFF_MODE=$* CORNER=SS LIBS="$(HANDOFF_TOP_LIBS_SS)" DB=$(HANDOFF_TOP_DB).odb SPEF=$(HANDOFF_TOP)/rmc_top_SS.spef \
		SDC=$(HANDOFF_TOP_SDC) SDC_OUT=$(HANDOFF_TOP)/rmc_top_$*.sdc $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl,top_sdc_$*)

# COMMITTED VIEWS
# The small views and the manifest of the last make handoff, copied into views/ for committing.
# HANDOFF_VIEW_LEVELS=rmc_slice copies one level's views.
HANDOFF_VIEW_LEVELS ?= rmc_slice rmc_top
handoff-views:
	for level in $(HANDOFF_VIEW_LEVELS); do \
		test -s $(HANDOFF)/$$level/manifest.tsv || { echo "handoff-views: run make handoff first"; exit 1; }; \
		rm -rf views/$$level; mkdir -p views/$$level; \
		cp $(HANDOFF)/$$level/*.lef $(HANDOFF)/$$level/*.lib $(HANDOFF)/$$level/*.sdc $(HANDOFF)/$$level/*.upf \
			$(HANDOFF)/$$level/manifest.tsv views/$$level/; \
	done

# READ-BACK CHECKS
# The LEF and GDS of each level in OpenROAD and KLayout against the database's die, and the top's
# timing model in sta against its own SDC at SS.
HANDOFF_CHECKS = $(HANDOFF)/checks

handoff-check:
	mkdir -p $(HANDOFF_CHECKS)
	sh flow/handoff/check_physical.sh $(HANDOFF_SLICE_DB).odb $(HANDOFF_SLICE)/rmc_slice.lef $(HANDOFF_SLICE)/rmc_slice.gds $(HANDOFF_CHECKS)/rmc_slice
	sh flow/handoff/check_physical.sh $(HANDOFF_TOP_DB).odb $(HANDOFF_TOP)/rmc_top.lef $(HANDOFF_TOP)/rmc_top.gds $(HANDOFF_CHECKS)/rmc_top
	sh flow/handoff/check_timing.sh rmc_top $(HANDOFF_TOP)/rmc_top_SS.lib $(HANDOFF_TOP)/rmc_top_func.sdc $(HANDOFF_CHECKS)/rmc_top_timing

# Each damaged copy of a view, and each wrong sign-off extraction, must make its check fail.
handoff-cases:
	sh flow/handoff/cases.sh $(HANDOFF_SLICE_DB) $(HANDOFF_SLICE_SPEF) $(HANDOFF_TOP_SPEF) $(HANDOFF_SLICE) $(HANDOFF_TOP) $(HANDOFF)/cases
