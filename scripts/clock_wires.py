#!/usr/bin/env python3
"""Clock wires across the detailed routes of the ECO and hold stages
(flow/clock_wires.tcl runs each step; this script does the DEF work).

  clock_wires.py hold REF.def CUR.def WIDTHS OUT.boxes OUT.list
      REF is the route stage's DEF and CUR the repaired database's. Fails
      unless every clock net of CUR has REF's pins and wires. Writes the
      shapes of every clock net (OUT.boxes: 'net NAME', 'rect LAYER X1 Y1 X2 Y2',
      'via NAME X Y') and their names (OUT.list). WIDTHS has a line
      'LAYER WIDTH' per routing layer, in database units.
  clock_wires.py access CUR.def OUT.list LEF...
      Writes the signal nets of CUR whose wires end on a global-route cell
      line inside one of their own cell pins (pin shapes from the LEFs).
  clock_wires.py boxes A.boxes B.boxes
      Fails unless every net has the same shapes in both files.
  clock_wires.py compare A.def B.def LIST
      Fails unless every net in LIST has the same wires in both DEFs.
  clock_wires.py extract SRC.def LIST OUT.def
      Writes a DEF of the wires that SRC gives the nets in LIST.

Generated files (OUT.boxes, OUT.list, OUT.def) are written by this script.
Any line of routing, shapes or pin geometry that does not parse stops it.
"""
import os
import re
import sys

# Masters differ only in the threshold-voltage suffix after the swap stage; the
# kit's LEF gives each pair the same pins (flow/vt_swap.tcl)
VT_SUFFIX = re.compile(r"_(L|SL|R)$")


def fail(text):
    sys.stderr.write(f"clock_wires: {text}\n")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as err:
        fail(f"cannot read {path}: {err}")


def read_def(path):
    """Nets (name -> entry text), components (name -> (master, x, y, orient)),
    non-default rules (name -> {layer: width}) and global-route cell lines
    ({'X': set, 'Y': set}) of a DEF."""
    nets, comps, rules = {}, {}, {}
    lines = {"X": set(), "Y": set()}
    section = None
    name, buf = None, []
    rule = None
    try:
        handle = open(path)
    except OSError as err:
        fail(f"cannot read {path}: {err}")
    with handle:
        for line in handle:
            stripped = line.strip()
            head = line.split(" ", 1)[0].strip()
            if head == "GCELLGRID":
                m = re.match(r"GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+) ;", stripped)
                if not m:
                    fail(f"GCELLGRID line not understood in {path}: {stripped}")
                start, count, step = (int(v) for v in m.groups()[1:])
                lines[m.group(1)].update(start + k * step for k in range(count))
                continue
            if head in ("NETS", "COMPONENTS", "NONDEFAULTRULES") and not line.startswith(" "):
                section = head
                continue
            if line.startswith("END "):
                if section == "NETS" and name:
                    nets[name] = "".join(buf)
                if section == "COMPONENTS" and name:
                    comps[name] = " ".join(buf)
                section, name, buf = None, None, []
                continue
            if section == "NONDEFAULTRULES":
                if stripped.startswith("- "):
                    rule = stripped.split()[1]
                    rules[rule] = {}
                m = re.match(r"\+ LAYER (\S+) WIDTH (\d+)", stripped)
                if m and rule:
                    rules[rule][m.group(1)] = int(m.group(2))
                continue
            if section in ("NETS", "COMPONENTS"):
                if stripped.startswith("- "):
                    if name:
                        if section == "NETS":
                            nets[name] = "".join(buf)
                        else:
                            comps[name] = " ".join(buf)
                    name = stripped.split()[1]
                    buf = [line] if section == "NETS" else [stripped]
                elif name:
                    buf.append(line if section == "NETS" else stripped)
    if not nets:
        fail(f"no NETS section in {path}")
    places = {}
    for cname, text in comps.items():
        m = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if m:
            places[cname] = (text.split()[2], int(m.group(2)), int(m.group(3)), m.group(4))
    return nets, places, rules, lines


def split_entry(text):
    """(pins, rule, routing lines) of a NETS entry."""
    at = text.find("+ ROUTED")
    head = text if at < 0 else text[:at]
    pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
    m = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    routing = [] if at < 0 else [l.strip() for l in text[at:].split("\n") if l.strip()]
    if routing:
        routing[-1] = routing[-1].rstrip(";").strip()
        if not routing[-1]:
            routing.pop()
    return pins, (m.group(1) if m else None), routing


