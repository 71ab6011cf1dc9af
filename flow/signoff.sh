#!/bin/sh
set -u
cd "$(dirname "$0")/.."
threads=${SIGNOFF_THREADS:-8}
# The detailed router's result depends on its thread count, so each stage keeps the count of the
# runs on record (slice_route_10, top_route_23).
slice_place_threads=10
slice_route_threads=8
top_place_threads=8
top_route_threads=12
out=build/signoff
failed=""

step() {
  name=$1
  shift
  echo "== $name"
  if ! "$@"; then
    failed="$failed $name"
  fi
}

# LAYOUT
# The slice's threshold-voltage swap is timed on sign-off's own extraction of the routed slice.
step slice-place make slice-cts SLICE_THREADS=$slice_place_threads
step slice-route make slice-route-again SLICE_THREADS=$slice_route_threads
step slice-layout make slice-final-again SLICE_THREADS=4
step slice-extraction signoff run signoff/rmc_slice.toml --only parasitics -j "$threads" --out $out/rmc_slice_extraction
step slice-vt-swap make slice-vt-swap SLICE_SWAP_PARASITICS="$PWD/$out/rmc_slice_extraction/parasitics"
step slice-final make slice-final-again slice-views SLICE_THREADS=4
step top-place make top-grt TOP_THREADS=$top_place_threads
step top-route make top-drt-again TOP_THREADS=$top_route_threads
step top-layout make top-final-again TOP_THREADS=8
# The top's last repairs are an ECO on the routed top, timed on sign-off's extraction of it.
step top-extraction signoff run signoff/rmc_top.toml --only parasitics -j "$threads" --out $out/rmc_top_extraction
step top-eco make top-eco TOP_THREADS="$threads" TOP_ECO_SPEF="$PWD/$out/rmc_top_extraction/parasitics"
step top-final make top-final-again TOP_THREADS="$threads"

# SIGN-OFF COMMAND
# The slice is run first: the top's levels check reads the slice's verdict.
step slice-signoff signoff run signoff/rmc_slice.toml -j "$threads" --out $out/rmc_slice
step top-signoff signoff run signoff/rmc_top.toml -j "$threads" --out $out/rmc_top

# PROJECT CHECKS
step flat-timing make flat-timing
step clock-trees make slice-clocks top-clocks
step scan-shift bash tests/gates/run.sh scan
step reset bash tests/gates/run.sh reset
step power-down bash tests/gates/run.sh power
step ir-maps make ir-maps

if [ -n "$failed" ]; then
  echo "SIGNOFF TARGET FAILED:$failed"
  exit 1
fi
echo "SIGNOFF TARGET DONE"
