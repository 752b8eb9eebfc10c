# EVD wrapper netlist from the abstract

import argparse
import sys

from lef_pins import LefError, read_macro, split_bit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="evd")
    parser.add_argument("--top", default="evd_top")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        _, _, pins = read_macro(arguments.lef, arguments.macro)
    except LefError as error:
        print(f"READBACK FAIL {error}")
        return 1

    # Gather bus bits, so that each bus becomes one port of the wrapper
    ports = {}
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        direction = {"INPUT": "input", "OUTPUT": "output"}.get(pin["direction"])
        if direction is None:
            print(f"READBACK FAIL pin {pin['name']} has direction {pin['direction']}")
            return 1
        bus, index = split_bit(pin["name"])
        entry = ports.setdefault(bus, {"direction": direction, "bits": set()})
        if entry["direction"] != direction:
            print(f"READBACK FAIL bus {bus} mixes directions")
            return 1
        if index is not None:
            entry["bits"].add(index)

    # Connect every port of the block to a top port of the same name
    declarations = []
    connections = []
    for bus in sorted(ports):
        entry = ports[bus]
        if entry["bits"]:
            high = max(entry["bits"])
            if entry["bits"] != set(range(high + 1)):
                print(f"READBACK FAIL bus {bus} has gaps")
                return 1
            declarations.append(f"  {entry['direction']} [{high}:0] {bus}")
        else:
            declarations.append(f"  {entry['direction']} {bus}")
        connections.append(f"    .{bus}({bus})")
    with open(arguments.out, "w") as netlist:
        netlist.write(f"module {arguments.top} (\n")
        netlist.write(",\n".join(declarations) + "\n);\n\n")
        netlist.write(f"  {arguments.macro} u_{arguments.macro} (\n")
        netlist.write(",\n".join(connections) + "\n  );\n\nendmodule\n")
    print(f"READBACK wrapper {arguments.out}: {len(ports)} ports, {sum(max(1, len(p['bits'])) for p in ports.values())} bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