POINT = r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)"
SEGMENT = re.compile(r"^(?:\+ ROUTED|NEW) (\S+)( TAPER)? " + POINT + " " + POINT + "$")
VIA = re.compile(r"^(?:\+ ROUTED|NEW) (\S+)( TAPER)? " + POINT + r" (\S+)$")
RECT = re.compile(r"^(?:\+ ROUTED|NEW) (\S+)( TAPER)? " + POINT + r" RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$")


def segments(name, routing):
    """(layer, taper, x1, y1, ext1, x2, y2, ext2) of each wire segment; an
    extension is None where the DEF gives none."""
    out = []
    for line in routing:
        m = SEGMENT.match(line)
        if not m:
            continue
        layer, taper = m.group(1), m.group(2)
        x1, y1, e1, x2, y2, e2 = m.groups()[2:8]
        if "*" in (x1, y1):
            fail(f"{name}: first point repeats a coordinate: {line}")
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        if x1 != x2 and y1 != y2:
            fail(f"{name}: diagonal segment: {line}")
        out.append((layer, taper, x1, y1, None if e1 is None else int(e1), x2, y2, None if e2 is None else int(e2)))
    return out


def shapes(name, rule, routing, widths, rules):
    """Boxes of one net's routing lines."""
    out = []
    for line in routing:
        m = RECT.match(line)
        if m:
            layer, x, y = m.group(1), int(m.group(3)), int(m.group(4))
            dx1, dy1, dx2, dy2 = (int(v) for v in m.groups()[5:9])
            out.append(f"rect {layer} {x + dx1} {y + dy1} {x + dx2} {y + dy2}")
            continue
        if SEGMENT.match(line):
            layer, taper, x1, y1, e1, x2, y2, e2 = segments(name, [line])[0]
            if layer not in widths:
                fail(f"{name}: layer {layer} has no width: {line}")
            width = widths[layer]
            if rule and not taper:
                if rule not in rules or layer not in rules[rule]:
                    fail(f"{name}: rule {rule} has no width on {layer}")
                width = rules[rule][layer]
            half = width // 2
            e1 = half if e1 is None else e1
            e2 = half if e2 is None else e2
            if y1 == y2:
                (xa, ea), (xb, eb) = sorted([(x1, e1), (x2, e2)])
                out.append(f"rect {layer} {xa - ea} {y1 - half} {xb + eb} {y1 + width - half}")
            else:
                (ya, ea), (yb, eb) = sorted([(y1, e1), (y2, e2)])
                out.append(f"rect {layer} {x1 - half} {ya - ea} {x1 + width - half} {yb + eb}")
            continue
        m = VIA.match(line)
        if m and m.group(3) != "*" and m.group(4) != "*":
            out.append(f"via {m.group(6)} {m.group(3)} {m.group(4)}")
            continue
        fail(f"{name}: routing line not understood: {line}")
    return out


