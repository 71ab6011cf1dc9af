#!/bin/sh
# ECO ATTEMPTS
# Runs an ECO stage (flow/common/eco.tcl with ECO_ROUTE_TOUCHED=1, or flow/common/route_sweep.tcl)
# again while its router stops on a pin without an access point: each stopped session writes that
# pin's net into FILE, and the next session takes every net in FILE off its wires from the start
# (ECO_UNROUTE_NETS). At most ATTEMPTS
# sessions run; the stage fails when a session fails without adding a net, or after the last one.
# Nets already in ECO_UNROUTE_NETS start the list.
#
# usage: eco_attempts.sh FILE ATTEMPTS COMMAND...
file=$1
attempts=$2
shift 2
rm -f "$file"
for net in $ECO_UNROUTE_NETS; do
  echo "$net" >> "$file"
done
attempt=1
while :; do
  before=$(cat "$file" 2>/dev/null | wc -l)
  echo "eco_attempts: attempt $attempt, nets routed again from the start: $(cat "$file" 2>/dev/null | tr '\n' ' ')"
  ECO_UNROUTE_NETS="$(cat "$file" 2>/dev/null | tr '\n' ' ')" ECO_UNROUTE_FILE="$file" "$@" && exit 0
  after=$(cat "$file" 2>/dev/null | wc -l)
  if [ "$after" -le "$before" ]; then
    echo "eco_attempts: attempt $attempt failed without a pin to route around"
    exit 1
  fi
  if [ "$attempt" -ge "$attempts" ]; then
    echo "eco_attempts: $attempts attempts failed"
    exit 1
  fi
  attempt=$((attempt + 1))
done
