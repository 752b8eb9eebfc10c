#!/usr/bin/env python3
"""Cell models for gate-level simulation"""

import argparse
import pathlib
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
FLAVORS = ["R", "L", "SL"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--out", required=True, help="folder for the models and their file list")
    options = parser.parse_args()

    kit = pathlib.Path(options.kit)
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    # The kit models only the RVT cells. The LVT and SLVT cells share their function, so each file is
    # copied once per flavor with the module names renamed.
    listing = []
    for name in KIT_FILES:
        source = kit / name
        if not source.is_file():
            print(f"CELLS FAIL missing {source}")
            return 1
        text = source.read_text()
        modules = re.findall(r"^\s*module\s+(\w+_ASAP7_75t_R)\b", text, re.M)
        if not modules:
            print(f"CELLS FAIL no RVT modules in {source}")
            return 1
        for flavor in FLAVORS:
            target = out / name.replace("RVT", f"{flavor}VT")
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
            listing.append(f"-v {target.resolve()}")
        print(f"CELLS {name}: {len(modules)} cells in {len(FLAVORS)} flavors", flush=True)

    (out / "cells.f").write_text("\n".join(listing) + "\n")
    print(f"CELLS wrote {out / 'cells.f'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
