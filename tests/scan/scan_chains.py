#!/usr/bin/env python3
"""Chain constants for the scan shift testbench"""

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "checks"))
import spare_use  # noqa: E402

HEADER = re.compile(r"chain (\d+) clock (\w+) length (\d+) scan_in (scan_in\[(\d+)\]) "
                    r"scan_out (scan_out\[(\d+)\]) inversions (\d+)")
FLOP = re.compile(r"  flop (\S+) from (\S+) (direct|inverting)")
PORT = re.compile(r"  port (\S+) from previous (direct|inverting)")
CLOCKS = {"clk": 0, "ring_clk": 1}
PORTS = 17


class ReportError(Exception):
    pass


def read_report(path):
    chains = []
    declared = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if not line.strip():
            continue
        if declared is None:
            match = re.fullmatch(r"chains (\d+)", line)
            if not match:
                raise ReportError(f"{where}: expected the chain count, found '{line}'")
            declared = int(match.group(1))
            continue

        header = HEADER.fullmatch(line)
        flop = FLOP.fullmatch(line)
        port = PORT.fullmatch(line)
        if header:
            if chains and chains[-1]["port"] is None:
                raise ReportError(f"{where}: chain {chains[-1]['index']} has no scan_out line")
            index = int(header.group(1))
            if index != len(chains):
                raise ReportError(f"{where}: chain {index} out of order")
            if header.group(2) not in CLOCKS:
                raise ReportError(f"{where}: unknown clock {header.group(2)}")
            chains.append({"index": index, "clock": header.group(2), "length": int(header.group(3)),
                           "scan_in": header.group(4), "in_bit": int(header.group(5)),
                           "scan_out": header.group(6), "out_bit": int(header.group(7)),
                           "inversions": int(header.group(8)), "flops": [], "inverting": 0, "port": None})
        elif flop and chains and chains[-1]["port"] is None:
            chain = chains[-1]
            expected = chain["scan_in"] if not chain["flops"] else "previous"
            if flop.group(2) != expected:
                raise ReportError(f"{where}: flop {flop.group(1)} fed from {flop.group(2)}, expected {expected}")
            chain["flops"].append(flop.group(1))
            chain["inverting"] += flop.group(3) == "inverting"
        elif port and chains and chains[-1]["port"] is None:
            chain = chains[-1]
            if port.group(1) != chain["scan_out"]:
                raise ReportError(f"{where}: chain {chain['index']} ends on {port.group(1)}")
            chain["port"] = port.group(1)
            chain["inverting"] += port.group(2) == "inverting"
        else:
            raise ReportError(f"{where}: cannot read '{line}'")

    if declared is None:
        raise ReportError(f"{path}: empty report")
    if not chains or chains[-1]["port"] is None:
        raise ReportError(f"{path}: the last chain has no scan_out line")
    if declared != len(chains):
        raise ReportError(f"{path}: {declared} chains declared, {len(chains)} listed")
    return chains


def check_chains(chains):
    problems = []
    for chain in chains:
        index = chain["index"]
        if len(chain["flops"]) != chain["length"]:
            problems.append(f"chain {index} declares {chain['length']} flops and lists {len(chain['flops'])}")
        if chain["inverting"] != chain["inversions"]:
            problems.append(f"chain {index} declares {chain['inversions']} inversions and lists {chain['inverting']}")
        if not 0 <= chain["in_bit"] < PORTS or not 0 <= chain["out_bit"] < PORTS:
            problems.append(f"chain {index} uses a scan port outside 0 to {PORTS - 1}")
    for key, port in (("in_bit", "scan_in"), ("out_bit", "scan_out")):
        bits = [chain[key] for chain in chains]
        if sorted(bits) != list(range(PORTS)):
            problems.append(f"the chains do not use each of {port}[0] to {port}[{PORTS - 1}] once")
    names = [name for chain in chains for name in chain["flops"]]
    if len(names) != len(set(names)):
        problems.append("a flop is listed on two chains")
    return problems


def check_spares(netlist, chains):
    """Hold the netlist's spares to the rule and each spare flop, used or not, to exactly one chain"""
    try:
        _, spares, problems = spare_use.check(netlist)
    except (OSError, spare_use.NetlistError) as error:
        return [f"cannot read {netlist}: {error}"]
    print(f"SCAN spares of {netlist} by structure: {spare_use.summary(spares)}")
    problems = [f"spare rule: {problem}" for problem in problems]

    # Hold every spare flop to one chain
    flops = sorted(name for name, (kind, _) in spares.items() if kind == "flop")
    places = collections.Counter(name for chain in chains for name in chain["flops"])
    for name in flops:
        if places[name] != 1:
            problems.append(f"spare flop {name} is on {places[name]} chains, not one")
    used = sum(spares[name][1] == "used" for name in flops)
    print(f"SCAN {len(flops)} spare flops ({len(flops) - used} unused, {used} used), "
          f"{sum(places[name] == 1 for name in flops)} of them on one chain each")
    return problems


def write_package(chains, report, path):
    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    lines = [
        f"// Scan chains of {report}",
        f"// Generated by tests/scan/scan_chains.py from the chain report, do not edit",
        "",
        "package scan_chains_pkg;",
        "",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int LONGEST = {max(chain['length'] for chain in chains)};",
        f"  localparam int SCAN_IN [CHAINS] = {array(chain['in_bit'] for chain in chains)};",
        f"  localparam int SCAN_OUT [CHAINS] = {array(chain['out_bit'] for chain in chains)};",
        f"  localparam int LENGTH [CHAINS] = {array(chain['length'] for chain in chains)};",
        f"  localparam bit INVERTING [CHAINS] = {array(chain['inversions'] % 2 for chain in chains)};",
        f"  localparam bit RING [CHAINS] = {array(CLOCKS[chain['clock']] for chain in chains)};",
        "",
        "endpackage",
    ]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", type=pathlib.Path, help="netlist whose spare flops must be on the chains")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="package file to write")
    options = parser.parse_args()

    if not options.report.is_file():
        print(f"SCAN FAIL missing chain report {options.report}")
        return 1

    # Read the report, every line or none
    print(f"SCAN reading {options.report}", flush=True)
    try:
        chains = read_report(options.report)
    except ReportError as error:
        print(f"SCAN FAIL {error}")
        return 1

    problems = check_chains(chains)
    if options.netlist:
        problems += check_spares(options.netlist, chains)
    for problem in problems:
        print(f"SCAN FAIL {problem}")
    if problems:
        return 1

    # Write the constants for the testbench
    for chain in chains:
        parity = "inverting" if chain["inversions"] % 2 else "direct"
        print(f"SCAN chain {chain['index']} on {chain['clock']}: {chain['length']} flops, {parity}")
    write_package(chains, options.report, options.out)
    print(f"SCAN wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
