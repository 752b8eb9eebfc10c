#!/usr/bin/env python3
"""Counter reset pins of the routed netlist, as an ECO patch"""

import argparse
import collections
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL", "fake", "TIE")
MAX_LOADS = 31


def fail(message):
    sys.exit("RESET PINS FAIL " + message)


def load_netlist(path, top):
    text = open(path).read()
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        fail("no module %s in %s" % (top, path))
    cells = {}
    for master, name, pins in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*(\..*?)\);", match.group(2), re.S):
        cells[name.lstrip("\\")] = (master, {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins)})
    if not cells:
        fail("no cells in %s" % path)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="evd")
    parser.add_argument("--reset", required=True, help="instance whose output is the synchronized core reset, active low")
    parser.add_argument("--registers", required=True, help="regular expression of the registers to clear")
    parser.add_argument("--clear", required=True, help="net that is low while the registers are to be cleared")
    parser.add_argument("--low-gate", default="AND2x2_ASAP7_75t_L")
    parser.add_argument("--high-gate", default="NAND2x1_ASAP7_75t_L")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = load_netlist(args.netlist, args.top)
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # Follow the reset through buffers and inverters, with its polarity
    if args.reset not in cells:
        fail("no reset instance %s" % args.reset)
    root = cells[args.reset][1].get("Y")
    polarity = {root: "low"}
    waiting = [root]
    while waiting:
        net = waiting.pop()
        for name, pin in loads[net]:
            master, pins = cells[name]
            if master.startswith(("BUF", "HB")):
                polarity[pins["Y"]] = polarity[net]
                waiting.append(pins["Y"])
            elif master.startswith("INV"):
                polarity[pins["Y"]] = "high" if polarity[net] == "low" else "low"
                waiting.append(pins["Y"])
    print("RESET PINS the reset tree has %d nets" % len(polarity))

    # Collect each register's data cone up to registers, ports and the reset tree
    registers = sorted(name for name in cells if re.match(args.registers, name))
    if not registers:
        fail("no register matches %s" % args.registers)
    cone_of = {}
    for register in registers:
        seen = set()
        waiting = [cells[register][1]["D"]]
        while waiting:
            net = waiting.pop()
            if net not in driver or net in polarity:
                continue
            name = driver[net][0]
            master, pins = cells[name]
            if name in seen or master.startswith(SEQUENTIAL):
                continue
            seen.add(name)
            waiting.extend(other for pin, other in pins.items() if pin not in OUTPUTS)
        cone_of[register] = seen
    cone = set().union(*cone_of.values())

    # Every reset pin of the cones, by net
    pins_of = collections.defaultdict(list)
    for register in registers:
        found = [(name, pin, net) for name in cone_of[register] for pin, net in cells[name][1].items()
                 if pin not in OUTPUTS and net in polarity]
        if cells[register][1]["D"] in polarity:
            fail("%s takes the reset straight on D" % register)
        if not found:
            fail("%s has no reset pin in its cone" % register)
        for name, pin, net in found:
            if (name, pin) not in pins_of[net]:
                pins_of[net].append((name, pin))

    # A gate with a reset pin must feed the registers alone, or the clear would reach other logic
    targets = set(registers)
    for net, members in pins_of.items():
        for name, _ in members:
            waiting = [name]
            seen = set()
            while waiting:
                current = waiting.pop()
                if current in seen:
                    continue
                seen.add(current)
                for pin, out in cells[current][1].items():
                    if pin not in OUTPUTS:
                        continue
                    for load, load_pin in loads[out]:
                        if cells[load][0].startswith(SEQUENTIAL):
                            if load not in targets or load_pin != "D":
                                fail("reset pin %s/%s also reaches %s/%s" % (name, pin, load, load_pin))
                        else:
                            waiting.append(load)

    # One gate for each reset net, the active-high ones fed from the inverter's input
    lines = ["# Counter reset pins of %s, written by eco/counter_reset.py" % args.netlist]
    total = 0
    for index, net in enumerate(sorted(pins_of)):
        members = sorted(pins_of[net])
        if len(members) > MAX_LOADS:
            fail("net %s has %d reset pins in the cones, more than one gate may drive" % (net, len(members)))
        gated = "counter_reset_%d" % index
        if polarity[net] == "low":
            gate, source = args.low_gate, net
        else:
            inverter = driver.get(net)
            if not inverter or not cells[inverter[0]][0].startswith("INV"):
                fail("active-high reset net %s is not driven by an inverter" % net)
            gate, source = args.high_gate, cells[inverter[0]][1]["A"]
        print("RESET PINS net %s (active %s): %d pins, gated by %s from %s" % (net, polarity[net], len(members), gate, source))
        lines.append("eco_net %s" % gated)
        lines.append("eco_cell %s_gate %s {A %s B %s Y %s}" % (gated, gate, source, args.clear, gated))
        for name, pin in members:
            lines.append("eco_connect {%s} %s %s" % (name, pin, gated))
        total += len(members)
    print("RESET PINS %d registers, %d cone gates, %d reset pins on %d nets" % (len(registers), len(cone), total, len(pins_of)))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
