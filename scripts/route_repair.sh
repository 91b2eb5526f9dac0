#!/usr/bin/env bash
# Second try of the top's detailed routing on the nets that the router left with violations
# Runs flow/hru/route_repair.tcl, and after each stop on a pin without an access point (DRT-1231) adds that
# pin to REPAIR_PINS and tries again, up to 20 times. Usage: HRU_BUILD=... HRU_VIEWS=... route_repair.sh LOG THREADS
# Outside the build since the top's detailed route ends with no marker (flow/hru/route.tcl); commit 15849c5
# runs it from the 5_2_route.odb rule.
set -uo pipefail
log=$1
threads=$2
export REPAIR_PINS=""
for try in $(seq 1 20); do
  openroad -exit -no_init -no_splash -threads "$threads" flow/hru/route_repair.tcl > "$log" 2>&1
  status=$?
  [ $status -eq 0 ] && { cat "$log"; exit 0; }
  pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -1)
  if [ -z "$pin" ]; then
    cat "$log"
    echo "route_repair: failed on try $try"
    exit 1
  fi
  echo "route_repair: try $try stopped at $pin without an access point"
  REPAIR_PINS="$REPAIR_PINS $pin"
done
echo "route_repair: 20 tries without a route"
exit 1
