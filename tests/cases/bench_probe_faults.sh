#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BENCH_PROBES_DIR:-$root/build/bench_probes}
threads=${BENCH_PROBES_THREADS:-2}
cd "$root"

# BUILD
# Sources and bench files come from the design description, so the build follows it.
mapfile -t sources < <(python3 -c '
import json
design = json.load(open("designs/rmc_top.json"))
print("\n".join(design["files"] + design["bench"]["files"]))')
if [ "${#sources[@]}" -lt 2 ]; then
  echo "error: no sources read from designs/rmc_top.json"
  exit 1
fi

mkdir -p "$work"
if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-assign unique --x-initial unique +define+RMC_BENCH_PROBES \
    --top-module rmc_tb -Mdir "$work/obj" -o bench \
    tests/top/kit_cells.sv "${sources[@]}" > "$work/build.log" 2>&1; then
  tail -40 "$work/build.log"
  echo "BENCH PROBES FAIL: build"
  exit 1
fi

# RUNS
failed=0

run() {
  local name=$1
  shift
  timeout 120 "$work/obj/bench" +verilator+seed+1 "$@" +period_ns=1.176 > "$work/$name.log" 2>&1
}

# A good run ends with BENCH PASS and checked at least one strobe.
good() {
  local name=$1
  shift
  run "$name" "$@"
  if ! grep -q "^BENCH PASS$" "$work/$name.log" || grep -q "BENCH FAIL\|CHECK FAIL" "$work/$name.log" \
      || ! grep -q "^held operands checked at [1-9]" "$work/$name.log"; then
    echo "good $name: FAIL"
    grep -m 5 "CHECK FAIL\|BENCH FAIL" "$work/$name.log"
    failed=1
  else
    echo "good $name: pass, $(grep -m 1 '^held operands checked' "$work/$name.log")"
  fi
}

# A bad run must end with BENCH FAIL, and the check named by its pattern must be among the failures.
bad() {
  local name=$1 pattern=$2
  shift 2
  run "$name" "$@"
  if grep -q "^BENCH FAIL$" "$work/$name.log" && grep -q "CHECK FAIL.*$pattern" "$work/$name.log"; then
    echo "bad $name: bench failed as expected: $(grep -m 1 "CHECK FAIL.*$pattern" "$work/$name.log")"
  else
    echo "bad $name: FAIL, the bench did not fail on its check"
    grep -m 3 "CHECK FAIL\|BENCH" "$work/$name.log"
    failed=1
  fi
}

good lease +test=lease
good ahb +test=ahb
good resets +test=resets

# Core resets under STATUS and TIMER reads with one clk period of delay on every wire of the register
# handshake, the bound that the constraints give those paths.
good crossing +test=crossing +crossing_delay_ps=1176

bad held_base "held_base" +test=ahb +bench_fault=held_base +bench_fault_strobe=3
bad held_last "held_last" +test=ahb +bench_fault=held_last +bench_fault_strobe=5
bad held_size "held_size" +test=ahb +bench_fault=held_size +bench_fault_strobe=7
bad held_expiry "held_expiry" +test=ahb +bench_fault=held_expiry +bench_fault_strobe=9
bad grant_past "grant_past" +test=lease +bench_fault=grant_past
bad mem_rsp_ready "mem_rsp_ready is" +test=resets +bench_fault=mem_rsp_ready
bad host_req_ready "host_req_ready is" +test=resets +bench_fault=host_req_ready

if [ "$failed" -ne 0 ]; then
  echo "BENCH PROBES FAIL"
  exit 1
fi
echo "BENCH PROBES PASS"
