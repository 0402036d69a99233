"""Draws the clk tree listed by scripts/clock_tree_lines.py into a PNG (KLayout):
each driver-to-load connection as a straight line coloured by the driver's
depth from the clk pin, macros as grey outlines.

    $PYTHON_EXE scripts/clock_tree_png.py LINES.txt OUT.png
"""
import sys

import klayout.db as db

from layout_png import save_picture

# Depth 0 (the pin's net) to the deepest, dark to light
DEPTH_COLOURS = [0x000000, 0x7b1fa2, 0x303f9f, 0x0288d1, 0x00897b, 0x43a047, 0xc0ca33, 0xfb8c00, 0xe53935,
                 0xf06292]
OUTLINE = 0x808080


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_tree_png.py LINES.txt OUT.png")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("hjp_clk")
    outline = layout.layer(1, 0)
    depth_layers = {}
    counts = {"die": 0, "macro": 0, "edge": 0}
    with open(sys.argv[1]) as lines:
        for line in lines:
            kind, *values = line.split()
            counts[kind] += 1
            if kind in ("die", "macro"):
                x1, y1, x2, y2 = (float(value) for value in values)
                points = [db.DPoint(x1, y1), db.DPoint(x2, y1), db.DPoint(x2, y2), db.DPoint(x1, y2),
                          db.DPoint(x1, y1)]
                top.shapes(outline).insert(db.DPath(points, 0.6 if kind == "die" else 0.4))
            else:
                depth = min(int(values[0]), len(DEPTH_COLOURS) - 1)
                x1, y1, x2, y2 = (float(value) for value in values[1:])
                if depth not in depth_layers:
                    depth_layers[depth] = layout.layer(10 + depth, 0)
                width = 1.2 if depth < 5 else 0.25
                top.shapes(depth_layers[depth]).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], width))
    if counts["die"] != 1 or counts["macro"] == 0 or counts["edge"] < 1000:
        sys.exit(f"incomplete line list: {counts}")

    def style(source):
        number = int(source.split("/")[0].split("@")[0]) if source[0].isdigit() else 0
        return (OUTLINE if number == 1 else DEPTH_COLOURS[number - 10]), 0

    save_picture(layout, style, sys.argv[2])
    print(f"wrote {sys.argv[2]}: {counts['edge']} connections, {counts['macro']} macros")


if __name__ == "__main__":
    main()
