#!/bin/bash
# ECO rounds on the routed database, each a repair session (flow/eco.tcl), a
# route session that reroutes only the nets the repair touched
# (flow/eco_route.tcl), an extraction in a session of its own (flow/extract.tcl)
# and a report session (flow/eco_report.tcl). At most ECO_ROUNDS rounds; a
# round that meets setup, hold, slew and capacitance ends them.
# Environment: BUILD_DIR, THREADS, SDC_FLOW and ECO_ROUNDS, as the Makefile sets them.
set -euo pipefail
flow=$(dirname "$0")
openroad=(openroad -exit -no_init)
exec < /dev/null
build=$BUILD_DIR
input=$build/5_3_route.odb
guides=$build/5_2_route.guide

EXTRACT_DB=$input EXTRACT_SPEF=$build/5_4_eco_before.spef "${openroad[@]}" "$flow/extract.tcl"
spef=$build/5_4_eco_before.spef

for round in $(seq 1 "$ECO_ROUNDS"); do
  out=$build/5_4_eco_$round
  rm -f "${out}_no_access.txt"
  echo "=== round $round: repair"
  ECO_ROUND=$round ECO_INPUT=$input ECO_SPEF=$spef ECO_GUIDES=$guides ECO_OUT=$out \
    "${openroad[@]}" "$flow/eco.tcl"
  if [ "$(cat "${out}_touched.txt")" = 0 ]; then
    echo "round $round: the repair touched no net"
    break
  fi

  # A pin that the router finds no access to (DRT-1231) stops it; that pin's
  # net is then routed again as well, at most three times
  for attempt in 1 2 3 4; do
    echo "=== round $round: route, attempt $attempt"
    if ECO_ROUND=$round ECO_OUT=$out "${openroad[@]}" "$flow/eco_route.tcl" > "${out}_route_$attempt.log" 2>&1; then
      grep -E "nets routed again|Number of violations|elapsed time" "${out}_route_$attempt.log" | tail -4
      break
    fi
    tail -5 "${out}_route_$attempt.log"
    pins=$(grep -oE "DRT-1231\] Pin \S+ does not have access point" "${out}_route_$attempt.log" | awk '{print $3}' || true)
    if [ -z "$pins" ] || [ "$attempt" = 4 ]; then
      echo "round $round: detailed route failed (${out}_route_$attempt.log)"
      exit 1
    fi
    echo "$pins" >> "${out}_no_access.txt"
    echo "round $round: pins without access, their nets routed again: $(echo "$pins" | tr '\n' ' ')"
  done

  EXTRACT_DB=$out.odb EXTRACT_SPEF=$out.spef "${openroad[@]}" "$flow/extract.tcl"
  ECO_ROUND=$round ECO_OUT=$out "${openroad[@]}" "$flow/eco_report.tcl"
  python3 scripts/eco_vs_extract.py "$build/reports/5_4_eco_${round}_estimate.txt" \
    "$build/reports/5_4_eco_${round}_extracted.txt" | tee "$build/reports/5_4_eco_${round}_estimate_vs_extracted.txt"
  input=$out.odb
  spef=$out.spef
  guides=$out.guide
  if [ "$(cat "${out}_met.txt")" = 1 ]; then
    break
  fi
done

cp "$input" "$build/5_4_eco.odb.new"
cp "$spef" "$build/5_4_eco.spef"
mv "$build/5_4_eco.odb.new" "$build/5_4_eco.odb"
