#!/usr/bin/env python3
"""Decap cells placed in the top cell of a GDS"""

import argparse
import sys

import klayout.db


def count_decaps(layout):
    top = layout.top_cell()
    count = 0
    for instance in top.each_inst():
        if instance.cell.name.startswith("DECAP"):
            count += instance.size() if instance.is_regular_array() else 1
    return top.name, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--drop", type=int, default=0, help="write a copy without this many decaps")
    parser.add_argument("--out")
    options = parser.parse_args()

    layout = klayout.db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        print(f"GDS cannot read {options.gds}: {error}")
        return 1
    top, count = count_decaps(layout)
    print(f"GDS {options.gds} top {top} decaps {count}", flush=True)

    # Remove decaps from a copy for the check's bad input
    if options.drop:
        removed = 0
        for instance in list(layout.top_cell().each_inst()):
            if removed < options.drop and instance.cell.name.startswith("DECAP"):
                print(f"GDS removed the {instance.cell.name} at {instance.trans.disp}")
                instance.delete()
                removed += 1
        layout.write(options.out)
        print(f"GDS wrote {options.out} with {count - removed} decaps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
