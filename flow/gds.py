"""Stream the routed DEF to GDS with KLayout, merging the standard-cell GDS."""

import argparse
import os
import re
import sys

import klayout.db as db


def technology(template, lefs, def_folder):
    # The .lyt takes its LEF paths relative to the DEF's folder. From anywhere
    # else KLayout drops the signal vias with only a warning.
    with open(template) as source:
        text = source.read()
    paths = [os.path.relpath(os.path.realpath(lef), os.path.realpath(def_folder)) for lef in lefs]
    entries = "".join(f"<lef-files>{path}</lef-files>" for path in paths)
    text = re.sub(r"<lef-files>.*?</lef-files>", entries, text)
    return db.Technology.technology_from_xml(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-box", default="", help="cells allowed without GDS")
    parser.add_argument("--png", help="layout picture of the result")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = technology(args.lyt, args.lef, os.path.dirname(os.path.abspath(args.def_file)))
    options = tech.load_layout_options
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Cells from the LEF views are emptied and filled again from the kit's GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    errors = 0
    black_box = re.compile(args.black_box) if args.black_box else None
    for cell in result.each_cell():
        if cell.is_empty():
            if black_box and black_box.match(cell.name):
                print(f"gds: {cell.name} left as a black box")
            else:
                print(f"gds: {cell.name} has no GDS")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: orphan cell {cell.name}")
            errors += 1

    vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA"))
    print(f"gds: {sum(1 for _ in result.each_cell())} cells, {vias} via cells")
    if errors:
        sys.exit(f"gds: {errors} errors")
    result.write(args.out)
    print(f"gds: wrote {args.out}")

    if args.png:
        import klayout.lay as lay

        view = lay.LayoutView()
        view.load_layout(args.out)
        lyp = os.path.join(os.path.dirname(args.lyt), "asap7.lyp")
        if os.path.exists(lyp):
            view.load_layer_props(lyp)
        view.max_hier()
        view.zoom_fit()
        view.save_image(args.png, 1000, 700)
        print(f"gds: wrote {args.png}, {os.path.getsize(args.png)} bytes")


if __name__ == "__main__":
    main()
