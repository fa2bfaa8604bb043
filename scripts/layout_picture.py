"""Draws the placed or routed block: macros, clock cells and each unit's cells in a colour of their own."""

import argparse
import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "u_sample_writer": 0x1f77b4, "u_sample_store": 0xaec7e8, "u_sample_reader": 0x17becf,
    "u_interp_a": 0xff7f0e, "u_interp_b": 0xffbb78, "u_fir": 0xd62728, "u_lms": 0x9467bd,
    "u_reference": 0xc5b0d5, "u_llr_store": 0x2ca02c, "u_output": 0x98df8a,
    "u_sequencer": 0x8c564b, "u_regfile": 0xe377c2, "other": 0x7f7f7f,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1100)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("teq")
    layers = {}
    die = None
    for line in open(args.boxes):
        unit, kind, *numbers = line.rstrip("\n").split("\t")
        x0, y0, x1, y1 = (float(value) for value in numbers)
        box = db.DBox(x0, y0, x1, y1)
        if kind == "die":
            die = box
            key = "die"
        elif kind in ("macro", "clock"):
            key = kind
        else:
            key = unit if unit in COLOURS else "other"
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0, key)
        top.shapes(layers[key]).insert(box)

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.active_cellview().cell_name = "teq"
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    for key, layer in layers.items():
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        if key == "die":
            colour, dither = 0x000000, 1
        elif key == "macro":
            colour, dither = 0x404040, 2
        elif key == "clock":
            colour, dither = 0x000000, 0
        else:
            colour, dither = COLOURS[key], 0
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        node.name = key
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(die.enlarged(4, 4))
    height = int(args.width * die.height() / die.width()) + 20
    view.save_image(args.png, args.width, height)
    print(f"picture: {args.png}")


if __name__ == "__main__":
    main()
