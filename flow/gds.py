# EVD GDS merge

import argparse
import os
import re
import sys

import klayout.db as db

VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}


def lef_macros(path):
    with open(path) as lef:
        return set(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--cells", action="append", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no GDS")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the DEF with the kit's layer map. The LEF paths are given in full, since the technology file's own
    # paths count from the DEF's folder and a miss there drops the vias with only a warning.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    layout = db.Layout()
    print(f"GDS reading {arguments.definition}")
    layout.read(arguments.definition, options)
    top = layout.top_cell()

    # Replace each cell's abstract by its layout
    macros = set()
    for path in arguments.lef[1:]:
        macros |= lef_macros(path)
    replaced = set()
    for path in arguments.cells:
        library = db.Layout()
        library.read(path)
        for source in library.each_cell():
            target = layout.cell(source.name)
            if target is None or target.cell_index() == top.cell_index() or source.name in replaced:
                continue
            target.clear()
            target.copy_tree(source)
            replaced.add(source.name)
        print(f"GDS {path}: {len(replaced)} cells replaced so far")

    # Leave the cells that have no layout empty, and stop at any other
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    used = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in used & macros if name not in replaced)
    empty = [name for name in missing if allowed and allowed.fullmatch(name)]
    unknown = [name for name in missing if name not in empty]
    for name in empty:
        print(f"GDS {name} has no layout and stays empty")
    if unknown:
        print(f"GDS ERROR no layout for {', '.join(unknown)}")
        return 1

    # Stop if the vias were lost
    vias = 0
    for layer_index in layout.layer_indexes():
        if layout.get_info(layer_index).layer not in VIA_LAYERS:
            continue
        shapes = top.begin_shapes_rec(layer_index)
        while not shapes.at_end():
            vias += 1
            shapes.next()
    if not vias:
        print("GDS ERROR the layout has no vias")
        return 1
    print(f"GDS {len(replaced)} cells from their layouts, {len(empty)} left empty, {vias} via shapes")

    layout.write(arguments.out)
    print(f"GDS wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
