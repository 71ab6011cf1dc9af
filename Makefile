FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all bench model ci signoff clean

all: bench

include flow/rmc_slice/rules.mk
include flow/rmc_top/rules.mk

# FUNCTION
bench:
	signoff run signoff/rmc_top.toml --only lock,design,bench

model:
	$(MAKE) --no-print-directory -C model model

# SIGN-OFF
# Both levels from this checkout to GDS, then the sign-off command and the project's own checks.
# Every step runs; the target fails at the end if any of them failed.
signoff:
	sh flow/signoff.sh

# CONTINUOUS INTEGRATION
ci:
	sh .ci/checks.sh

clean:
	rm -rf build/*
