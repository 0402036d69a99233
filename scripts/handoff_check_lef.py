"""Consumer check of the LEF abstract, read beside the GDS and the DEF.

Usage: handoff_check_lef.py LEF GDS DEF LYT LVS_NETLIST
"""
import re
import sys

import klayout.db as db

lef_path, gds_path, def_path, lyt_path, netlist_path = sys.argv[1:6]
failures = 0


def result(ok, message):
    global failures
    print(("PASS" if ok else "FAIL") + " lef: " + message)
    if not ok:
        failures += 1


# Layer map of the kit's KLayout technology: name -> (layer, datatype)
with open(lyt_path) as handle:
    mapping = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", handle.read())
layers = {name: (int(layer), int(datatype)) for name, layer, datatype in mapping}
if "DIEAREA" not in layers or "M1.PIN" not in layers:
    print("FAIL lef: no layer map in " + lyt_path)
    sys.exit(1)

# LEF: size, pins with their layer rectangles, obstruction layers
size = None
pins = {}
uses = {}
obstructions = set()
pin = None
layer = None
in_obs = False
with open(lef_path) as handle:
    for line in handle:
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "USE" and pin:
            uses[pin] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                obstructions.add(layer)
        elif words[0] == "RECT" and pin and not in_obs:
            pins[pin].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
if size is None or not pins:
    print("FAIL lef: no SIZE or no PIN in " + lef_path)
    sys.exit(1)

# DEF die area
with open(def_path) as handle:
    header = handle.read(200000)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
die_numbers = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header).groups()]
die_def = tuple(value / units for value in die_numbers)

# GDS
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
dbu = layout.dbu
outline_index = layout.find_layer(*layers["DIEAREA"])
outline_region = db.Region(top.shapes(outline_index)) if outline_index is not None else db.Region()
if outline_region.is_empty():
    print("FAIL lef: no die outline on DIEAREA %d/%d in the GDS" % layers["DIEAREA"])
    sys.exit(1)
outline = outline_region.bbox()
die_gds = (outline.left * dbu, outline.bottom * dbu, outline.right * dbu, outline.top * dbu)


def close(a, b):
    return all(abs(x - y) < 0.0005 for x, y in zip(a, b))


# 1. Size
result(close((0.0, 0.0) + size, die_def) and close(die_def, die_gds),
       "SIZE %.3f x %.3f, DEF die %s, GDS outline %s" % (size[0], size[1],
       " ".join("%.3f" % value for value in die_def), " ".join("%.3f" % value for value in die_gds)))
result(obstructions == {"M%d" % number for number in range(1, 8)},
       "obstructions on %s" % " ".join(sorted(obstructions)))


def to_box(rect):
    return db.Box(*(int(round(value / dbu)) for value in rect))


# 2. Pins: signal pins as pin shapes of the same box on the same layer, with
# their label inside; supply pins as drawn metal, covering every supply pin shape
labels = {}
pin_shapes = {}
for name, (gds_layer, gds_datatype) in layers.items():
    index = layout.find_layer(gds_layer, gds_datatype)
    if index is None:
        continue
    if name.endswith(".LABEL"):
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((name[:-6], shape.text_pos))
    elif name.endswith(".PIN"):
        pin_shapes[name[:-4]] = {shape.bbox().to_s() for shape in top.shapes(index).each()}

metal = {}


def drawn(layer):
    if layer not in metal:
        index = layout.find_layer(*layers[layer])
        metal[layer] = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
    return metal[layer]


signal_misses = []
signal_boxes = {}
uncovered = []
supply_misses = []
for name, rects in pins.items():
    if not rects:
        signal_misses.append("%s has no rectangle" % name)
        continue
    supply = uses.get(name) in ("POWER", "GROUND")
    for layer, rect in rects:
        box = to_box(rect)
        if supply:
            if not (db.Region(box) - drawn(layer)).is_empty():
                supply_misses.append("%s %s %s not covered by drawn metal" % (name, layer, rect))
            continue
        signal_boxes.setdefault(layer, []).append((name, rect, box))
        if box.to_s() not in pin_shapes.get(layer, set()):
            signal_misses.append("%s %s %s has no pin shape of that box in the GDS" % (name, layer, rect))
            continue
        if not any(label_layer == layer and box.contains(position) for label_layer, position in labels.get(name, [])):
            signal_misses.append("%s %s %s has no label %s inside it in the GDS" % (name, layer, rect, name))
