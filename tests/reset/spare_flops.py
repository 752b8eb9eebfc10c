#!/usr/bin/env python3
"""Spare flops ahead of the reset simulation"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "checks"))
import spare_use  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    options = parser.parse_args()

    print(f"RESET reading {options.netlist}", flush=True)
    try:
        netlist, spares, problems = spare_use.check(options.netlist)
    except (OSError, spare_use.NetlistError) as error:
        print(f"RESET FAIL cannot read {options.netlist}: {error}")
        return 1
    print(f"RESET spares by structure: {spare_use.summary(spares)}")

    # Unused spare flops have no reset and keep what they shift in, which is harmless only while
    # their output reaches nothing but the scan path. Used ones carry the registers of the patch.
    unused = [name for name, found in spares.items() if found == ("flop", "unused")]
    used = [name for name, found in spares.items() if found == ("flop", "used")]
    print(f"RESET {len(unused)} unused spare flops, exempt from reset: {spare_use.by_unit(spares, 'flop', 'unused')}")
    print(f"RESET {len(used)} used spare flops, simulated as logic: {spare_use.by_unit(spares, 'flop', 'used')}")

    # Fail a spare_ flop that drives logic without being a used spare
    failures = []
    reported = set()
    for name, (master, _) in sorted(netlist.cells.items()):
        if not name.startswith(spare_use.PREFIX) or not spare_use.is_scan_flop(master) or name in spares:
            continue
        if spare_use.reach(netlist, name, "flop"):
            failures.append(f"spare flop {name} {spare_use.describe(netlist, name, 'flop')}")
            reported.add(name)

    # Report the other breaks of the rule once each
    failures += [f"spare rule: {problem}" for problem in problems if problem.split()[0] not in reported]
    for failure in failures:
        print(f"RESET FAIL {failure}")
    if failures:
        return 1
    print("RESET unused spare flops drive the scan path alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
