#!/bin/bash
# Hold repair at the fast corner alone on the routed design (flow/hold_fix.tcl),
# then a detailed route of the nets that it touched (flow/eco_route.tcl), every
# other net keeping its wires. A pin without access (DRT-1231) puts its net
# among those routed again, at most three times, as in flow/eco.sh.
# Around the route, flow/clock_wires.tcl puts the route stage's wires back on
# the clock nets that the ECO's routes changed and holds every clock net as a
# special net, which the router does not move; afterwards the clock nets are
# regular again and their wires are checked unchanged.
# Environment: BUILD_DIR, THREADS and SDC_FLOW, as the Makefile sets them.
set -euo pipefail
flow=$(dirname "$0")
openroad=(openroad -exit -no_init)
exec < /dev/null
build=$BUILD_DIR
out=$build/5_6_hold
rm -f "${out}_no_access.txt"

CLOCK_WIRES_STEP=reference ECO_OUT=$out "${openroad[@]}" "$flow/clock_wires.tcl"
ECO_OUT=$out "${openroad[@]}" "$flow/hold_fix.tcl"
CLOCK_WIRES_STEP=hold ECO_OUT=$out "${openroad[@]}" "$flow/clock_wires.tcl"
rm -f "$out.odb"
for attempt in 1 2 3 4; do
  echo "=== hold: route, attempt $attempt"
  if ECO_ROUND=hold ECO_OUT=$out "${openroad[@]}" "$flow/eco_route.tcl" > "${out}_route_$attempt.log" 2>&1; then
    grep -E "nets routed again|Number of violations|elapsed time" "${out}_route_$attempt.log" | tail -4
    break
  fi
  tail -5 "${out}_route_$attempt.log"
  pins=$(grep -oE "DRT-1231\] Pin \S+ does not have access point" "${out}_route_$attempt.log" | awk '{print $3}' || true)
  if [ -z "$pins" ] || [ "$attempt" = 4 ]; then
    echo "hold: detailed route failed (${out}_route_$attempt.log)"
    exit 1
  fi
  echo "$pins" >> "${out}_no_access.txt"
  echo "hold: pins without access, their nets routed again: $(echo "$pins" | tr '\n' ' ')"
done
mv "$out.odb" "${out}_routed.odb"
CLOCK_WIRES_STEP=release ECO_OUT=$out "${openroad[@]}" "$flow/clock_wires.tcl"
