"""Draw the die, macros and cells listed by write_boxes.tcl into a PNG (KLayout)."""
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {"die": 0x808080, "cell": 0x5b7fd6, "flop": 0x2e9e5b, "tap": 0xb0b0b0, "macro": 0xc0392b}

def save_picture(layout, style, path):
    """Writes a 1000 x 740 PNG of the layout; style(layer source) gives (colour, dither) or None."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.add_missing_layers()
    view.max_hier()
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        chosen = style(props.source)
        if chosen:
            props.fill_color, props.dither_pattern = chosen
            props.frame_color = props.fill_color
            view.set_layer_properties(layer, props)
        layer.next()
    view.zoom_fit()
    view.save_image(path, 1000, 740)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_png.py BOXES.txt OUT.png")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("hjp")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(COLOURS, 1)}

    counts = dict.fromkeys(COLOURS, 0)
    with open(sys.argv[1]) as boxes:
        for line in boxes:
            kind, *corners = line.split()
            x1, y1, x2, y2 = (float(value) for value in corners)
            shape = db.DBox(x1, y1, x2, y2)
            if kind == "die":
                top.shapes(layers[kind]).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y1), db.DPoint(x2, y2),
                                                          db.DPoint(x1, y2), db.DPoint(x1, y1)], 0.5))
            else:
                top.shapes(layers[kind]).insert(shape)
            counts[kind] += 1
    if counts["die"] != 1 or counts["macro"] == 0 or counts["cell"] == 0:
        sys.exit(f"incomplete box list: {counts}")

    names = {f"{number}/0": kind for number, kind in enumerate(COLOURS, 1)}

    def style(source):
        kind = next((name for key, name in names.items() if source.startswith(key)), None)
        if kind is None:
            return None
        return COLOURS[kind], 0 if kind in ("macro", "cell", "flop") else 1

    save_picture(layout, style, sys.argv[2])
    print(f"wrote {sys.argv[2]}: {counts['macro']} macros, {counts['cell'] + counts['flop']} cells")

if __name__ == "__main__":
    main()
