#!/bin/bash
# Hold repair at the fast corner alone on the routed design (flow/hold_fix.tcl),
# then a route of the nets that it touched with every clock net held
# (flow/eco_route.sh), as in an ECO round.
# Environment: BUILD_DIR, THREADS and SDC_FLOW, as the Makefile sets them.
set -euo pipefail
flow=$(dirname "$0")
openroad=(openroad -exit -no_init)
exec < /dev/null
build=$BUILD_DIR
out=$build/5_6_hold
export CLOCK_REFERENCE=$build/5_6_hold_clock_reference.def

CLOCK_WIRES_STEP=reference "${openroad[@]}" "$flow/clock_wires.tcl"
ECO_OUT=$out "${openroad[@]}" "$flow/hold_fix.tcl"
"$flow/eco_route.sh" "$out"
