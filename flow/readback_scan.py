# EVD scan chain table against the netlist

import argparse
import collections
import gzip
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")


def repeaters(paths):
    """Buffer and inverter cells of the Liberty files: {cell: (input, output, inverting)}."""
    found = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                if match := CELL.match(line):
                    cell, pin = match.group(1), None
                    found[cell] = {}
                elif cell and (match := PIN.match(line)):
                    pin = match.group(1)
                    found[cell][pin] = {"direction": None, "function": None}
                elif cell and pin and (match := DIRECTION.match(line)):
                    found[cell][pin]["direction"] = match.group(1)
                elif cell and pin and (match := FUNCTION.match(line)):
                    found[cell][pin]["function"] = match.group(1).replace(" ", "")
    kinds = {}
    for cell, pins in found.items():
        inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
        outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            continue
        function = pins[outputs[0]]["function"]
        if function in (inputs[0], f"({inputs[0]})"):
            kinds[cell] = (inputs[0], outputs[0], False)
        elif function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"!({inputs[0]})"):
            kinds[cell] = (inputs[0], outputs[0], True)
    return kinds


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances {name: (cell, {pin: net})} and loads {net: [(instance, pin)]} of a flat netlist."""
    text = pathlib.Path(path).read_text()
    instances = {}
    loads = collections.defaultdict(list)
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: unescape(net) for pin, net in CONNECTION.findall(body)}
        instances[unescape(name)] = (cell, pins)
        for pin, net in pins.items():
            loads[net].append((unescape(name), pin))
    return instances, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--liberty", action="append", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    kinds = repeaters(arguments.liberty)
    instances, loads = read_netlist(arguments.netlist)
    flops = {name for name, (cell, pins) in instances.items() if {"SI", "SE", "QN"} <= pins.keys()}
    print(f"READBACK scan: {len(instances)} instances, {len(flops)} scan flops, {len(kinds)} buffer and inverter cells")

    # Read the table
    chains = {}
    cells = collections.defaultdict(list)
    with open(arguments.table) as table:
        for line in table:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 7:
                chains[int(fields[1])] = {"clock": fields[2], "length": int(fields[3]), "scan_in": fields[4],
                                          "scan_out": fields[5], "inverted": int(fields[6])}
            elif fields[0] == "cell" and len(fields) == 6:
                cells[int(fields[1])].append((int(fields[2]), fields[3], fields[4], int(fields[5])))
            else:
                print(f"READBACK FAIL scan: cannot read '{line.strip()}'")
                return 1

    # Follow a net through buffers and inverters to the scan inputs and scan outputs it reaches
    def scan_loads(net):
        found = []
        pending = [(net, False)]
        while pending:
            net, inverted = pending.pop()
            if re.fullmatch(r"scan_out\[[0-9]+\]", net):
                found.append(("port", net, inverted))
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if name in flops and pin == "SI":
                    found.append(("flop", name, inverted))
                elif cell in kinds and pin == kinds[cell][0]:
                    pending.append((pins[kinds[cell][1]], inverted != kinds[cell][2]))
        return found

    # Trace each chain in the netlist and hold it to the table
    failures = []
    traced = 0
    for index, chain in sorted(chains.items()):
        listed = sorted(cells[index])
        found = scan_loads(chain["scan_in"])
        state = False
        position = 0
        while True:
            if len(found) != 1:
                failures.append(f"chain {index}: {len(found)} scan loads after position {position}")
                break
            kind, name, hop = found[0]
            state = state != hop
            if kind == "port":
                if name != chain["scan_out"]:
                    failures.append(f"chain {index} ends on {name}, not {chain['scan_out']}")
                elif int(state) != chain["inverted"]:
                    failures.append(f"chain {index}: {name} polarity {int(state)} against {chain['inverted']}")
                break
            position += 1
            if position > len(listed) or listed[position - 1][1] != name:
                expected = listed[position - 1][1] if position <= len(listed) else "the end"
                failures.append(f"chain {index} position {position}: {name} in the netlist, {expected} in the table")
                break
            if int(state) != listed[position - 1][3]:
                failures.append(f"chain {index} position {position}: {name} polarity {int(state)} against the table")
                break
            found = scan_loads(instances[name][1]["QN"])
            state = not state
        if position != chain["length"] or position != len(listed):
            failures.append(f"chain {index}: {position} flops traced, {chain['length']} in the table")
        traced += position
    if traced != len(flops):
        failures.append(f"{traced} of {len(flops)} scan flops traced")

    if failures:
        for failure in failures[:10]:
            print(f"READBACK FAIL scan: {failure}")
        return 1
    print(f"READBACK scan: {len(chains)} chains and {traced} flops of the table traced in the netlist, order and polarity alike")
    return 0


if __name__ == "__main__":
    sys.exit(main())
