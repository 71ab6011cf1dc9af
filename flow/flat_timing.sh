#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
summary=${1:?usage: flow/flat_timing.sh SUMMARY_FILE}
: "${FLOW_HOME:=/opt/orfs/flow}"
: "${SLICE_OUT:=build/signoff/rmc_slice}"
: "${TOP_OUT:=build/signoff/rmc_top}"
: "${MECHANICS_TEST:=0}"
: "${FLAT_SDC:=flow/rmc_top/rmc_top.sdc}"
export SLICE_OUT TOP_OUT MECHANICS_TEST
work=${FLAT_WORK:-build/reports/flat_timing}
mkdir -p "$(dirname "$summary")"
rm -rf "$work"
mkdir -p "$work/liberty"

# LIBRARIES
# The slice flow's lists hold every Vt that either level uses and the SRAM views.
library_list() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/rmc_slice/config.mk" \
    WORK_HOME="$PWD/$work/orfs" "print-$1" | sed -n "s/^$1: //p"
}

# A clock gate held open by case analysis (SE at 1 in shift) passes no rising edge in OpenSTA, because
# the condition on its falling arc disables the default arc, and its registers go untimed. The run-time
# copies drop that condition.
mend() {
  for library in $1; do
    if grep -q 'when : "(ENA) + (!ENA \* SE)";' "$library"; then
      copy="$work/liberty/$(basename "$library")"
      perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' "$library" > "$copy"
      printf '%s ' "$copy"
    else
      printf '%s ' "$library"
    fi
  done
}

slow_libs=$(mend "$(library_list SLOW_LIB_FILES)")
fast_libs=$(mend "$(library_list FAST_LIB_FILES)")
if [ -z "$slow_libs" ] || [ -z "$fast_libs" ]; then
  echo "flat timing: the slice flow gave no library list"
  exit 1
fi

# SESSIONS
# One corner a session, at most three sessions at a time.
jobs=${FLAT_JOBS:-3}
if [ "$jobs" -lt 1 ] || [ "$jobs" -gt 3 ]; then
  jobs=3
fi
run() {
  if [ "$2" = slow ]; then
    libraries=$slow_libs
  else
    libraries=$fast_libs
  fi
  if MODE=$1 CORNER=$2 LIBS="$libraries" SDC="$FLAT_SDC" REPORT="$work/$1_$2.rpt" \
    sta -no_init -no_splash -exit flow/flat_timing.tcl > "$work/$1_$2.log" 2>&1; then
    echo 0 > "$work/$1_$2.rc"
  else
    echo $? > "$work/$1_$2.rc"
  fi
}

running=0
for corner in slow fast; do
  for mode in func shift capture; do
    run $mode $corner &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
      wait
      running=0
    fi
  done
done
wait

# SUMMARY
# A session that could not read its inputs is an error. Negative setup or hold slack is a violation,
# except in a mechanics test, which has no parasitics.
errors=0
violations=0
{
  if [ "$MECHANICS_TEST" = 1 ]; then
    echo "MECHANICS TEST ONLY: placed netlists without parasitics, not a timing result"
  fi
  printf '%-8s %-6s %10s %12s %10s %15s %15s  %s\n' mode corner "WNS ps" "TNS ps" "hold ps" \
    "boundary setup" "boundary hold" status
  for corner in slow fast; do
    for mode in func shift capture; do
      result=$(grep '^FLAT RESULT' "$work/${mode}_$corner.rpt" 2>/dev/null || true)
      if [ "$(cat "$work/${mode}_$corner.rc")" != 0 ] || [ -z "$result" ]; then
        status=error
        errors=$((errors + 1))
        set -- - - - - -
      else
        set -- $(echo "$result" | awk '{print $6, $8, $10, $12, $14}')
        if awk -v wns="$1" -v hold="$3" 'BEGIN { exit !(wns < 0 || hold < 0) }'; then
          status=violated
          violations=$((violations + 1))
        else
          status=met
        fi
      fi
      printf '%-8s %-6s %10s %12s %10s %15s %15s  %s\n' $mode $corner "$1" "$2" "$3" "$4" "$5" $status
    done
  done
} > "$summary"
cat "$summary"

for report in "$work"/*.rpt; do
  grep -h '^FLAT TIMING FAIL' "$report" || true
done
if [ $errors -gt 0 ] || { [ "$MECHANICS_TEST" != 1 ] && [ $violations -gt 0 ]; }; then
  echo "flat timing: $errors sessions failed to run, $violations violate"
  exit 1
fi
echo "flat timing: pass"
