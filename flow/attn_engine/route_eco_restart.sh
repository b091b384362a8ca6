#!/bin/sh
# Run the route ECO, and start it again when a round's detailed route stopped on a pin
# without an access point (FLW-0959). route_eco.tcl has then added the pin to the list,
# and the next start routes that round again with the pin's nets and its neighbours'.
# usage: route_eco_restart.sh RESULTS_DIR LOG COMMAND...
set -eu

results=$1
log=$2
shift 2

rm -f "$results/5_2_route_eco_pins.txt"
start=1
while :; do
  if "$@"; then
    exit 0
  fi
  if [ "$start" -ge 4 ] || ! grep -q 'ERROR FLW-0959' "$log"; then
    exit 1
  fi
  cp "$log" "${log%.log}_start$start.log"
  start=$((start + 1))
  echo "route ECO: start $start, the pins listed in $results/5_2_route_eco_pins.txt routed again"
done
