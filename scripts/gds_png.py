"""Picture of a GDS: every layer that the layout holds, in KLayout's default colours.

Usage: gds_png.py LAYOUT.gds OUT.png [WIDTH]
"""
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: gds_png.py LAYOUT.gds OUT.png [WIDTH]")
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1800
    view = lay.LayoutView()

    # Pin labels are drawn as text running past the die edge, which reads as
    # shapes outside the outline; the GDS has none there
    view.set_config("text-visible", "false")
    view.load_layout(gds, True)
    view.max_hier()
    view.add_missing_layers()
    box = view.active_cellview().layout().top_cell().dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(png, width, height)


if __name__ == "__main__":
    main()
