#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

here=tests/gates
build=${GATES_BUILD:-build/gates}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${GATES_THREADS:-4}
slice_netlist=${SLICE_NETLIST:-build/rmc_slice/results/asap7/rmc_slice/base/6_final.v}
top_netlist=${TOP_NETLIST:-build/rmc_top/results/asap7/rmc_top/base/6_final.v}
sim_limit=${GATES_SIM_LIMIT:-1800}
models="tb/models/fakeram_256x128.sv tb/models/fakeram7_64x28.sv"

if [ "$threads" -gt 4 ]; then
  threads=4
fi

verdict() {
  local script=$1 status=$2
  if [ "$status" -eq 0 ]; then
    echo "$script: GATES PASS"
  else
    echo "$script: GATES FAIL"
  fi
  return "$status"
}

need() {
  local missing=0
  for tool in "$@"; do
    if ! command -v "$tool" > /dev/null; then
      echo "error: $tool is not installed"
      missing=1
    fi
  done
  for netlist in "$slice_netlist" "$top_netlist"; do
    if [ ! -s "$netlist" ]; then
      echo "error: netlist $netlist does not exist (set SLICE_NETLIST and TOP_NETLIST, or run '$0 netlists')"
      missing=1
    fi
  done
  return "$missing"
}

# A path as seen from another folder: absolute paths stay, others are taken from the root given.
full() {
  case $2 in
    /*) echo "$2" ;;
    *) echo "$1/$2" ;;
  esac
}

# Binaries are rebuilt only when a netlist, a bench or a model has changed.
stamp_of() {
  stat -c '%n %s %Y' "$@" 2> /dev/null | md5sum | cut -d' ' -f1
}

fresh() {
  local dir=$1 stamp=$2
  [ -f "$dir/stamp" ] && [ "$(cat "$dir/stamp")" = "$stamp" ]
}

cells() {
  python3 $here/gates.py cells --out $build/cells --models tb/models
}

# Runs a command into its log and reports its time.
timed() {
  local log=$1 start=$SECONDS
  shift
  "$@" > "$log" 2>&1
  local status=$?
  local name
  name=$(basename "$1")
  [ "$name" = timeout ] && name=$(basename "$3")
  echo "$name: $(( SECONDS - start )) s, exit $status"
  return "$status"
}

# SCAN SHIFT
# The expected length and polarity of each chain come from the netlists, and the bench measures
# them by shifting a pseudo-random sequence through every chain at once.
scan_build() {
  local dir=$1 slice=$2
  local stamp
  mkdir -p "$dir"
  cells || return 1
  stamp=$(stamp_of "$slice" "$top_netlist" $here/scan_tb.sv $here/scan.vlt $build/cells/asap7_cells_functional.v $models)
  if fresh "$dir" "$stamp" && [ -x "$dir/obj_dir/scan_sim" ]; then
    return 0
  fi
  rm -rf "$dir/obj_dir" "$dir/stamp"

  # The slice is built once as a hierarchical block for its eight instances, and -O1 keeps the C++
  # build of the generated code to minutes.
  (cd "$dir" && timed build.log verilator --binary --timing --hierarchical -j "$threads" --build-jobs "$threads" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module gates_scan_tb -o scan_sim "$(full "$OLDPWD" $here/scan.vlt)" \
    "$(full "$OLDPWD" $here/scan_tb.sv)" "$(full "$OLDPWD" "$top_netlist")" "$(full "$OLDPWD" "$slice")" \
    $(for model in $models; do full "$OLDPWD" "$model"; done) "$(full "$OLDPWD" $build/cells/asap7_cells_functional.v)") \
    || { tail -20 "$dir/build.log"; return 1; }
  echo "$stamp" > "$dir/stamp"
}

scan_run() {
  local dir=$1 slice=$2
  local longest
  python3 $here/gates.py chains --top "$top_netlist" --slice "$slice" --out "$dir/chains.json" || return 1
  longest=$(python3 -c "import json; print(max(c['length'] for c in json.load(open('$dir/chains.json'))['chains']))") || return 1
  (cd "$dir" && timed scan.log timeout "$sim_limit" ./obj_dir/scan_sim +verilator+rand+reset+2 \
    +flush=$(( longest + 16 )) +pattern=$(( longest + 512 )))
  if ! grep -q "SCAN BENCH DONE" "$dir/scan.log"; then
    tail -20 "$dir/scan.log"
    echo "error: the scan bench did not finish"
  fi
  python3 $here/gates.py judge-scan --expected "$dir/chains.json" --measured "$dir/scan.log"
}

scan() {
  need verilator python3 || return 1
  scan_build $build/scan "$slice_netlist" || return 1
  scan_run $build/scan "$slice_netlist"
}

# RESET
reset_build() {
  local dir=$build/reset
  local stamp
  mkdir -p "$dir"
  cells || return 1
  stamp=$(stamp_of "$slice_netlist" "$top_netlist" $here/reset_tb.v $here/harness.vh $build/cells/asap7_cells.v \
    $build/cells/fakeram_256x128.sv $build/cells/fakeram7_64x28.sv)
  if fresh "$dir" "$stamp" && [ -s "$dir/reset.vvp" ]; then
    return 0
  fi
  rm -f "$dir/reset.vvp" "$dir/stamp"
  timed "$dir/build.log" iverilog -g2012 -o "$dir/reset.vvp" -s gates_reset_tb -I $here \
    $here/reset_tb.v "$top_netlist" "$slice_netlist" $build/cells/fakeram_256x128.sv $build/cells/fakeram7_64x28.sv \
    $build/cells/asap7_cells.v \
    || { grep -v "sorry: ifnone" "$dir/build.log" | tail -20; return 1; }
  echo "$stamp" > "$dir/stamp"
}

reset_run() {
  local log=$1
  shift
  timed "$log" timeout "$sim_limit" vvp -n $build/reset/reset.vvp "$@"
  python3 $here/gates.py judge-ports --log "$log" --done "RESET BENCH DONE" \
    --ports host_req_ready,host_rsp_valid,host_rsp_write,host_rsp_err,mem_req_valid,mem_req_write,mem_req_beat,mem_rsp_ready,pwr_sw_en,scan_out,ahb_hreadyout,ahb_hresp,host_rsp_id,host_rsp_rdata,mem_req_addr,mem_req_id,mem_req_wdata,ahb_hrdata
}

reset() {
  need iverilog vvp python3 || return 1
  reset_build || return 1
  reset_run $build/reset/reset.log
}

# POWER-DOWN
power_build() {
  local dir=$build/power
  local stamp
  mkdir -p "$dir"
  cells || return 1
  python3 $here/gates.py domains --slice "$slice_netlist" --top "$top_netlist" --out "$dir" || return 1
  stamp=$(stamp_of "$dir/rmc_top_aon.v" "$dir/rmc_slice_core.v" $here/power_tb.v $here/harness.vh $here/rmc_slice_rail.v \
    $build/cells/SW_fakeram_256x128.sv $build/cells/SW_fakeram7_64x28.sv \
    $build/cells/asap7_cells.v $build/cells/sw_cells.v $build/cells/aon_cells.v)
  if fresh "$dir" "$stamp" && [ -s "$dir/power.vvp" ]; then
    return 0
  fi
  rm -f "$dir/power.vvp" "$dir/stamp"
  timed "$dir/build.log" iverilog -g2012 -o "$dir/power.vvp" -s gates_power_tb -I $here \
    $here/power_tb.v $here/rmc_slice_rail.v "$dir/rmc_top_aon.v" "$dir/rmc_slice_core.v" \
    $build/cells/SW_fakeram_256x128.sv $build/cells/SW_fakeram7_64x28.sv \
    $build/cells/asap7_cells.v $build/cells/sw_cells.v $build/cells/aon_cells.v \
    || { grep -v "sorry: ifnone" "$dir/build.log" | tail -20; return 1; }
  echo "$stamp" > "$dir/stamp"
}

power_run() {
  local log=$1
  shift
  timed "$log" timeout "$sim_limit" vvp -n $build/power/power.vvp "$@"
  python3 $here/gates.py judge-ports --log "$log" --done "POWER BENCH DONE" --windows 2 \
    --ports host_req_ready,host_rsp_valid,host_rsp_write,host_rsp_err,mem_req_valid,mem_req_write,mem_req_beat,mem_rsp_ready,pwr_sw_en,scan_out,ahb_hreadyout,ahb_hresp,host_rsp_id,host_rsp_rdata,mem_req_addr,mem_req_id,mem_req_wdata,ahb_hrdata
}

power() {
  need iverilog vvp python3 || return 1
  power_build || return 1
  power_run $build/power/power.log
}

# MUST-FAIL CASES
# Each case breaks one thing, and passes only when its check fails for that reason.
expect_failure() {
  local name=$1 signature=$2 log=$3
  shift 3
  "$@" > "$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q -- "$signature" "$log"; then
    echo "case $name: failed as it must ($(grep -m1 -- "$signature" "$log" | sed 's/  */ /g'))"
    return 0
  fi
  echo "case $name: NOT CAUGHT (exit $status, no '$signature' in $log)"
  tail -5 "$log"
  return 1
}

