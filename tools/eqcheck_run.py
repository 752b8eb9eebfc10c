#!/usr/bin/env python3
"""Prove a layout netlist of evd equal to the RTL or to an earlier netlist with eqcheck, scan held off."""

import argparse
import os
import re
import shutil
import subprocess
import sys

MACROS = ("fakeram_256x64", "fakeregfile_64x64")


def source_files(listing):
    with open(listing) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith(("#", "//")):
                yield line


def declared_macros(files):
    found = set()
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for macro in MACROS:
            if re.search(r"\bmodule\s+%s\b" % macro, text):
                found.add(macro)
    return sorted(found)


def drop_output_port(source, target, port):
    """Copy a netlist, turning one output port of the top into a plain wire."""
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"module\s+evd\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("EQCHECK no module evd in " + source)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"EQCHECK no port {port} in {source}")
    ports.remove(port)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text, count=1)
    if count != 1:
        sys.exit(f"EQCHECK no declaration of {port} in {source}")
    with open(target, "w") as handle:
        handle.write(text)


def fold_copies(source, target):
    """Write the netlist without the layout's register copies, each copy's readers moved to its original.

    A copy counts as its original only where both are scan flops whose D, CLK and SE come from the same nets,
    buffers aside, so that they hold the same value from the first clock edge on while scan_en is 0.
    """
    with open(source) as handle:
        text = handle.read()
    statement = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);\n", re.M | re.S)
    cells = {}
    buffered = {}
    copies = []
    for match in statement.finditer(text):
        master, name = match.group(1), match.group(2).strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((\\\S+ |[^()\s]+)\s*\)", match.group(3))}
        cells[name] = (master, pins)
        if master.startswith("BUF") and "A" in pins and "Y" in pins:
            buffered[pins["Y"]] = pins["A"]
        if re.search(r"_copy\d+(\$_[A-Z0-9_]+_)?$", name):
            copies.append((name, match.start(), match.end()))

    def root(net):
        while net in buffered:
            net = buffered[net]
        return net

    moves = {}
    for name, start, end in reversed(copies):
        original = re.sub(r"_copy\d+(\$_[A-Z0-9_]+_)?$", r"\1", name)
        if original not in cells:
            sys.exit(f"EQCHECK no original {original} for the copy {name}")
        (copy_master, copy_pins), (master, pins) = cells[name], cells[original]
        if not (copy_master.startswith("SDFH") and master.startswith("SDFH")):
            sys.exit(f"EQCHECK {name} or {original} is no scan flop")
        for pin in ("D", "CLK", "SE"):
            if root(copy_pins.get(pin, "")) != root(pins.get(pin, "-")):
                sys.exit(f"EQCHECK {name} takes {pin} from another net than {original}")
        moves[copy_pins["QN"]] = pins["QN"]
        text = text[:start] + text[end:]
    for copy, original in moves.items():
        text = re.sub(r"\(" + re.escape(copy) + r"\s*\)", "(" + original + (" )" if original.startswith("\\") else ")"), text)
    with open(target, "w") as handle:
        handle.write(text)
    return len(copies)


def job_lines(name, options):
    libs = ", ".join(f"'{lib}'" for lib in options.lib)
    return [
        "verilog_design1_top: 'evd'",
        "verilog_design2_top: 'evd'",
        f"liberty_files: [{libs}]",
        "clock: ['clk', 'ring_clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.wall}",
        f"report_json: '{name}.json'",
        f"log_file: '{name}.log'",
    ]


