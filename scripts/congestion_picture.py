"""Draws global-route demand against track capacity from the router's guides."""

import argparse
import collections
import klayout.db as db
import klayout.lay as lay

# Track pitch in um of each signal layer, and the share of its tracks that
# global routing holds back (layer_adjustments in flow/backend.tcl).
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
ADJUSTMENT = {"M2": 0.4, "M3": 0.25, "M4": 0.25, "M5": 0.25, "M6": 0.25, "M7": 0.25}
HORIZONTAL = ("M2", "M4", "M6")
TILE_GCELLS = 10                       # gcells a side of each tile drawn

# Upper bound of each colour band, as demand over usable tracks
BANDS = [(0.25, 0x2c3e91), (0.5, 0x2f8fd0), (0.7, 0x43b04a), (0.85, 0xf2d13a), (1.0, 0xf08a24), (99.0, 0xd7191c)]


def read_guides(path, dbu):
    boxes = []
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 5 and fields[4] in PITCH:
                x0, y0, x1, y1 = (int(value) / dbu for value in fields[:4])
                boxes.append((fields[4], x0, y0, x1, y1))
    if not boxes:
        raise SystemExit(f"congestion_picture: no guides on M2 to M7 in {path}")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("png")
    parser.add_argument("--dbu", type=float, default=1000.0, help="database units per um")
    parser.add_argument("--boxes", help="macro outlines from scripts/layout_boxes.tcl")
    parser.add_argument("--width", type=int, default=1100)
    args = parser.parse_args()

    boxes = read_guides(args.guides, args.dbu)
    sizes = collections.Counter(round(min(x1 - x0, y1 - y0), 3) for _, x0, y0, x1, y1 in boxes)
    tile = TILE_GCELLS * sizes.most_common(1)[0][0]

    # A guide adds, in every tile it crosses, the share of the tile's length
    # that it runs along its layer's direction: one wire across a tile is one track.
    demand = collections.Counter()
    for layer, x0, y0, x1, y1 in boxes:
        along_x = layer in HORIZONTAL
        for column in range(int(x0 // tile), int((x1 - 1e-6) // tile) + 1):
            for row in range(int(y0 // tile), int((y1 - 1e-6) // tile) + 1):
                low_x, high_x = max(x0, column * tile), min(x1, (column + 1) * tile)
                low_y, high_y = max(y0, row * tile), min(y1, (row + 1) * tile)
                length = (high_x - low_x) if along_x else (high_y - low_y)
                demand[(layer, column, row)] += length / tile

    worst = {}
    for (layer, column, row), count in demand.items():
        capacity = tile / PITCH[layer] * (1.0 - ADJUSTMENT[layer])
        ratio = count / capacity
        worst[(column, row)] = max(worst.get((column, row), 0.0), ratio)
    gcell = tile

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    band_layers = [layout.layer(index + 1, 0) for index in range(len(BANDS))]
    for (column, row), ratio in worst.items():
        band = next(index for index, (limit, _) in enumerate(BANDS) if ratio <= limit)
        top.shapes(band_layers[band]).insert(db.DBox(column * gcell, row * gcell, (column + 1) * gcell, (row + 1) * gcell))
    outline_layer = layout.layer(50, 0)
    if args.boxes:
        for line in open(args.boxes):
            unit, kind, *numbers = line.rstrip("\n").split("\t")
            if kind in ("macro", "die"):
                top.shapes(outline_layer).insert(db.DBox(*(float(value) for value in numbers)))

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.active_cellview().cell_name = "congestion"
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    for band, (limit, colour) in enumerate(BANDS):
        node = lay.LayerPropertiesNode()
        node.source = f"{band + 1}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = f"50/0@{index + 1}"
    node.frame_color = 0x000000
    node.dither_pattern = 1
    node.width = 2
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    box = layout.cell(top.cell_index()).dbbox()
    view.zoom_box(box.enlarged(4, 4))
    height = int(args.width * box.height() / box.width()) + 20
    view.save_image(args.png, args.width, height)

    counts = collections.Counter(next(index for index, (limit, _) in enumerate(BANDS) if ratio <= limit)
                                 for ratio in worst.values())
    print(f"congestion_picture: tiles of {tile:.2f} um, {len(worst)} with demand, "
          f"worst {max(worst.values()):.2f} of usable tracks")
    for index, (limit, _) in enumerate(BANDS):
        print(f"  up to {limit:5.2f}: {counts[index]} tiles")


if __name__ == "__main__":
    main()
