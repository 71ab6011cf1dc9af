#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
threads=${CI_THREADS:-8}
mkdir -p build/ci

# Three independent groups run side by side; each writes its own log, printed when all are done.

# FUNCTION
# The slice is tested where it stands, in the top's bench, so both configurations run the same bench.
(
  set -e
  signoff run signoff/rmc_top.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci_top_function
  signoff run signoff/rmc_slice.toml --only lock,design,bench,coverage -j "$threads" --out build/signoff/ci_slice_function
  make bench-probes
  sh tests/cases/route_violations.sh
) > build/ci/function.log 2>&1 &
function_pid=$!

# TOP CONSTRAINTS ON THE SYNTHESIZED NETLIST
# The top is synthesized against the stand-in of the slice's outline and ports, which needs nothing
# from the slice flow below.
(
  set -e
  make top-synth
  make top-upf
  signoff run signoff/rmc_top.toml --early build/rmc_top/results/asap7/rmc_top/base/1_2_yosys.v -j "$threads" \
    -D slice_views=build/rmc_top/slice_abstract --out build/signoff/ci_top_early
) > build/ci/top.log 2>&1 &
top_pid=$!

# SLICE THROUGH GLOBAL PLACEMENT
# slice-gp runs the post-placement check: unconstrained endpoints, unmatched constraints, illegal macros, open supplies.
slice_status=0
(
  set -e
  make slice-gp SLICE_THREADS="$threads"
  make slice-check-cases SLICE_THREADS="$threads"
  make slice-targets SLICE_THREADS="$threads"
  make slice-targets-cases SLICE_THREADS="$threads"
  signoff run signoff/rmc_slice.toml --early build/rmc_slice/results/asap7/rmc_slice/base/3_3_place_gp.odb -j "$threads" --out build/signoff/ci_slice_early
) || slice_status=$?

function_status=0
wait "$function_pid" || function_status=$?
top_status=0
wait "$top_pid" || top_status=$?
echo "== top constraints"
cat build/ci/top.log
echo "== function checks"
cat build/ci/function.log

if [ "$function_status" -ne 0 ] || [ "$top_status" -ne 0 ] || [ "$slice_status" -ne 0 ]; then
  echo "CI FAIL: function checks exit $function_status, top constraints exit $top_status, slice flow exit $slice_status"
  exit 1
fi
echo "CI PASS"
