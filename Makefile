FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all bench bench-probes model ci signoff clean slice-clocks top-clocks clock-cases ir-maps ir-cases flat-timing gates gates-cases

all: bench

include flow/common/rules.mk
include flow/rmc_slice/rules.mk
include flow/rmc_top/rules.mk
include flow/common/handoff.mk

# FUNCTION
bench:
	signoff run signoff/rmc_top.toml --only lock,design,bench

# The bench's checks inside the top (the lease's held operands), which the sign-off build leaves out,
# with the bad inputs that each must fail on.
bench-probes:
	bash tests/cases/bench_probe_faults.sh

model:
	$(MAKE) --no-print-directory -C model model

# SIGN-OFF
# Both levels from this checkout to GDS, then the sign-off command and the project's own checks, side
# by side where the stages allow (flow/signoff.sh). A stage whose inputs are unchanged since its stamp
# in build/signoff_run is skipped; the target fails at the end if any stage failed. SIGNOFF_DRY_RUN=1
# prints the schedule and what would run, and SIGNOFF_RERUN names stages to run again.
signoff:
	sh flow/signoff.sh

# CLOCK TREES, IR MAPS AND FLAT TIMING
# Reports of the project's own, on the routed databases and on sign-off's parasitics and drop files.
CLOCK_REPORT = openroad -no_init -no_splash -exit -threads 4 flow/common/clock_report.tcl
SIGNOFF_OUT ?= build/signoff

slice-clocks:
	DB=$(SLICE_RESULTS)/6_final.odb SDC=flow/rmc_slice/rmc_slice.sdc LIBS="$(SLICE_LIBS)" FAST_LIBS="$(SLICE_FAST_LIBS)" \
		SPEF=$(SLICE_RESULTS)/6_final.spef REPORT=build/rmc_slice/clock_report.txt $(CLOCK_REPORT)

# The top's report reads the final stage's extraction, or a sign-off run's (TOP_CLOCKS_SPEF).
TOP_CLOCKS_SPEF ?= $(TOP_RESULTS)/6_final.spef
TOP_CLOCKS_REPORT ?= build/rmc_top/clock_report.txt
top-clocks:
	mkdir -p $(dir $(TOP_CLOCKS_REPORT))
	DB=$(TOP_RESULTS)/6_final.odb SDC=flow/rmc_top/rmc_top.sdc LIBS="$(TOP_SLOW_LIBS)" \
		SPEF=$(TOP_CLOCKS_SPEF) REPORT=$(TOP_CLOCKS_REPORT) $(CLOCK_REPORT)

# Each bad input must make the clock report fail.
clock-cases:
	@for case in tests/cases/reports_clock_*.tcl; do \
		echo "== $$case"; \
		if DB=$(SLICE_RESULTS)/4_cts.odb SDC=flow/rmc_slice/rmc_slice.sdc LIBS="$(SLICE_LIBS)" CLOCK_CASE=$$case \
			REPORT=build/rmc_slice/clock_case.txt $(CLOCK_REPORT) > build/rmc_slice/clock_case.log 2>&1; then \
			echo "$$case was not caught"; exit 1; fi; \
	done

IR_MAP = python3 flow/common/ir_map.py --supply 0.7

ir-maps:
	$(IR_MAP) --csv $(SIGNOFF_OUT)/rmc_slice/ir --net VDD --png runs/ir_slice_vdd.png
	$(IR_MAP) --csv $(SIGNOFF_OUT)/rmc_slice/ir --net VSS --png runs/ir_slice_vss.png
	$(IR_MAP) --csv $(SIGNOFF_OUT)/rmc_top/ir --net VDD_AON --png runs/ir_top_vdd_aon.png
	$(IR_MAP) --csv $(SIGNOFF_OUT)/rmc_top/ir --net VDD_SW --png runs/ir_top_vdd_sw.png
	$(IR_MAP) --csv $(SIGNOFF_OUT)/rmc_top/ir --net VSS --png runs/ir_top_vss.png

ir-cases:
	@for case in tests/cases/reports_ir_*.csv; do \
		echo "== $$case"; \
		if $(IR_MAP) --csv $$case --net VDD --png build/ir_case.png; then echo "$$case was not caught"; exit 1; fi; \
	done

flat-timing:
	sh flow/flat_timing.sh $(SIGNOFF_OUT)/flat_timing.txt

# GATE-LEVEL SIMULATIONS
# Scan shift through every chain, four-state reset, and four-state power-down of VDD_SW, on the final
# netlists unless SLICE_NETLIST and TOP_NETLIST name others; gates-cases runs the inputs that must fail.
gates:
	bash tests/gates/run.sh scan
	bash tests/gates/run.sh reset
	bash tests/gates/run.sh power

gates-cases:
	bash tests/gates/run.sh cases

# CONTINUOUS INTEGRATION
ci:
	sh .ci/checks.sh

clean:
	rm -rf build/*