def write_nets(out_def, like_path, what, entries):
    """A DEF of routed nets alone, (name, rule, routing lines) each, with the
    DESIGN and UNITS of another DEF, for read_def -floorplan_initialize."""
    head = read_text(like_path)[:4096]
    design = re.search(r"^DESIGN (\S+) ;", head, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
    if not design or not units:
        fail(f"no DESIGN or UNITS line in {like_path}")
    with open(out_def, "w") as handle:
        handle.write(f"# Generated by scripts/clock_wires.py: {what}\n")
        handle.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\n')
        handle.write(f"DESIGN {design.group(1)} ;\nUNITS DISTANCE MICRONS {units.group(1)} ;\n")
        handle.write(f"NETS {len(entries)} ;\n")
        for name, rule, routing in entries:
            if not routing:
                fail(f"{name} has no wires to write")
            first = f"- {name}" + (f" + NONDEFAULTRULE {rule}" if rule else "")
            handle.write(first + "\n  " + "\n  ".join(routing) + " ;\n")
        handle.write("END NETS\nEND DESIGN\n")


def read_list(path):
    names = [l.strip() for l in read_text(path).split("\n") if l.strip() and not l.startswith("#")]
    if not names:
        fail(f"no net listed in {path}")
    return names


def read_widths(path):
    widths = {}
    for line in read_text(path).split("\n"):
        if not line.strip():
            continue
        parts = line.split()
        if len(parts) != 2:
            fail(f"bad line in {path}: {line}")
        widths[parts[0]] = int(parts[1])
    return widths


def hold(ref_path, cur_path, widths_path, out_boxes, out_list):
    widths = read_widths(widths_path)
    ref_nets, ref_places, _, _ = read_def(ref_path)
    cur_nets, cur_places, rules, _ = read_def(cur_path)
    clocks = sorted(n for n, t in cur_nets.items() if "+ USE CLOCK" in t)
    if not clocks:
        fail(f"no clock net in {cur_path}")
    differ = []
    for name in clocks:
        if name not in ref_nets:
            fail(f"{name} is not in the route stage's DEF")
        pins, _, routing = split_entry(cur_nets[name])
        ref_pins, _, ref_routing = split_entry(ref_nets[name])
        if ref_pins != pins:
            fail(f"{name}: its pins differ from the route stage's")
        for inst, _ in pins:
            if inst == "PIN":
                continue
            if inst not in ref_places or inst not in cur_places:
                fail(f"{name}: {inst} is not placed in both DEFs")
            (ref_master, *ref_place), (master, *place) = ref_places[inst], cur_places[inst]
            if VT_SUFFIX.sub("", ref_master) != VT_SUFFIX.sub("", master) or ref_place != place:
                fail(f"{name}: {inst} moved or changed its footprint since the route stage")
        if not routing:
            fail(f"{name} has no wires")
        if sorted(ref_routing) != sorted(routing):
            differ.append(name)
    if differ:
        fail(f"{len(differ)} clock nets have other wires than at the route stage: " + " ".join(differ[:20]))
    count = 0
    with open(out_boxes, "w") as handle:
        handle.write("# Generated by scripts/clock_wires.py: shapes of each held clock net\n")
        for name in clocks:
            _, rule, routing = split_entry(cur_nets[name])
            handle.write(f"net {name}\n")
            for box in shapes(name, rule, routing, widths, rules):
                handle.write(box + "\n")
                count += 1
    with open(out_list, "w") as handle:
        handle.write("# Generated by scripts/clock_wires.py: the held clock nets\n")
        handle.write("".join(f"{name}\n" for name in clocks))
    print(f"clock nets: {len(clocks)}, every one with the route stage's wires; {count} shapes to hold")


ORIENTS = {
    "N": lambda a, b, c, d, w, h: (a, b, c, d),
    "S": lambda a, b, c, d, w, h: (w - c, h - d, w - a, h - b),
    "FN": lambda a, b, c, d, w, h: (w - c, b, w - a, d),
    "FS": lambda a, b, c, d, w, h: (a, h - d, c, h - b),
}


def read_pins(lef_paths):
    """Size and pin rectangles (layer, x1, y1, x2, y2) of each LEF macro, in
    database units of 1 nm."""
    macros = {}
    for path in lef_paths:
        text = read_text(path)
        for m in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1(?=\s)", text, re.S | re.M):
            name, body = m.groups()
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not size:
                fail(f"{path}: macro {name} has no SIZE")
            pins = {}
            for p in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1(?=\s)", body, re.S | re.M):
                rects, layer = [], None
                for line in p.group(2).split("\n"):
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        if len(words) < 6 or layer is None:
                            fail(f"{path}: {name}/{p.group(1)}: RECT line not understood: {line.strip()}")
                        rects.append((layer,) + tuple(round(float(v) * 1000) for v in words[1:5]))
                    elif words[:1] == ["POLYGON"]:
                        fail(f"{path}: {name}/{p.group(1)}: polygon pins are not read")
                pins[p.group(1)] = rects
            macros[name] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000), pins)
    if not macros:
        fail("no macro in the LEF files")
    return macros


