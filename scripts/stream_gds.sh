#!/usr/bin/env bash
# GDS of the final database, streamed by KLayout with the platform's technology
# and layer map, the cells' layouts merged in
set -euo pipefail

build=$1
platform=$FLOW_HOME/platforms/asap7
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in L SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
for macro in fakeram7_128x64 fakeram_256x128 fakeram7_64x256 fakeram_256x64; do
  lefs="$lefs $platform/lef/$macro.lef"
done

# The LEF paths in the technology file count from the DEF's folder
# shellcheck disable=SC2086
"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" --lef-files $lefs --reference-dir "$build"

# The SRAMs have no layout in the platform: they stay empty cells, black boxes
# to the decks
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=hjp -rd in_def="$build/6_final.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file= -rd out_file="$build/6_final.gds" -rd tech_file="$build/klayout.lyt" -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$build/6_final.gds"

# The layer map puts the pins' DEF shapes on the pin datatype (251) alone, and
# the routes end at their access points, short of the die edge. Each pin shape
# is drawn on its metal too, so that a chip wire landing on any part of a pin
# meets metal.
"${PYTHON_EXE:-python3}" - "$build/6_final.gds" <<'PYTHON'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
drawn = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    target = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(target).insert(shape)
            drawn += 1
if drawn == 0:
    sys.exit("no pin shape on datatype 251")
layout.write(sys.argv[1])
print(f"pin shapes drawn on their metal: {drawn}")
PYTHON
