#!/bin/sh
# Routes the ECO again after flow/scripts/eco.tcl stopped in detailed routing.
# Each attempt is a session of its own on 5_4_eco_placed.odb
# (flow/scripts/eco_route.tcl). The first two destroy the wires of the nets
# whose pins the router found without an access point (DRT-1231) in the
# attempts so far; the third destroys every signal wire and keeps the guides.
# A stop for any other reason, or no routed database after three attempts,
# fails.
# Usage: eco_route_again.sh RESULTS_DIR LOG_DIR LAYOUT_COMMAND...
set -eu
results=$1
logs=$2
shift 2
if [ ! -s "$results/5_4_eco_placed.odb" ]; then
  echo "ECO ROUTE AGAIN: the ECO stopped before it kept $results/5_4_eco_placed.odb" >&2
  exit 1
fi
pins=$results/5_4_eco_route_pins.txt
: > "$pins"
last=$logs/5_4_eco.log
for attempt in 1 2 3; do
  found=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$last")
  if [ -z "$found" ]; then
    echo "ECO ROUTE AGAIN: $last stopped without DRT-1231" >&2
    exit 1
  fi
  printf '%s\n' "$found" >> "$pins"
  sort -u -o "$pins" "$pins"
  all=0
  if [ "$attempt" -eq 3 ]; then
    all=1
  fi
  echo "ECO ROUTE AGAIN: attempt $attempt, $(wc -l < "$pins") pins, every wire: $all"
  if ECO_ROUTE_PINS=$(cd "$(dirname "$pins")" && pwd)/$(basename "$pins") ECO_ROUTE_ALL=$all \
       "$@" run RUN_SCRIPT=$(pwd)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route_$attempt; then
    exit 0
  fi
  last=$logs/5_4_eco_route_$attempt.log
done
echo "ECO ROUTE AGAIN: no routed database after three attempts" >&2
exit 1
