#!/usr/bin/env python3
"""Sequential equivalence of two evd netlists"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

import spare_cells

# Each register takes D while its clock net is high in a step of the global clock. The clock is then a signal
# like any other, so a register moved to another clock or clock gate shows as a difference.
TICK_MODEL = """module \\$_DFF_P_ (input C, input D, output Q);
  \\$_FF_ state (.D(C ? D : Q), .Q(Q));
endmodule
"""

VERDICTS = (
    (re.compile(r"Networks are equivalent\."), 0),
    (re.compile(r"Networks are NOT EQUIVALENT\b"), 1),
)


class Failure(Exception):
    pass


def say(message):
    print(f"SEC {message}", flush=True)


def aiger_script(options, netlist, stem):
    lines = []

    # Read the cells twice, so that clock gates, whose Liberty has no function, stay black boxes
    for library in options.cell_lib:
        lines.append(f"read_liberty -lib {library}")
    for library in options.cell_lib:
        lines.append(f"read_liberty -overwrite -ignore_miss_func {library}")
    for library in options.macro_lib:
        lines.append(f"read_liberty -lib {library}")
    lines += [
        f"read_verilog {netlist}",
        f"hierarchy -check -top {options.top}",
        "flatten -noscopeinfo",
    ]

    # Cut the macros and clock gates out: their outputs become inputs and their inputs outputs, named by instance
    top = options.top
    lines += [
        f"expose -evert -sep / {top}/t:* {top}/t:$* %d",
        f"select -assert-none {top}/t:* {top}/t:$* %d",
    ]

    # Hold the scan enable and drop the scan outputs
    lines.append(f"cd {top}")
    for port in options.hold:
        lines += [f"select -assert-count 1 i:{port}", f"delete -port {port}", f"connect -set {port} 1'b0"]
    for port in options.drop:
        lines += [f"select -assert-count 1 o:{port}", f"delete -port {port}"]
    lines.append("cd")

    # Map to an AIG with every register starting at 0
    lines += [
        "techmap -map tick.v t:$_DFF_P_",
        "opt_clean -purge",
        "setundef -zero -init",
        "techmap",
        "aigmap",
        "setundef -undriven -zero",
        "opt_clean",
        f"select -assert-none {top}/t:* {top}/t:$_AND_ {top}/t:$_NOT_ {top}/t:$_FF_ %u %u %d",
        f"tee -o {stem}.stat stat",
        f"write_aiger -zinit -symbols {stem}.aig",
    ]
    return "\n".join(lines) + "\n"


def read_varint(data, position):
    value = 0
    shift = 0
    while True:
        byte = data[position]
        position += 1
        value |= (byte & 0x7F) << shift
        if not byte & 0x80:
            return value, position
        shift += 7


def aiger_symbols(path):
    """Input and output names of a binary AIGER file, from its symbol table"""
    with open(path, "rb") as handle:
        data = handle.read()
    header_end = data.index(b"\n")
    header = data[:header_end].split()
    if header[0] != b"aig" or len(header) < 6:
        raise Failure(f"{path} is no binary AIGER file")
    inputs, latches, outputs, ands = (int(word) for word in header[2:6])
    position = header_end + 1
    for _ in range(latches + outputs):
        position = data.index(b"\n", position) + 1
    for _ in range(2 * ands):
        _, position = read_varint(data, position)
    names = {"i": {}, "o": {}}
    for line in data[position:].decode().splitlines():
        if line == "c":
            break
        match = re.match(r"([ilo])(\d+) (.*)", line)
        if not match:
            raise Failure(f"unreadable symbol line in {path}: {line}")
        if match.group(1) in names:
            names[match.group(1)][int(match.group(2))] = match.group(3)
    if len(names["i"]) != inputs or len(names["o"]) != outputs:
        raise Failure(f"{path} names {len(names['i'])} of {inputs} inputs and {len(names['o'])} of {outputs} outputs")
    return inputs, latches, outputs, ands, names


def compare_ports(golden, revised):
    for kind, label in (("i", "inputs"), ("o", "outputs")):
        golden_names = list(golden[4][kind].values())
        revised_names = list(revised[4][kind].values())
        for names in (golden_names, revised_names):
            if len(set(names)) != len(names):
                raise Failure(f"repeated names among the {label}")
        missing = sorted(set(golden_names) - set(revised_names))
        extra = sorted(set(revised_names) - set(golden_names))
        if missing or extra:
            raise Failure(f"{label} differ: only in golden {missing[:5]}, only in revised {extra[:5]}")


def without_spares(netlist, copy):
    """Check the spares of a netlist by the rule and write a copy without its spare gates and clock gates"""
    try:
        parsed, spares, problems = spare_cells.check(netlist)
    except (OSError, spare_cells.NetlistError) as error:
        raise Failure(f"cannot read {netlist}: {error}")
    for problem in problems[:10]:
        say(f"spare rule: {problem}")
    if problems:
        raise Failure(f"spare rule: {len(problems)} cells of {netlist} break it")

    # Drop the cells whose outputs are open. Every clock gate is cut out with its pins as outputs, so a spare
    # clock gate left in would be an output that the other netlist lacks.
    dropped = sorted((parsed.spans[name] for name, kind in spares.items() if kind in ("gate", "clock_gate")),
                     reverse=True)
    text = parsed.text
    for start, end in dropped:
        text = text[:start] + text[end:]
    with open(copy, "w") as handle:
        handle.write(text)

    # Keep the spare flops. With scan_en held at 0 they load their tie and reach only the scan path, so no
    # output sees them and the proof's register correspondence removes them.
    counts = {kind: sum(1 for value in spares.values() if value == kind) for kind in spare_cells.KINDS}
    say(f"{netlist}: dropped {counts['gate']} spare gates and {counts['clock_gate']} spare clock gates, "
        f"kept {counts['flop']} spare flops and {counts['tie']} ties")
    return copy


def convert(options, work, role, netlist):
    with open(os.path.join(work, role + ".ys"), "w") as handle:
        handle.write(aiger_script(options, os.path.abspath(netlist), role))
    environment = dict(os.environ, TMPDIR="/tmp")
    log = open(os.path.join(work, role + ".log"), "w")
    return subprocess.Popen(["yosys", "-q", "-l", role + ".yosys.log", role + ".ys"], cwd=work,
                            stdout=log, stderr=subprocess.STDOUT, env=environment)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="evd")
    parser.add_argument("--cell-lib", action="append", default=[])
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="input held at 0")
    parser.add_argument("--drop", action="append", default=[], help="output left out")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the proof")
    options = parser.parse_args()

    try:
        for path in [options.golden, options.revised] + options.cell_lib + options.macro_lib:
            if not os.path.isfile(path):
                raise Failure(f"missing {path}")
        work = os.path.abspath(options.work)
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        with open(os.path.join(work, "tick.v"), "w") as handle:
            handle.write(TICK_MODEL)

        # Hold the spares to the rule and leave their gates and clock gates out
        netlists = {role: without_spares(netlist, os.path.join(work, role + ".v"))
                    for role, netlist in (("golden", options.golden), ("revised", options.revised))}

        # Write both netlists as AIGs, side by side
        start = time.monotonic()
        say(f"writing AIGs of {options.golden} and {options.revised}")
        jobs = {role: convert(options, work, role, netlist) for role, netlist in netlists.items()}
        for role, job in jobs.items():
            if job.wait() != 0:
                raise Failure(f"yosys failed on the {role} netlist, see {work}/{role}.yosys.log")
        golden = aiger_symbols(os.path.join(work, "golden.aig"))
        revised = aiger_symbols(os.path.join(work, "revised.aig"))
        for role, figures in (("golden", golden), ("revised", revised)):
            say(f"{role}: {figures[0]} inputs, {figures[1]} registers, {figures[2]} outputs, {figures[3]} AND gates")
        compare_ports(golden, revised)
        say(f"inputs and outputs match by name ({time.monotonic() - start:.0f} s)")

        # Prove with ABC's dsec, matching inputs and outputs by name. Forward retiming is left off: on these
        # netlists it doubled the registers and the proof did not finish.
        start = time.monotonic()
        command = ["yosys-abc", "-c", "dsec -v -r golden.aig revised.aig"]
        environment = dict(os.environ, TMPDIR="/tmp", TERM="xterm")
        try:
            result = subprocess.run(command, cwd=work, env=environment, capture_output=True, text=True,
                                    timeout=options.timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"no answer within {options.timeout} s")
        with open(os.path.join(work, "dsec.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        for line in result.stdout.splitlines():
            if line.startswith(("Original miter", "Latch-corr", "Fraiging", "Networks are")):
                say("dsec: " + " ".join(line.split()))
        answers = [line for line in result.stdout.splitlines() if line.startswith("Networks are")]
        if result.returncode != 0 or len(answers) != 1:
            raise Failure(f"no single answer from dsec (exit {result.returncode}), see {work}/dsec.log")
        verdict = next((code for pattern, code in VERDICTS if pattern.match(answers[0])), None)
        if verdict is None:
            raise Failure(f"undecided: {answers[0]}")
        elapsed = time.monotonic() - start
    except Failure as failure:
        say(f"FAIL {failure}")
        return 2

    if verdict == 0:
        say(f"PASS {options.revised} is equivalent to {options.golden} ({elapsed:.0f} s)")
    else:
        say(f"FAIL {options.revised} is not equivalent to {options.golden} ({elapsed:.0f} s)")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
