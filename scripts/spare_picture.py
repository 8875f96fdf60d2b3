#!/usr/bin/env python3
# =============================================================================
# spare_picture.py : spare clusters and their reach as a picture
# =============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

# kind: (layer, colour, filled)
KINDS = {
    "macro":    (1, 0x505050, True),
    "register": (2, 0x5b8bd0, True),
    "reach":    (3, 0xf0a020, False),
    "spare":    (4, 0xff3030, True),
}


def main(data_path, png_path, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in KINDS.items()}
    die = None
    with open(data_path) as data:
        for line in data:
            words = line.split()
            kind, values = words[0], [float(value) for value in words[1:6]]
            if kind == "die":
                die = db.DBox(*values[:4])
            elif kind in ("macro", "spare"):
                top.shapes(layers[kind]).insert(db.DBox(*values[:4]))
            elif kind == "register":
                x, y = (values[0] + values[2]) / 2, (values[1] + values[3]) / 2
                top.shapes(layers[kind]).insert(db.DBox(x - 0.25, y - 0.25, x + 0.25, y + 0.25))
            elif kind == "cluster":
                x, y, reach = values[0], values[1], values[4]
                diamond = [db.DPoint(x - reach, y), db.DPoint(x, y + reach), db.DPoint(x + reach, y),
                           db.DPoint(x, y - reach), db.DPoint(x - reach, y)]
                top.shapes(layers["reach"]).insert(db.DPath(diamond, 0.2))
                top.shapes(layers["spare"]).insert(db.DBox(x - 1.2, y - 1.2, x + 1.2, y + 1.2))
            else:
                sys.exit(f"spare_picture: unknown line {line.strip()}")
    if die is None:
        sys.exit("spare_picture: no outline in the data")

    view = lay.LayoutView()
    view.set_config("background-color", "#101010")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for kind in ("macro", "register", "reach", "spare"):
        number, colour, filled = KINDS[kind]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0 if filled else 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(die)
    height = int(width * die.height() / die.width())
    view.save_image(png_path, width, height)
    print(f"spare_picture: {png_path}, {width} x {height} pixels")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: spare_picture.py DATA PNG WIDTH")
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]))
