#!/bin/bash
# Detailed route of a repaired database (OUT_repaired.odb, whose touched nets
# have no wires) for the ECO and hold stages, with every clock net held as a
# special net (flow/clock_wires.tcl) around the route session
# (flow/eco_route.tcl). Writes OUT.odb.
# Usage: eco_route.sh OUT, with BUILD_DIR, THREADS and CLOCK_REFERENCE set.
set -euo pipefail
flow=$(dirname "$0")
openroad=(openroad -exit -no_init)
exec < /dev/null
out=$1
name=$(basename "$out")
rm -f "${out}_no_access.txt" "${out}_routed.odb"

CLOCK_WIRES_STEP=hold ECO_OUT=$out "${openroad[@]}" "$flow/clock_wires.tcl"

# A pin that the router finds no access to (DRT-1231) stops it; that pin's
# net is then routed again as well, at most three times
for attempt in 1 2 3 4; do
  echo "=== $name: route, attempt $attempt"
  if ECO_OUT=$out "${openroad[@]}" "$flow/eco_route.tcl" > "${out}_route_$attempt.log" 2>&1; then
    grep -E "nets routed again|Number of violations|elapsed time" "${out}_route_$attempt.log" | tail -4
    break
  fi
  tail -5 "${out}_route_$attempt.log"
  pins=$(grep -oE "DRT-1231\] Pin \S+ does not have access point" "${out}_route_$attempt.log" | awk '{print $3}' || true)
  if [ -z "$pins" ] || [ "$attempt" = 4 ]; then
    echo "$name: detailed route failed (${out}_route_$attempt.log)"
    exit 1
  fi
  echo "$pins" >> "${out}_no_access.txt"
  echo "$name: pins without access, their nets routed again: $(echo "$pins" | tr '\n' ' ')"
done

CLOCK_WIRES_STEP=release ECO_OUT=$out "${openroad[@]}" "$flow/clock_wires.tcl"
