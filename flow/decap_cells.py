#!/usr/bin/env python3
"""Rail capacitance and leakage of ASAP7 cells"""

import argparse
import concurrent.futures
import math
import os
import pathlib
import re
import subprocess
import sys
import tempfile

PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7"
LEF_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
SITE_WIDTH = 0.054
FREQUENCY = 1e6
TOLERANCE = 0.02


# name, model file, supply (V), temperature (C)
CORNERS = [
    ("TT", "7nm_TT.pm", 0.70, 25),
    ("SS", "7nm_SS.pm", 0.63, 100),
    ("FF", "7nm_FF.pm", 0.77, 0),
]

DECAPS = ["DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
FLAVOURS = ["L", "R", "SL"]
FILLERS = ["FILLERxp5", "FILLER"]

# cell, held inputs (1 ties the pin to VDD, 0 to VSS)
LOGIC = [
    ("INVx1", {"A": 0}),
    ("INVx1", {"A": 1}),
    ("NAND2x1", {"A": 0, "B": 0}),
    ("NAND2x1", {"A": 1, "B": 1}),
    ("DFFHQNx1", {"CLK": 0, "D": 0}),
    ("DFFHQNx1", {"CLK": 0, "D": 1}),
]


def read_subckts(path):
    subckts = {}
    name = None
    for line in path.read_text().splitlines():
        # Drop the extraction's $X/$Y annotations, which ngspice would read as parameters
        line = re.sub(r"\s*\$.*", "", line).rstrip()
        if not line or line.startswith("*") or line == "+":
            continue
        if line.startswith("+") and name:
            subckts[name][-1] += " " + line[1:].strip()
            continue
        if line.lower().startswith(".subckt"):
            name = line.split()[1]
            subckts[name] = []
        if name is None:
            continue

        # Raise the extraction's 10 uohm resistors to 10 mohm, as the operating point fails to converge with them
        words = line.split()
        if words[0][0] in "rR" and len(words) == 4 and float(words[3]) < 0.01:
            line = " ".join(words[:3] + ["0.01"])

        # The OSDI BSIM-CMG model needs N devices and sizes them by nfin alone
        if re.match(r"[Mm]\w*\s", line):
            line = "N" + re.sub(r"\s[Ww]=\S+", "", line)
        subckts[name].append(line)
        if line.lower().startswith(".ends"):
            name = None
    return subckts


def cell_netlist(subckts, cell):
    needed = [cell]
    seen = {cell}
    lines = []
    while needed:
        body = subckts[needed.pop()]
        lines += body + [""]
        for line in body:
            child = line.split()[-1]
            if line[0] in "xX" and child in subckts and child not in seen:
                seen.add(child)
                needed.append(child)
    return "\n".join(lines)


def read_widths():
    widths = {}
    for lef in LEF_DIR.glob("asap7sc7p5t_28_*_1x_*.lef"):
        name = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                widths[name] = float(words[1])
    return widths


def deck(title, corner, body):
    name, models, supply, temperature = corner

    # Use KLU, as the default solver finds no operating point for some decap cells at SS
    return f"""{title}
.include {PDK / "models/ngspice" / models}
.temp {temperature}
.option klu gmin=1e-15 abstol=1e-15 reltol=1e-5 vntol=1e-10 rshunt=1e15 itl1=1000
{body}
Vsupply vdd 0 dc {supply} ac 1
.control
op
let leakage = -i(Vsupply) * {supply}
print leakage
ac lin 1 {FREQUENCY:g} {FREQUENCY:g}
let capacitance = -imag(i(Vsupply)) / (2 * pi * {FREQUENCY:g})
print capacitance
.endc
.end
"""


def run_deck(text):
    title = text.splitlines()[0]
    with tempfile.TemporaryDirectory(prefix="decap_") as folder:
        folder = pathlib.Path(folder)

        # Hold ngspice to one thread, as it otherwise starts one per core for every deck
        (folder / ".spiceinit").write_text(f"osdi {PDK / 'models/osdi/bsimcmg.osdi'}\nset num_threads=1\n")
        (folder / "deck.sp").write_text(text)
        try:
            result = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder,
                                    capture_output=True, text=True, timeout=120)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{title}: ngspice timed out")
    values = dict(re.findall(r"^(leakage|capacitance) = (\S+)", result.stdout, re.M))
    if result.returncode or len(values) != 2:
        raise RuntimeError(f"{title}: ngspice failed\n{result.stdout[-2000:]}\n{result.stderr[-2000:]}")

    # Reject a negative supply current, which means the operating point went wrong
    capacitance = float(values["capacitance"]) + 0.0
    leakage = float(values["leakage"]) + 0.0
    if leakage < -1e-15:
        raise RuntimeError(f"{title}: negative leakage {leakage:g} W")
    return capacitance, leakage


def cell_deck(subckts, cell, ties, corner):
    if cell in subckts:
        ports = subckts[cell][0].split()[2:]
        body = cell_netlist(subckts, cell)
    else:
        # Fillers have no devices, so the kit's netlists hold no subcircuit for them
        ports = ["VSS", "VDD"]
        body = f".subckt {cell} VSS VDD\n.ends\n"
    nodes = {"VSS": "0", "VDD": "vdd"}
    nodes.update({pin: "vdd" if level else "0" for pin, level in ties.items()})
    pins = " ".join(nodes.get(port, f"open_{port}") for port in ports)
    return deck(f"{cell} rail capacitance, {corner[0]} corner", corner, f"{body}\nX1 {pins} {cell}")


