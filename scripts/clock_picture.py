#!/usr/bin/env python3
# =============================================================================
# clock_picture.py : top clock wires by part as a picture
# =============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

# part: (layer, colour, line width in pixels)
PARTS = {
    "macro":  (1, 0x606060, 1),
    "leaf":   (2, 0x5b8bd0, 1),
    "branch": (3, 0xf0a020, 3),
    "trunk":  (4, 0xff3030, 4),
    "gate":   (5, 0x30e030, 1),
}


def main(data_path, png_path, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clock")
    layers = {part: layout.layer(number, 0) for part, (number, _, _) in PARTS.items()}
    die = None
    with open(data_path) as data:
        for line in data:
            words = line.split()
            if not words:
                continue
            kind, values = words[0], [float(value) for value in words[1:5]]
            if kind == "die":
                die = db.DBox(*values)
            elif kind == "macro":
                top.shapes(layers["macro"]).insert(db.DBox(*values))
            elif kind == "gate":
                x, y = values[0], values[1]
                top.shapes(layers["gate"]).insert(db.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
            elif kind in ("leaf", "branch", "trunk"):
                x0, y0, x1, y1 = values
                top.shapes(layers[kind]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], 0.05))
            else:
                sys.exit(f"clock_picture: unknown line {line.strip()}")
    if die is None:
        sys.exit("clock_picture: no outline in the data")

    view = lay.LayoutView()
    view.set_config("background-color", "#101010")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for part in ("macro", "leaf", "branch", "trunk", "gate"):
        number, colour, line_width = PARTS[part]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.width = line_width
        properties.dither_pattern = 0 if part == "gate" else 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(die)
    height = int(width * die.height() / die.width())
    view.save_image(png_path, width, height)
    print(f"clock_picture: {png_path}, {width} x {height} pixels")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: clock_picture.py DATA PNG WIDTH")
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]))
