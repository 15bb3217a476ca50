# Placement picture, run in klayout -z

import pya

STYLES = [
    ("outline", 1, "#000000", 0, False),
    ("logic", 2, "#8fb8de", 0, True),
    ("flop", 3, "#2b6cb0", 0, True),
    ("tap", 4, "#c0c0c0", 0, True),
    ("macro", 5, "#e8a33d", 0, True),
    ("spare", 7, "#2ca02c", 0, True),
    ("pin", 6, "#d62728", 0, True),
]


def main():
    picture = pya.Layout()
    picture.dbu = 0.001
    cell = picture.create_cell("placement")
    layers = {name: picture.layer(number, 0) for name, number, _, _, _ in STYLES}

    # read the boxes
    counts = {}
    for line in open(boxes):
        kind, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        counts[kind] = counts.get(kind, 0) + 1
        if kind in ("pin", "spare"):
            margin = 300
            cell.shapes(layers[kind]).insert(pya.Box(x0 - margin, y0 - margin, x1 + margin, y1 + margin))
        elif kind in ("outline", "macro"):
            frame = [pya.Point(x0, y0), pya.Point(x1, y0), pya.Point(x1, y1), pya.Point(x0, y1), pya.Point(x0, y0)]
            cell.shapes(layers["outline"]).insert(pya.Path(frame, 200))
            if kind == "macro":
                cell.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))
            else:
                die = pya.Box(x0, y0, x1, y1)
        else:
            cell.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

    # render
    view = pya.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.cellview(index).cell_name = "placement"
    for name, number, colour, dither, filled in STYLES:
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = dither if filled else 1
        properties.transparent = False
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_fit()
    width = int(width_pixels)
    height = int(width * die.height() / die.width()) + 40
    view.save_image(png, width, height)
    print(f"layout_image: {png} with {counts}")


main()
