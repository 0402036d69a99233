#!/usr/bin/env python3
"""Clock wires across the hold stage's detailed route (flow/clock_wires.tcl).

The detailed router reroutes any net that it finds in its way, clock trunks
included, and marks no net as fixed. The hold stage therefore puts back the
route stage's wires on every clock net whose wires an ECO route changed, and
hands the router each wide clock trunk as a special net, whose shapes it must
keep clear of and never moves.

  clock_wires.py hold REF.def CUR.def WIDTHS OUT.def OUT.boxes OUT.list
      REF is the route stage's DEF and CUR the repaired database's. Writes a
      DEF of the route stage's wires for the clock nets to put back (OUT.def,
      names in OUT.list) and the shapes, after that, of each clock net whose
      non-default rule makes a wire wider than its layer's width (OUT.boxes:
      'net NAME', 'rect LAYER X1 Y1 X2 Y2', 'via NAME X Y').
      WIDTHS has a line 'LAYER WIDTH' per routing layer, in database units.
  clock_wires.py compare A.def B.def LIST
      Fails unless every net in LIST has the same wires in both DEFs.
  clock_wires.py extract SRC.def LIST OUT.def
      Writes a DEF of the wires that SRC gives the nets in LIST.
  clock_wires.py count A.def B.def LIST
      Counts the nets in LIST whose wires differ, and fails only on bad input.

Generated files (OUT.def, OUT.boxes, OUT.list) are written by this script.
Any line of a clock net's routing that does not parse stops the script.
"""
import os
import re
import sys

# Instance masters differ only in the threshold-voltage suffix after the swap
# stage; the kit's LEF gives each pair the same pins (flow/vt_swap.tcl)
VT_SUFFIX = re.compile(r"_(L|SL|R)$")


def fail(text):
    sys.stderr.write(f"clock_wires: {text}\n")
    sys.exit(1)


def read_def(path):
    """Nets (name -> entry text), components (name -> (master, place)) and
    non-default rules (name -> {layer: width}) of a DEF."""
    nets, comps, rules = {}, {}, {}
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
        parts = text.split()
        m = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        places[cname] = (VT_SUFFIX.sub("", parts[2]), m.groups()[1:] if m else None)
    return nets, places, rules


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
        m = SEGMENT.match(line)
        if m:
            layer, taper = m.group(1), m.group(2)
            x1, y1, e1, x2, y2, e2 = m.groups()[2:8]
            if "*" in (x1, y1):
                fail(f"{name}: first point repeats a coordinate: {line}")
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if layer not in widths:
                fail(f"{name}: layer {layer} has no width: {line}")
            width = widths[layer]
            if rule and not taper:
                if rule not in rules or layer not in rules[rule]:
                    fail(f"{name}: rule {rule} has no width on {layer}")
                width = rules[rule][layer]
            half = width // 2
            e1 = half if e1 is None else int(e1)
            e2 = half if e2 is None else int(e2)
            if y1 == y2:
                (xa, ea), (xb, eb) = sorted([(x1, e1), (x2, e2)])
                out.append(f"rect {layer} {xa - ea} {y1 - half} {xb + eb} {y1 + width - half}")
            elif x1 == x2:
                (ya, ea), (yb, eb) = sorted([(y1, e1), (y2, e2)])
                out.append(f"rect {layer} {x1 - half} {ya - ea} {x1 + width - half} {yb + eb}")
            else:
                fail(f"{name}: diagonal segment: {line}")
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
    head = open(like_path).read(4096)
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


def extract(src_path, list_path, out_def):
    nets, _, _ = read_def(src_path)
    names = [l.strip() for l in open(list_path) if l.strip() and not l.startswith("#")]
    if not names:
        fail(f"no net listed in {list_path}")
    entries = []
    for name in names:
        if name not in nets:
            fail(f"{name} is missing from {src_path}")
        _, rule, routing = split_entry(nets[name])
        entries.append((name, rule, routing))
    write_nets(out_def, src_path, f"wires of the nets in {os.path.basename(list_path)}", entries)
    print(f"nets written: {len(entries)}")


