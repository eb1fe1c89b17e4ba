#!/bin/bash
# route_on.sh SCRIPT: runs SCRIPT (flow/route_on.tcl), each try in an
# OpenROAD session of its own, at most six times: a try that stops on a pin
# without an access point (DRT-1231) adds the pin to the list whose nets
# the next try takes off.
# BUILD_DIR, OPENROAD and the platform's variables come from make.
set -u
logs=$BUILD_DIR/logs
export ROUTE_ON_PINS=$BUILD_DIR/route_on_pins.txt
: > "$ROUTE_ON_PINS"
for attempt in 1 2 3 4 5 6; do
  log=$logs/6_2_route_on_$attempt.log
  if "$OPENROAD" -no_init -no_splash -exit "$1" > "$log" 2>&1; then
    echo "route_on: try $attempt ended"
    exit 0
  fi
  pin=$(grep -o 'Pin [^ ]* does not have access point' "$log" | head -1 | cut -d' ' -f2)
  if [ -z "$pin" ]; then
    echo "route_on: try $attempt stopped, and not on a pin without access point"
    tail -20 "$log"
    exit 1
  fi
  echo "route_on: try $attempt stopped on $pin, which has no access point"
  echo "$pin" >> "$ROUTE_ON_PINS"
done
echo "route_on: six tries stopped"
exit 1