cases() {
  need verilator iverilog vvp python3 || return 1
  local dir=$build/cases
  local failed=0
  mkdir -p $dir

  # A scan flop of each slice whose scan enable is tied low captures its functional input.
  python3 $here/gates.py break-scan-enable --slice "$slice_netlist" --out $dir/rmc_slice_scan_enable_low.v || return 1
  scan_enable_low() {
    scan_build $dir/scan_enable_low $dir/rmc_slice_scan_enable_low.v \
      && scan_run $dir/scan_enable_low $dir/rmc_slice_scan_enable_low.v
  }
  expect_failure scan_enable_low "FAIL expected" $dir/scan_enable_low.log scan_enable_low || failed=1

  reset_build || return 1
  expect_failure fabric_reset_missing "ahb_hreadyout  *FAIL" $dir/fabric_reset_missing.log \
    reset_run $dir/fabric_reset_missing.vvp.log +no_fabric_reset || failed=1

  power_build || return 1
  expect_failure clamp_bypassed "^AON_X" $dir/clamp_bypassed.log \
    power_run $dir/clamp_bypassed.vvp.log +bypass_clamp || failed=1

  return "$failed"
}

# NETLISTS FROM PLACED DATABASES
# Until the routed netlists exist, the placed databases give netlists with the same chains and clamps.
netlists() {
  local slice_db=${SLICE_ODB:-build/rmc_slice/results/asap7/rmc_slice/base/3_place.odb}
  local top_db=${TOP_ODB:-build/rmc_top/results/asap7/rmc_top/base/3_place.odb}
  mkdir -p $build/netlists
  for level in slice top; do
    local db=$slice_db
    [ $level = top ] && db=$top_db
    if [ ! -s "$db" ]; then
      echo "error: $db does not exist"
      return 1
    fi
    rm -f $build/netlists/rmc_$level.v
    GATES_ODB=$db GATES_VERILOG=$build/netlists/rmc_$level.v \
      openroad -no_init -no_splash -exit $here/write_netlist.tcl > $build/netlists/$level.log 2>&1
    if [ ! -s $build/netlists/rmc_$level.v ]; then
      tail -5 $build/netlists/$level.log
      echo "error: no netlist written from $db"
      return 1
    fi
  done
  echo "export SLICE_NETLIST=$build/netlists/rmc_slice.v TOP_NETLIST=$build/netlists/rmc_top.v"
}

case ${1:-} in
  scan|reset|power|cases)
    echo "$1 on $top_netlist and $slice_netlist"
    "$1"
    verdict "$1" $?
    ;;
  netlists)
    netlists
    ;;
  *)
    echo "usage: $0 scan|reset|power|cases|netlists"
    exit 2
    ;;
esac