def hold(ref_path, cur_path, widths_path, out_def, out_boxes, out_list):
    widths = {}
    for line in open(widths_path):
        parts = line.split()
        if len(parts) != 2:
            fail(f"bad line in {widths_path}: {line.rstrip()}")
        widths[parts[0]] = int(parts[1])
    ref_nets, ref_places, _ = read_def(ref_path)
    cur_nets, cur_places, rules = read_def(cur_path)
    clocks = sorted(n for n, t in cur_nets.items() if "+ USE CLOCK" in t)
    if not clocks:
        fail(f"no clock net in {cur_path}")
    restore, kept, final = [], [], {}
    for name in clocks:
        pins, rule, routing = split_entry(cur_nets[name])
        final[name] = (rule, routing)
        if name not in ref_nets:
            kept.append(f"{name}: not in the route stage")
            continue
        ref_pins, ref_rule, ref_routing = split_entry(ref_nets[name])
        if ref_pins != pins:
            fail(f"{name}: its pins differ from the route stage's; the ECO changed a clock net")
        if ref_routing == routing:
            continue
        moved = [inst for inst, _ in pins if inst != "PIN" and
                 ref_places.get(inst) != cur_places.get(inst)]
        if moved or ref_rule != rule or not ref_routing:
            kept.append(f"{name}: {len(moved)} of its cells moved or changed footprint")
            continue
        restore.append(name)
        final[name] = (rule, ref_routing)
    write_nets(out_def, cur_path, "the route stage's wires of clock nets", [(name, *final[name]) for name in restore])
    # Held: the clock nets whose rule widens a wire beyond the layer's width
    held = [name for name in clocks if final[name][0] and
            any(width > widths.get(layer, width) for layer, width in rules.get(final[name][0], {}).items())]
    if not held:
        fail("no clock net has a rule that widens its wires")
    with open(out_boxes, "w") as handle:
        handle.write("# Generated by scripts/clock_wires.py: shapes of each held clock net\n")
        for name in held:
            rule, routing = final[name]
            handle.write(f"net {name}\n")
            for box in shapes(name, rule, routing, widths, rules):
                handle.write(box + "\n")
    with open(out_list, "w") as handle:
        handle.write("".join(f"{name}\n" for name in restore))
    print(f"clock nets: {len(clocks)}; wires changed since the route stage and put back: {len(restore)}; "
          f"held, with wide wires: {len(held)}")
    for line in kept:
        print(f"clock net left as it is: {line}")


def compare(a_path, b_path, list_path, strict=True):
    a_nets, _, _ = read_def(a_path)
    b_nets, _, _ = read_def(b_path)
    names = [l.strip() for l in open(list_path) if l.strip() and not l.startswith("#")]
    differ = []
    for name in names:
        if name not in a_nets or name not in b_nets:
            fail(f"{name} is missing from {a_path if name not in a_nets else b_path}")
        if sorted(split_entry(a_nets[name])[2]) != sorted(split_entry(b_nets[name])[2]):
            differ.append(name)
    print(f"nets compared: {len(names)}; with other wires: {len(differ)}")
    if differ and strict:
        fail("wires differ on " + " ".join(differ[:20]))


def main(argv):
    if len(argv) == 7 and argv[0] == "hold":
        hold(*argv[1:])
    elif len(argv) == 4 and argv[0] == "compare":
        compare(*argv[1:])
    elif len(argv) == 4 and argv[0] == "extract":
        extract(*argv[1:])
    elif len(argv) == 4 and argv[0] == "count":
        compare(*argv[1:], strict=False)
    else:
        fail("usage: clock_wires.py hold REF CUR WIDTHS OUT.def OUT.boxes OUT.list | compare A B LIST | extract SRC LIST OUT | count A B LIST")


if __name__ == "__main__":
    main(sys.argv[1:])
