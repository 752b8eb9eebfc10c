#!/usr/bin/env python3
"""Faulty window cuts of a sampled DRC run"""

import argparse
import pathlib
import re
import sys

import klayout.db as kdb

BOUNDARY_LAYER = (235, 0)
STRAY_LAYER = (30, 0)


class Fault(Exception):
    pass


def link_copy(folder, out):
    """Link every file of a run into a new folder, so that one can be replaced"""
    for path in [folder / "report.json", *sorted((folder / "drc").iterdir())]:
        link = out / path.relative_to(folder)
        link.parent.mkdir(parents=True, exist_ok=True)
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(path.resolve())


def read_cut(path):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boundary = layout.find_layer(*BOUNDARY_LAYER)
    if boundary is None or top.shapes(boundary).is_empty():
        raise Fault(f"{path} has no die boundary")
    return layout, top, top.dbbox_per_layer(boundary)


def write_cut(layout, path):
    path.unlink()
    layout.write(str(path))


def outside(cut, target):
    layout, top, die = read_cut(cut)
    shift = kdb.DTrans(die.width(), 0)
    for index in layout.layer_indexes():
        if (layout.get_info(index).layer, layout.get_info(index).datatype) != BOUNDARY_LAYER:
            top.shapes(index).transform(shift)
    write_cut(layout, target)
    return f"moved every shape of {cut.name} but the die boundary east by the die's width, {die.width():.3f} um"


def damaged(cut, target):
    data = cut.read_bytes()
    target.unlink()
    target.write_bytes(data[:len(data) // 2])
    return f"cut {cut.name} short at {len(data) // 2} of its {len(data)} bytes"


def stray(cut, target):
    layout, top, die = read_cut(cut)
    index = layout.find_layer(*STRAY_LAYER)
    if index is None or top.shapes(index).is_empty():
        raise Fault(f"{cut} has no shape on layer {STRAY_LAYER[0]}/{STRAY_LAYER[1]}")
    shapes = top.shapes(index)
    shape = min(shapes.each(), key=lambda each: each.dbbox().area())
    box = shape.dbbox()

    # Move the smallest M3 shape into the die corner farthest from it
    corner_x = die.left if box.center().x > die.center().x else die.right - box.width()
    corner_y = die.bottom if box.center().y > die.center().y else die.top - box.height()
    shapes.transform(shape, kdb.DTrans(corner_x - box.left, corner_y - box.bottom))
    write_cut(layout, target)
    return f"moved one M3 shape of {cut.name} from {box} to the die corner at {corner_x:.3f}, {corner_y:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["outside", "damaged", "stray"])
    parser.add_argument("--folder", required=True, type=pathlib.Path, help="a finished drc run")
    parser.add_argument("--cut", help="default: the run's last window cut")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    options = parser.parse_args()

    try:
        cuts = sorted((options.folder / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.name)))
        if not cuts:
            raise Fault(f"{options.folder / 'drc'} holds no window cut")
        cut = options.folder / "drc" / options.cut if options.cut else cuts[-1]
        if not cut.is_file():
            raise Fault(f"no cut {cut}")
        link_copy(options.folder, options.out)
        target = options.out / "drc" / cut.name
        change = {"outside": outside, "damaged": damaged, "stray": stray}[options.fault](cut, target)
    except (Fault, OSError, RuntimeError) as error:
        print(f"BAD FAIL {error}")
        return 1
    print(f"BAD {change}, in a copy of {options.folder} at {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
