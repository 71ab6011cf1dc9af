#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
threads=${CI_THREADS:-8}
mkdir -p build/ci

# FUNCTION
# The slice is tested where it stands, in the top's bench, so both configurations run the same bench.
# These checks run beside the flow below; their log is printed when both are done.
(
  set -e
  signoff run signoff/rmc_top.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci_top_function
  signoff run signoff/rmc_slice.toml --only lock,design,bench,coverage -j "$threads" --out build/signoff/ci_slice_function
) > build/ci/function.log 2>&1 &
function_pid=$!

# SLICE THROUGH GLOBAL PLACEMENT
# slice-gp runs the post-placement check: unconstrained endpoints, unmatched constraints, illegal macros, open supplies.
flow_status=0
(
  set -e
  make slice-gp SLICE_THREADS="$threads"
  make slice-check-cases SLICE_THREADS="$threads"
  make slice-targets SLICE_THREADS="$threads"
  make slice-targets-cases SLICE_THREADS="$threads"
  signoff run signoff/rmc_slice.toml --early build/rmc_slice/results/asap7/rmc_slice/base/3_3_place_gp.odb -j "$threads" --out build/signoff/ci_slice_early

  # TOP CONSTRAINTS ON THE SYNTHESIZED NETLIST
  make top-synth
  make top-upf
  signoff run signoff/rmc_top.toml --early build/rmc_top/results/asap7/rmc_top/base/1_2_yosys.v -j "$threads" \
    -D slice_views=build/rmc_top/slice_abstract --out build/signoff/ci_top_early
) || flow_status=$?

function_status=0
wait "$function_pid" || function_status=$?
echo "== function checks"
cat build/ci/function.log

if [ "$function_status" -ne 0 ] || [ "$flow_status" -ne 0 ]; then
  echo "CI FAIL: function checks exit $function_status, flow checks exit $flow_status"
  exit 1
fi
echo "CI PASS"
