#!/usr/bin/env python3
"""Spare flops ahead of the reset simulation"""

import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "flow"))
import spare_cells  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    options = parser.parse_args()

    print(f"RESET reading {options.netlist}", flush=True)
    try:
        netlist, spares, problems = spare_cells.check(options.netlist)
    except (OSError, spare_cells.NetlistError) as error:
        print(f"RESET FAIL cannot read {options.netlist}: {error}")
        return 1

    # Spare flops have no reset and keep what they shift in, which is harmless only while their
    # output reaches nothing but the scan path
    flops = sorted(name for name, kind in spares.items() if kind == "flop")
    units = collections.Counter(spare_cells.unit_of(name) for name in flops)
    print(f"RESET {len(flops)} spare flops, exempt from reset: "
          + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())))
    failures = []
    reported = set()
    for name, (master, _) in sorted(netlist.cells.items()):
        if not name.startswith(spare_cells.PREFIX) or not spare_cells.is_scan_flop(master):
            continue
        for pin, net in spare_cells.outputs_of(netlist, name).items():
            others = spare_cells.scan_only(netlist, net)
            if others:
                failures.append(f"spare flop {name} {pin} drives {', '.join(others[:3])} besides the scan path")
                reported.add(name)

    # Report the other breaks of the rule once each
    failures += [f"spare rule: {problem}" for problem in problems if problem.split()[0] not in reported]
    for failure in failures:
        print(f"RESET FAIL {failure}")
    if failures:
        return 1
    print("RESET spare flops drive the scan path alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