def label(cell, ties):
    if not ties:
        return cell
    return cell + " (" + ", ".join(f"{pin}={level}" for pin, level in ties.items()) + ")"


def measure(rows, jobs):
    netlists = {flavour: read_subckts(PDK / f"netlist/asap7sc7p5t_28_{flavour}.sp") for flavour in FLAVOURS}
    tasks = []
    for base, flavour, ties in rows:
        cell = f"{base}_ASAP7_75t_{flavour}"
        for corner in CORNERS:
            tasks.append((label(cell, ties), corner[0], cell_deck(netlists[flavour], cell, ties, corner)))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_deck, text): (name, corner) for name, corner, text in tasks}
        for future in concurrent.futures.as_completed(futures):
            name, corner = futures[future]
            capacitance, leakage = future.result()
            results[name, corner] = (capacitance, leakage)
            print(f"{name:40s} {corner}  {capacitance * 1e15:8.4f} fF  {leakage * 1e9:10.5f} nW", flush=True)
    return results


def write_table(path, rows, results, widths):
    header = ["cell", "sites"] + [f"C {name} (fF)" for name, *_ in CORNERS] + ["C SS per um (fF/um)"] \
        + [f"leakage {name} (nW)" for name, *_ in CORNERS]
    lines = [
        "Cell rail capacitance",
        "=====================",
        "",
        "Every figure below is measured between VDD and VSS of one cell, with the",
        "cell's inputs tied to the rails as listed. The capacitance comes from a",
        f"small-signal AC analysis at {FREQUENCY / 1e6:g} MHz on the corner's supply, and",
        "the leakage from the DC operating point. Decap cells are listed in all",
        "three threshold flavours of the kit, fillers and logic cells in the L",
        "flavour only. The kit's netlists hold no subcircuit for the fillers,",
        "which contain no devices, so their deck has the rails alone.",
        "",
        ".. list-table:: Rail capacitance and leakage per cell, generated by",
        "   flow/decap_cells.py from the kit's cell netlists and its TT, SS and FF",
        "   models (TT 0.70 V 25 C, SS 0.63 V 100 C, FF 0.77 V 0 C).",
        "   Do not edit by hand.",
        "   :header-rows: 1",
        "",
    ]
    lines += [f"   {'*' if i == 0 else ' '} - {text}" for i, text in enumerate(header)]
    for base, flavour, ties in rows:
        cell = f"{base}_ASAP7_75t_{flavour}"
        name = label(cell, ties)
        width = widths[cell]
        capacitance = [results[name, corner][0] * 1e15 for corner, *_ in CORNERS]
        leakage = [results[name, corner][1] * 1e9 for corner, *_ in CORNERS]
        cells = [f"``{cell}``" + (" " + name[len(cell):].strip() if ties else ""),
                 f"{round(width / SITE_WIDTH)}"]
        cells += [f"{value:.3f}" for value in capacitance]
        cells += [f"{capacitance[1] / width:.3f}"]
        cells += [f"{value:.4f}" for value in leakage]
        lines += [f"   {'*' if i == 0 else ' '} - {text}" for i, text in enumerate(cells)]
    path.write_text("\n".join(lines) + "\n")


def self_test(expected):
    capacitor = 1e-15
    resistor = 1e10
    corner = CORNERS[0]
    supply = corner[2]
    body = f"C1 vdd 0 {capacitor:g}\nR1 vdd 0 {resistor:g}"
    print(f"self-test: {capacitor * 1e15:g} fF and {resistor:g} ohm between the rails, {corner[0]} corner", flush=True)
    capacitance, leakage = run_deck(deck("Rail capacitance self-test", corner, body))

    checks = [
        ("capacitance", capacitance * 1e15, expected, "fF"),
        ("leakage", leakage * 1e9, supply ** 2 / resistor * 1e9, "nW"),
    ]
    failed = False
    for name, measured, wanted, unit in checks:
        error = abs(measured - wanted) / wanted
        verdict = "PASS" if error <= TOLERANCE else "FAIL"
        failed |= verdict == "FAIL"
        print(f"self-test {name}: measured {measured:.4f} {unit}, expected {wanted:.4f} {unit}, "
              f"error {error * 100:.2f}% (limit {TOLERANCE * 100:g}%): {verdict}", flush=True)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", nargs="?", type=pathlib.Path, help="reStructuredText table to write")
    parser.add_argument("--self-test", action="store_true", help="measure a known capacitor and resistor")
    parser.add_argument("--expect", type=float, default=1.0, help="self-test capacitance to expect, fF")
    parser.add_argument("--frequency", type=float, default=FREQUENCY, help="AC analysis frequency, Hz")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    globals()["FREQUENCY"] = args.frequency

    if args.self_test:
        return self_test(args.expect)
    if args.table is None:
        parser.error("give the table to write, or --self-test")

    # List the cells
    rows = [(base, flavour, {}) for flavour in FLAVOURS for base in DECAPS]
    rows += [(base, "L", {}) for base in FILLERS]
    rows += [(base, "L", ties) for base, ties in LOGIC]

    print(f"measuring {len(rows)} cells at {len(CORNERS)} corners", flush=True)
    results = measure(rows, args.jobs)
    write_table(args.table, rows, results, read_widths())
    print(f"wrote {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
