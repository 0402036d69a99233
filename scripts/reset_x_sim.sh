#!/usr/bin/env bash
# Four-state reset check in Icarus, of the RTL or of the netlist given as the argument
set -euo pipefail
cd "$(dirname "$0")/.."

build=${RESET_X_BUILD:-build/hjp/reset_x}
netlist=${1:-}
cells=${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
mkdir -p "$build"

# A database is written out as a netlist without its physical-only cells
if [[ $netlist == *.odb ]]; then
  rm -f "$build/database.v"
  openroad -exit -no_init > "$build/write_netlist.log" 2>&1 <<EOF || true
read_db $netlist
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [\$inst getMaster]
  if {[\$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend physical [\$master getName]
  }
}
write_verilog -remove_cells [lsort -unique \$physical] $build/database.v
EOF
  if [ ! -s "$build/database.v" ]; then
    tail -5 "$build/write_netlist.log"
    echo "reset_x: no netlist written from $netlist"
    exit 1
  fi
  netlist=$build/database.v
fi

if [ -z "$netlist" ]; then
  sources=${RTL_FILES:-"rtl/hjp_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/hjp_pkg.sv$' | tr '\n' ' ')"}
else
  # The RVT models stand in for every flavour. Flops and latches switch 20 ps
  # after their clock, so that a zero-delay clock tree cannot race the data.
  sed -E 's/\b(\w+)_ASAP7_75t_(L|SL|R)\b/\1_ASAP7_75t_R/g' "$netlist" > "$build/netlist.v"
  sources="$build/netlist.v"
  for model in "$cells"/*.v; do
    case $(basename "$model") in
      dff.v) continue ;;
      *_SEQ_*) sed -E 's/^(\s*)buf \((QN?),/\1buf #(0.02) (\2,/' "$model" > "$build/$(basename "$model")" ;;
      *) cp "$model" "$build/" ;;
    esac
    sources="$sources $build/$(basename "$model")"
  done
fi

# shellcheck disable=SC2086
if ! iverilog -g2012 -s hjp_reset_x_tb -o "$build/reset_x.vvp" tests/reset_x/hjp_reset_x_tb.sv $sources models/*.sv \
  > "$build/compile.log" 2>&1; then
  grep -v "sorry:" "$build/compile.log" | tail -20
  echo "reset_x: compile failed"
  exit 1
fi

timeout 600 vvp -n "$build/reset_x.vvp" > "$build/run.log" 2>&1 || true
grep -E "^(UNKNOWN|RESET X|no reg_ack)" "$build/run.log" || tail -5 "$build/run.log"
grep -q "^RESET X PASS" "$build/run.log"
