import argparse
import re
import sys

import klayout.db as db


def read_def(args):
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # The technology names its LEF relative to the DEF's folder, so the full
    # list is given here; without it the DEF loses its vias with only a warning.
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def merge_block(layout, path):
    # Cells already drawn in the layout (the kit's cells, vias) are used as
    # they are, and only the empty ones take the block's shapes.
    block = db.Layout()
    block.read(path)
    if block.dbu != layout.dbu:
        sys.exit(f"merge: {path} has a database unit of {block.dbu}, the layout {layout.dbu}")
    mapping = {}
    for index in block.each_cell_bottom_up():
        source = block.cell(index)
        target = layout.cell(source.name)
        if target is None:
            target = layout.create_cell(source.name)
        mapping[index] = target.cell_index()
        if not target.is_empty():
            continue
        for layer in block.layer_indexes():
            target.shapes(layout.layer(block.get_info(layer))).insert(source.shapes(layer))
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            target.insert(array)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--cells", action="append", default=[], help="GDS of the kit's cells")
    parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block")
    parser.add_argument("--black-box", default="", help="cells without a drawn layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: no cell {args.top} in {args.def_file}")

    # The DEF reader draws each LEF macro from its abstract. Those shapes go,
    # and the drawn layouts below take their place.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    for path in args.cells:
        layout.read(path)
    for path in args.block:
        merge_block(layout, path)

    # Cells of the kit that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    black_box = re.compile(args.black_box) if args.black_box else None
    missing = []
    boxes = set()
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty():
            if black_box and black_box.fullmatch(cell.name):
                boxes.add(cell.name)
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"merge: no layout for {len(missing)} cells: {' '.join(sorted(missing))}")

    layout.write(args.out)
    print(f"merge: {args.top}, {len(top.called_cells())} cells, "
          f"black boxes {' '.join(sorted(boxes)) or 'none'}, written to {args.out}")


if __name__ == "__main__":
    main()
