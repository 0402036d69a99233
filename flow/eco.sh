#!/bin/bash
# ECO rounds on the routed database, each a repair session (flow/eco.tcl), a
# route of the nets that the repair touched with every clock net held
# (flow/eco_route.sh), an extraction in a session of its own (flow/extract.tcl)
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
export CLOCK_REFERENCE=$build/5_4_eco_clock_reference.def

EXTRACT_DB=$input EXTRACT_SPEF=$build/5_4_eco_before.spef "${openroad[@]}" "$flow/extract.tcl"
spef=$build/5_4_eco_before.spef
CLOCK_WIRES_STEP=reference "${openroad[@]}" "$flow/clock_wires.tcl"

for round in $(seq 1 "$ECO_ROUNDS"); do
  out=$build/5_4_eco_$round
  echo "=== round $round: repair"
  ECO_ROUND=$round ECO_INPUT=$input ECO_SPEF=$spef ECO_GUIDES=$guides ECO_OUT=$out \
    "${openroad[@]}" "$flow/eco.tcl"
  if [ "$(cat "${out}_touched.txt")" = 0 ]; then
    echo "round $round: the repair touched no net"
    break
  fi

  "$flow/eco_route.sh" "$out"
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
cp "$guides" "$build/5_4_eco.guide"
mv "$build/5_4_eco.odb.new" "$build/5_4_eco.odb"