supply_pins = [name for name in pins if uses.get(name) in ("POWER", "GROUND")]
for name in supply_pins:
    for label_layer, position in labels.get(name, []):
        ports = [to_box(rect) for layer, rect in pins[name] if layer == label_layer]
        if not any(box.contains(position) for box in ports):
            supply_misses.append("%s label at %.3f %.3f on %s is on no LEF port" % (name, position.x * dbu, position.y * dbu, label_layer))
signal_count = len(pins) - len(supply_pins)
for miss in signal_misses[:10]:
    print("  " + miss)
result(not signal_misses, "%d signal pins against GDS pin shapes and labels, %d misses" % (signal_count, len(signal_misses)))
# Drawn metal under the signal pins, one boolean per layer
for layer, entries in signal_boxes.items():
    boxes = db.Region()
    for name, rect, box in entries:
        boxes.insert(box)
    bare = boxes - drawn(layer).interacting(boxes)
    for name, rect, box in entries:
        part = bare.interacting(db.Region(box)) & db.Region(box)
        if not part.is_empty():
            extent = part.bbox()
            uncovered.append("%s %s (%s) has no drawn %s metal over (%.3f %.3f) (%.3f %.3f)" % (
                name, layer, ", ".join("%.3f" % value for value in rect), layer,
                extent.left * dbu, extent.bottom * dbu, extent.right * dbu, extent.top * dbu))
sides = {}
for miss in uncovered:
    rect = [float(value) for value in re.search(r"\(([^)]*)\) has no drawn", miss).group(1).split(",")]
    side = "east" if rect[2] >= size[0] - 0.0005 else "west" if rect[0] <= 0.0005 else \
        "north" if rect[3] >= size[1] - 0.0005 else "south" if rect[1] <= 0.0005 else "inside"
    if side not in sides:
        print("  %s: %s" % (side, miss))
    sides[side] = sides.get(side, 0) + 1
result(not uncovered, "%d signal pin rectangles on drawn metal of their layer, %d not fully covered %s" % (
    signal_count, len(uncovered), " ".join("%s %d" % item for item in sorted(sides.items()))))
for miss in supply_misses[:10]:
    print("  " + miss)
result(bool(supply_pins) and not supply_misses,
       "supply pins %s: %d strap rectangles on drawn metal, GDS supply labels on a port, %d misses" %
       (" ".join(supply_pins), sum(len(pins[name]) for name in supply_pins), len(supply_misses)))
missing = sorted(set(labels) - set(pins))
for name in missing[:10]:
    print("  GDS label %s has no LEF pin" % name)
result(not missing, "%d GDS top-level labels, %d without a LEF pin" % (len(labels), len(missing)))

# LVS netlist ports against the LEF pins
ports = set()
with open(netlist_path) as handle:
    for line in handle:
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                ports.add(name)
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports.add("%s[%d]" % (name, bit))
        elif re.match(r"\s*(wire|[A-Z])", line) and ports:
            break
unmatched = sorted(ports ^ set(pins))
for name in unmatched[:10]:
    print("  %s is in only one of the LVS netlist and the LEF" % name)
result(bool(ports) and not unmatched, "%d LVS netlist ports against %d LEF pins, %d unmatched" % (len(ports), len(pins), len(unmatched)))

# 3. Nothing beyond the die: every layer of the whole hierarchy, shapes and labels
names = {value: key for key, value in layers.items()}
beyond = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if index == outline_index:
        continue
    extent = top.bbox(index)
    if extent.empty() or extent.inside(outline):
        continue
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shape = iterator.shape()
        box = shape.bbox().transformed(iterator.trans())
        if not box.inside(outline):
            owner = iterator.cell().name
            kind = "label " + shape.text_string if shape.is_text() else "shape"
            beyond.append("%s %d/%d %s in cell %s at (%.3f %.3f) (%.3f %.3f)" % (
                names.get((info.layer, info.datatype), "?"), info.layer, info.datatype, kind, owner,
                box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
        iterator.next()
for line in beyond[:40]:
    print("  beyond the die: " + line)
if len(beyond) > 40:
    print("  ... %d more" % (len(beyond) - 40))
result(not beyond, "%d shapes or labels beyond the die outline in the GDS" % len(beyond))

if failures:
    print("FAIL lef: %d checks failed" % failures)
    sys.exit(1)
print("PASS lef")