def run_job(work, name, lines, golden, candidate):
    with open(os.path.join(work, name + ".yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"EQCHECK proving {candidate} against {golden}", flush=True)
    result = subprocess.run(["eqcheck", "--config", name + ".yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(result.returncode, "could not run")
    print(f"EQCHECK {candidate}: {verdict} (exit {result.returncode})", flush=True)
    return result.returncode


def count_copies(path):
    with open(path) as handle:
        return len(re.findall(r"^ \w+ \\?\S+_copy\d+(\$_[A-Z0-9_]+_)?\s+\(", handle.read(), re.M))


def prove_against_rtl(work, options):
    """Prove a netlist without register copies against the RTL, after reset"""
    os.makedirs(os.path.join(work, "ref"))
    shutil.copytree(os.path.realpath(os.path.join(options.synth, "stages")), os.path.join(work, "stages"))

    print("EQCHECK writing the reference from the RTL", flush=True)
    files = list(source_files(options.rtl_files))
    command = ["gatesyn", "ref", "--top", "evd", "--remove-port", "scan_out",
               "--findings", os.path.join(work, "ref", "findings.txt"), "-o", os.path.join(work, "ref", "ref.v")]
    for lib in options.lib:
        command += ["--lib", lib]
    for macro in declared_macros(files):
        command += ["--blackbox", macro]
    subprocess.run(command + files, check=True)

    # An x, an undriven net or a full or parallel case of the RTL lets the netlist take any value there
    golden_x = "free"
    with open(os.path.join(work, "ref", "findings.txt")) as handle:
        for line in handle:
            kind = line.split(" ", 1)[0]
            if kind in ("x", "undriven", "full_case", "parallel_case"):
                print("EQCHECK the reference holds " + line.strip(), flush=True)
                golden_x = "dont_care"

    print("EQCHECK copying the netlist without scan_out", flush=True)
    drop_output_port(options.netlist, os.path.join(work, "net", "net.v"), "scan_out")
    lines = [
        "input_paths:",
        "  - ['ref/ref.v', 'ref/ref.v.boxes']",
        "  - ['net/net.v', 'ref/ref.v.boxes']",
        "mode: replace",
        f"golden_x: {golden_x}",
        "reset: {rst_n: 0, ring_rst_n: 0}",
        "reset_cycles: 4",
        "coarse_cells: true",
        "hints: ['stages']",
    ] + job_lines("rtl", options)
    return run_job(work, "rtl", lines, "ref/ref.v", "net/net.v")


def prove_against_netlist(work, options):
    """Prove a netlist against an earlier one of the same registers, register by register from any state"""
    if options.drop_output:
        drop_output_port(options.golden_netlist, os.path.join(work, "net", "golden.v"), options.drop_output)
        drop_output_port(options.netlist, os.path.join(work, "net", "net.v"), options.drop_output)
    else:
        shutil.copyfile(options.golden_netlist, os.path.join(work, "net", "golden.v"))
        shutil.copyfile(options.netlist, os.path.join(work, "net", "net.v"))
    lines = ["input_paths: ['net/golden.v', 'net/net.v']"] + job_lines("netlist", options)
    return run_job(work, "netlist", lines, "net/golden.v", "net/net.v")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--fold-only", action="store_true", help="only check and fold the register copies")
    parser.add_argument("--golden-netlist", help="prove against this netlist instead of the RTL")
    parser.add_argument("--drop-output", help="an output port that neither netlist compares, such as scan_out")
    parser.add_argument("--synth")
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl-files")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="3600")
    parser.add_argument("--lib", action="append", default=[])
    options = parser.parse_args()

    work = os.path.realpath(options.work)
    if options.fold_only:
        os.makedirs(work, exist_ok=True)
        copies = fold_copies(options.netlist, os.path.join(work, "single.v"))
        print(f"EQCHECK {copies} register copies share their originals' inputs", flush=True)
        return
    for path in [options.netlist, options.golden_netlist or options.rtl_files] + options.lib:
        if not path or not os.path.isfile(path):
            sys.exit(f"EQCHECK missing input {path}")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "net"))

    if options.golden_netlist:
        result = prove_against_netlist(work, options)
    else:
        # The search for a relation to the RTL does not follow the register copies of the clone stage, so the
        # RTL is proved against the netlist before cloning, and the copies by the sequential check.
        copies = count_copies(options.netlist)
        if copies:
            sys.exit(f"EQCHECK {options.netlist} holds {copies} register copies: prove the netlist before cloning")
        result = prove_against_rtl(work, options)
    print(f"EQCHECK {options.netlist}: {'equivalent' if result == 0 else 'not proved'}", flush=True)
    sys.exit(result)


if __name__ == "__main__":
    main()
