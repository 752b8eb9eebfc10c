#!/usr/bin/env python3
"""Reference netlist of a metal-only change"""

import argparse
import re
import subprocess
import sys
import tempfile


def fail(message):
    sys.exit("REFERENCE FAIL " + message)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--start-netlist", required=True, help="synthesis that the spare flops' clock nets name")
    parser.add_argument("--flops", required=True, help="spare flops and clock nets of the spare stage")
    parser.add_argument("--used", required=True, help="spares that the change took, with the cells they carry")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read which spare flop carries which new register
    carried = {}
    for number, line in enumerate(open(args.used), 1):
        fields = line.split()
        if len(fields) != 4:
            fail("line %d of %s is not a spare, its cell, the new cell and a distance" % (number, args.used))
        spare, master, cell, _ = fields
        if master.startswith("SDFH"):
            carried[spare] = cell
    if not carried:
        fail("%s names no spare flop" % args.used)

    # Name each new register of the synthesis as its spare
    text = open(args.netlist).read()
    for spare, register in sorted(carried.items()):
        pattern = re.compile(r"(\n\s*DFFHQN\w+\s+)\\%s\$\S*\s" % re.escape(register))
        matches = pattern.findall(text)
        if len(matches) != 1:
            fail("the synthesis has %d flops of register %s, not one" % (len(matches), register))
        text = pattern.sub(lambda match: match.group(1) + spare + " ", text)
        print("REFERENCE %s carries %s" % (spare, register))

    # Find each gated clock net again by the clock gate that drives it, since the new synthesis numbers its
    # nets afresh
    start = open(args.start_netlist).read()
    def gate_driving(netlist, net):
        match = re.search(r"\n\s*ICG\w+\s+(\\\S+|\w+)\s*\(([^;]*?)\.GCLK\(%s\)" % re.escape(net), netlist)
        return match.group(1) if match else None
    def gated_net(netlist, gate):
        match = re.search(r"\n\s*ICG\w+\s+%s\s*\(([^;]*?)\);" % re.escape(gate), netlist, re.S)
        found = re.search(r"\.GCLK\(([^()\s]+)\s*\)", match.group(1)) if match else None
        return found.group(1) if found else None

    # Add the spare flops that stay unused, on the same clocks
    unused = []
    moved = {}
    for line in open(args.flops):
        fields = line.split()
        if not fields or fields[0] in carried:
            continue
        flop, clock = fields
        if clock not in ("clk", "ring_clk"):
            if clock not in moved:
                gate = gate_driving(start, clock)
                if not gate:
                    fail("no clock gate drives %s in %s" % (clock, args.start_netlist))
                moved[clock] = gated_net(text, gate)
                if not moved[clock]:
                    fail("clock gate %s is not in %s" % (gate, args.netlist))
                print("REFERENCE clock %s of %s is %s here" % (clock, gate, moved[clock]))
            clock = moved[clock]
        unused.append("%s %s\n" % (flop, clock))
    if len(unused) + len(carried) != sum(1 for line in open(args.flops) if line.split()):
        fail("a used spare is not in %s" % args.flops)
    with tempfile.NamedTemporaryFile("w", suffix=".v") as renamed, tempfile.NamedTemporaryFile("w", suffix=".txt") as flops:
        renamed.write(text)
        renamed.flush()
        flops.write("".join(unused))
        flops.flush()
        result = subprocess.run([sys.executable, "flow/synth_spares.py", "--netlist", renamed.name, "--flops", flops.name,
                                 "--cell", args.cell, "--out", args.out])
    if result.returncode != 0:
        fail("the unused spare flops could not be added")
    print("REFERENCE wrote %s: %d registers renamed, %d unused spare flops" % (args.out, len(carried), len(unused)))


if __name__ == "__main__":
    main()
