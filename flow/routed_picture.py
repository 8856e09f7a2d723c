"""Routed layout picture."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties file")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    # Load the layout with the kit's layer colours
    print(f"Routed picture: reading {arguments.gds}")
    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    view.load_layer_props(arguments.layers)
    view.max_hier()
    view.zoom_fit()

    # Draw at the die's aspect ratio
    layout = view.cellview(0).layout()
    box = view.cellview(0).cell.dbbox()
    if box.empty():
        print("Routed picture: the top cell is empty")
        return 1
    height = max(1, round(arguments.width * box.height() / box.width()))
    view.save_image(arguments.output, arguments.width, height)
    print(f"Routed picture: wrote {arguments.output}, {arguments.width} x {height} pixels, "
          f"top cell {view.cellview(0).cell.name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
