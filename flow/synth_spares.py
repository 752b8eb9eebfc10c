#!/usr/bin/env python3
"""Synthesized netlist with the spare flops"""

import argparse
import re
import sys


def escaped(name):
    """A Verilog identifier for a net or instance name of the layout database"""
    name = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flops", required=True, help="spare flops and clock nets of the spare stage")
    parser.add_argument("--cell", required=True, help="plain flop cell that stands for a spare scan flop")
    parser.add_argument("--top", default="evd")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(r"^module\s+%s\b" % re.escape(args.top), text, re.M)
    if not start:
        sys.exit("SPARES no module %s in %s" % (args.top, args.netlist))
    end = text.find("endmodule", start.end())
    if end < 0:
        sys.exit("SPARES module %s of %s has no end" % (args.top, args.netlist))
    body = text[start.end():end]

    # Add each spare flop with D tied low and its clock on the net that the spare stage gave it
    lines = []
    for number, line in enumerate(open(args.flops), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            sys.exit("SPARES line %d of %s is not a flop and a clock net" % (number, args.flops))
        flop, clock = fields
        identifier = escaped(clock).strip()
        if not re.search(r"(?<![\w$.\[\]])%s(?![\w$\[])" % re.escape(identifier), body):
            sys.exit("SPARES clock net %s of %s is not in %s" % (clock, flop, args.netlist))
        lines.append("  %s %s (\n    .CLK(%s),\n    .D(1'b0),\n    .QN()\n  );\n" % (args.cell, escaped(flop), escaped(clock)))
    if not lines:
        sys.exit("SPARES %s lists no spare flop" % args.flops)

    with open(args.out, "w") as handle:
        handle.write(text[:end] + "  // spare flops of the spare stage, written by flow/synth_spares.py\n")
        handle.write("".join(lines))
        handle.write(text[end:])
    print("SPARES wrote %s with %d spare flops" % (args.out, len(lines)))


if __name__ == "__main__":
    main()