def access(cur_path, out_list, *lef_paths):
    """The router's search and repair gathers a net's pins from the wire ends
    inside its worker's box and then takes each pin's access points inside that
    box; with none there it stops (DRT-1231). A worker's box edge is always a
    global-route cell line, so a wire that ends on such a line inside a pin,
    as where the router split a wire at a worker edge, can leave the pin's
    access points on the other side."""
    macros = read_pins(lef_paths)
    nets, places, _, lines = read_def(cur_path)
    if not lines["X"] or not lines["Y"]:
        fail(f"no GCELLGRID lines in {cur_path}")
    found = []
    for name in sorted(nets):
        text = nets[name]
        if "+ USE CLOCK" in text:
            continue
        pins, _, routing = split_entry(text)
        if not routing:
            continue
        boxes = []
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if inst not in places:
                fail(f"{name}: no placed component {inst}")
            master, x, y, orient = places[inst]
            if master not in macros:
                fail(f"{name}: master {master} is in no LEF given")
            if orient not in ORIENTS:
                fail(f"{name}: orientation {orient} of {inst} is not handled")
            width, height, macro_pins = macros[master]
            lef_pin = pin.replace("\\", "")
            if lef_pin not in macro_pins:
                fail(f"{name}: {master} has no pin {lef_pin}")
            for layer, a, b, c, d in macro_pins[lef_pin]:
                a, b, c, d = ORIENTS[orient](a, b, c, d, width, height)
                boxes.append((f"{inst}/{pin}", layer, x + a, y + b, x + c, y + d))
        for layer, _, x1, y1, _, x2, y2, _ in segments(name, routing):
            for px, py in ((x1, y1), (x2, y2)):
                on_line = px in lines["X"] if y1 == y2 else py in lines["Y"]
                if not on_line:
                    continue
                for pin, pin_layer, a, b, c, d in boxes:
                    if pin_layer == layer and a <= px <= c and b <= py <= d:
                        found.append((name, pin, layer, px, py))
    names = sorted(set(item[0] for item in found))
    with open(out_list, "w") as handle:
        handle.write("# Generated by scripts/clock_wires.py: nets whose wires end on a cell line inside a pin\n")
        handle.write("".join(f"{name}\n" for name in names))
    for name, pin, layer, px, py in sorted(set(found)):
        print(f"wire end on a cell line inside a pin: {name} at {pin}, {layer} ({px}, {py})")
    print(f"nets whose wires end on a cell line inside a pin: {len(names)}")


def read_boxes(path):
    nets = {}
    name = None
    for line in read_text(path).split("\n"):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "net" and len(words) == 2:
            name = words[1]
            if name in nets:
                fail(f"{path}: net {name} listed twice")
            nets[name] = []
        elif name and ((words[0] == "rect" and len(words) == 6) or (words[0] == "via" and len(words) == 4)):
            nets[name].append(" ".join(words))
        else:
            fail(f"{path}: line not understood: {line}")
    if not nets:
        fail(f"no net in {path}")
    return nets


def boxes(a_path, b_path):
    a_nets = read_boxes(a_path)
    b_nets = read_boxes(b_path)
    if set(a_nets) != set(b_nets):
        fail(f"{a_path} and {b_path} list other nets: " + " ".join(sorted(set(a_nets) ^ set(b_nets))[:20]))
    differ = [name for name in sorted(a_nets) if sorted(a_nets[name]) != sorted(b_nets[name])]
    print(f"nets compared: {len(a_nets)}; with other shapes: {len(differ)}")
    if differ:
        fail("shapes differ on " + " ".join(differ[:20]))


def compare(a_path, b_path, list_path):
    a_nets = read_def(a_path)[0]
    b_nets = read_def(b_path)[0]
    names = read_list(list_path)
    differ = []
    for name in names:
        if name not in a_nets or name not in b_nets:
            fail(f"{name} is missing from {a_path if name not in a_nets else b_path}")
        if sorted(split_entry(a_nets[name])[2]) != sorted(split_entry(b_nets[name])[2]):
            differ.append(name)
    print(f"nets compared: {len(names)}; with other wires: {len(differ)}")
    if differ:
        fail("wires differ on " + " ".join(differ[:20]))


def extract(src_path, list_path, out_def):
    nets = read_def(src_path)[0]
    entries = []
    for name in read_list(list_path):
        if name not in nets:
            fail(f"{name} is missing from {src_path}")
        _, rule, routing = split_entry(nets[name])
        entries.append((name, rule, routing))
    write_nets(out_def, src_path, f"wires of the nets in {os.path.basename(list_path)}", entries)
    print(f"nets written: {len(entries)}")


def main(argv):
    if len(argv) == 6 and argv[0] == "hold":
        hold(*argv[1:])
    elif len(argv) >= 4 and argv[0] == "access":
        access(*argv[1:])
    elif len(argv) == 3 and argv[0] == "boxes":
        boxes(*argv[1:])
    elif len(argv) == 4 and argv[0] == "compare":
        compare(*argv[1:])
    elif len(argv) == 4 and argv[0] == "extract":
        extract(*argv[1:])
    else:
        fail("usage: clock_wires.py hold REF CUR WIDTHS OUT.boxes OUT.list | access CUR OUT.list LEF... | "
             "boxes A B | compare A B LIST | extract SRC LIST OUT")


if __name__ == "__main__":
    main(sys.argv[1:])
