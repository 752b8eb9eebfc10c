#!/usr/bin/env python3
"""DRC coverage over the die's windows"""

import argparse
import hashlib
import json
import math
import os
import pathlib
import re
import signal
import subprocess
import sys
import tomllib

import klayout.db as kdb

WINDOW_UM = 10.0
BOUNDARY_LAYER = (235, 0)
# Keep equal to the margin of sign-off's window cuts. A larger margin there makes every cut fit no window.
CUT_MARGIN_UM = 0.6
TOUCH_UM = 0.001
# Metal and via layers from V1 and M2 up, as streamed
ROUTING_LAYERS = {20, 21, 96} | {10 * level for level in range(3, 10)} | {10 * level + 5 for level in range(2, 10)}
SAMPLE_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
WINDOW_FILE = re.compile(r"window(\d+)\.gds$")


class Unreadable(Exception):
    pass


class Stopped(Exception):
    pass


def stop(number, frame):
    raise Stopped(signal.Signals(number).name)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def window_span(lows, highs, origin, pitch, count):
    """Windows along one axis whose grown extent reaches every shape"""
    reach = CUT_MARGIN_UM + TOUCH_UM
    first = max(math.ceil((low - origin - reach) / pitch) - 1 for low in lows)
    last = min(math.floor((high - origin + reach) / pitch) for high in highs)
    return range(max(first, 0), min(last, count - 1) + 1)


def read_window(path):
    """Locate one window's cut on the die's grid.

    Sign-off writes every shape that touches the window grown by its margin,
    whole, with the die boundary and the shapes of the tap cell nearest the
    window, which can lie outside it. A cut over a macro holds few shapes, all
    on one side, so their spread says little about the window's centre. Tap
    cells hold nothing above M1, and the window is the one whose grown box
    touches every shape from V1 and M2 up."""
    layout = kdb.Layout()
    try:
        layout.read(str(path))
        top = layout.top_cell()
    except RuntimeError as error:
        raise Unreadable(f"{path.name} is no readable GDS: {error}")
    if top is None:
        raise Unreadable(f"{path.name} holds no cell")

    # Collect the boundary and the routing shapes
    dies, boxes = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            dies += [shape.dbbox() for shape in top.each_shape(index)]
        elif info.layer in ROUTING_LAYERS:
            boxes += [shape.dbbox() for shape in top.each_shape(index)]
    if len(dies) != 1:
        raise Unreadable(f"{path.name} has {len(dies)} die boundaries on layer {BOUNDARY_LAYER[0]}/{BOUNDARY_LAYER[1]}")
    die = dies[0]
    if not boxes:
        raise Unreadable(f"{path.name} holds no shape from V1 and M2 up")
    outside = [box for box in boxes if not box.inside(die.enlarged(TOUCH_UM))]
    if outside:
        raise Unreadable(f"{path.name} holds {len(outside)} of its {len(boxes)} routing shapes outside the die {die}, "
                         f"the first at {outside[0]}")

    # Find the one window whose grown box touches every routing shape
    columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-6)
    x = window_span([box.left for box in boxes], [box.right for box in boxes], die.left, die.width() / columns, columns)
    y = window_span([box.bottom for box in boxes], [box.top for box in boxes], die.bottom, die.height() / rows, rows)
    if not x or not y:
        raise Unreadable(f"{path.name} fits no window: no grown window touches all its {len(boxes)} routing shapes")
    if len(x) > 1 or len(y) > 1:
        found = " ".join(str(row * columns + column) for row in y for column in x)
        raise Unreadable(f"{path.name} fits windows {found} alike, too few routing shapes to place")
    return (round(die.width(), 3), round(die.height(), 3), columns, rows), y[0] * columns + x[0]


def count_lines(path):
    with open(path) as handle:
        return sum(1 for line in handle if line.strip())


def read_run(label, folder, gds_hash):
    """Read one DRC run's report and window cuts"""
    report_path = folder / "report.json"
    drc_folder = folder / "drc"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"no readable report.json in {folder}: {error}")
    check = report.get("checks", {}).get("drc")
    if not isinstance(check, dict):
        raise Unreadable(f"{report_path} has no drc check")

    gds_inputs = {name: value for name, value in report.get("inputs", {}).items() if name.endswith(".gds")}
    if list(gds_inputs.values()) != [gds_hash]:
        raise Unreadable(f"{folder} checked {gds_inputs or 'no GDS'}, not this GDS")

    sampled = None
    for note in check.get("notes", []):
        match = SAMPLE_NOTE.search(note)
        if match:
            sampled = int(match.group(1)), int(match.group(2))
    if sampled is None:
        raise Unreadable(f"{report_path} gives no window sample note")

    figures = check.get("figures", {})
    try:
        judged = int(figures["drc_violations"]["value"])
        stock = int(figures["drc_stock_markers"]["value"])
    except (KeyError, TypeError, ValueError):
        raise Unreadable(f"{report_path} gives no drc_violations or drc_stock_markers")
    violations = drc_folder / "violations.txt"
    if not violations.is_file():
        raise Unreadable(f"{violations} is missing")
    markers = count_lines(violations)
    if markers != judged + stock:
        raise Unreadable(f"{violations} holds {markers} markers, not the {judged} judged and {stock} stock ones reported")

    grid = None
    windows = {}
    cuts = sorted(drc_folder.glob("window*.gds"), key=lambda path: int(WINDOW_FILE.search(path.name).group(1)))
    for cut in cuts:
        log = cut.with_suffix(".log")
        if not log.is_file() or "DECK FINISHED" not in log.read_text():
            raise Unreadable(f"the deck did not finish on {cut.name} in {drc_folder}")
        cut_grid, window = read_window(cut)
        if grid not in (None, cut_grid):
            raise Unreadable(f"{cut.name} lies on another die than the other cuts")
        grid = cut_grid
        if window in windows:
            raise Unreadable(f"{cut.name} and {windows[window]} both place on window {window}")
        windows[window] = cut.name
    if len(windows) != sampled[0]:
        raise Unreadable(f"{drc_folder} holds {len(windows)} finished cuts, the report says {sampled[0]}")
    if grid[2] * grid[3] != sampled[1]:
        raise Unreadable(f"a grid of {grid[2]} x {grid[3]} windows is not the report's {sampled[1]}")

    return {
        "label": label,
        "folder": folder,
        "status": check.get("status"),
        "failed_items": [item["name"] for item in check.get("items", []) if item.get("status") != "pass"],
        "grid": grid,
        "windows": set(windows),
        "markers": markers,
        "judged": judged,
        "stock": stock,
    }


def scratch_config(config, gds, out):
    """Copy the configuration with another GDS, keeping its name"""
    text = config.read_text()
    replaced, count = re.subn(r'(?m)^gds\s*=\s*"[^"]*"', f'gds = "{gds}"', text)
    if count != 1:
        sys.exit(f"DRC COVERAGE FAIL {config} has no single gds entry to replace")
    path = out / config.name
    path.write_text(replaced)
    return path


def run_seed(config, seed, jobs, folder):
    """Run sign-off's drc check for one seed, or fail the run"""
    command = ["signoff", "run", str(config), "--only", "drc", "--seed", str(seed), "-j", str(jobs), "--out", str(folder)]
    log = folder.with_suffix(".log")
    print(f"DRC COVERAGE running {' '.join(command)}", flush=True)
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
        try:
            for line in process.stdout:
                handle.write(line)
                print(f"  {line.rstrip()}", flush=True)
            return process.wait(), " ".join(command)
        except Stopped:
            # End the run's own process group, so that no deck is left running
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", type=pathlib.Path, required=True)
    parser.add_argument("--gds", type=pathlib.Path, help="default: the configuration's own")
    parser.add_argument("--signoff", type=pathlib.Path, action="append", default=[],
                        help="a finished sign-off run of this GDS whose windows count too")
    parser.add_argument("--seeds", type=int, nargs="*", default=[], help="seeds to run, in order, until the die is covered")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--summary", type=pathlib.Path)
    args = parser.parse_args()

    # Find the GDS, and a configuration that names it
    files = tomllib.loads(args.config.read_text()).get("files", {})
    gds = args.gds or pathlib.Path(files.get("gds", ""))
    if not gds.is_file():
        sys.exit(f"DRC COVERAGE FAIL no GDS at {gds}")
    args.out.mkdir(parents=True, exist_ok=True)
    config = args.config
    if args.gds and pathlib.Path(files.get("gds", "")).resolve() != args.gds.resolve():
        config = scratch_config(args.config, args.gds, args.out)
    gds_hash = sha256(gds)
    print(f"DRC COVERAGE of {gds} (sha256 {gds_hash[:12]}) with {config}", flush=True)

    runs = []
    failures = []

    def add(label, folder, command=None, exit_code=0, run=None):
        try:
            run = run or read_run(label, folder, gds_hash)
        except Unreadable as error:
            failures.append(f"{label} cannot be read: {error}")
            print(f"DRC COVERAGE {label}: {error}", flush=True)
            return None
        run["command"] = command
        if exit_code:
            failures.append(f"{label} exited with {exit_code}")
        if run["status"] != "pass" or run["failed_items"]:
            failures.append(f"{label} drc check {run['status']}, failing items {', '.join(run['failed_items']) or 'none'}")
        if run["judged"]:
            failures.append(f"{label} found {run['judged']} judged markers")
        runs.append(run)
        union = set().union(*(each["windows"] for each in runs))
        print(f"DRC COVERAGE {label}: {len(run['windows'])} windows, {run['judged']} judged markers, "
              f"{run['stock']} stock markers; {len(union)} windows checked so far", flush=True)
        return run

    for folder in args.signoff:
        add("sign-off", folder)

    # Run seeds one at a time until every window is checked, reusing a finished run of the same GDS.
    # A stop ends the current run and still writes the summary of the finished ones.
    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)
    try:
        run_seeds(args, config, gds_hash, runs, add)
    except Stopped as error:
        failures.append(f"stopped by {error} before the die was covered")

    summarize(args, gds, gds_hash, runs, failures)


def run_seeds(args, config, gds_hash, runs, add):
    for seed in args.seeds:
        if runs and len(set().union(*(run["windows"] for run in runs))) == runs[0]["grid"][2] * runs[0]["grid"][3]:
            break
        folder = args.out / f"seed-{seed}"
        try:
            earlier = read_run(f"seed-{seed}", folder, gds_hash)
        except Unreadable:
            earlier = None
        if earlier:
            print(f"DRC COVERAGE reusing {folder}", flush=True)
            add(f"seed-{seed}", folder, command=f"(earlier run) --seed {seed} --out {folder}", run=earlier)
            continue
        exit_code, command = run_seed(config, seed, args.jobs, folder)
        add(f"seed-{seed}", folder, command=command, exit_code=exit_code)


def summarize(args, gds, gds_hash, runs, failures):
    # Judge the union against the die
    grids = {run["grid"] for run in runs}
    if len(grids) > 1:
        failures.append(f"the runs place their windows on different grids: {sorted(grids)}")
    unchecked = []
    if runs:
        width, height, columns, rows = runs[0]["grid"]
        union = set().union(*(run["windows"] for run in runs))
        unchecked = sorted(set(range(columns * rows)) - union)
        if unchecked:
            failures.append(f"{len(unchecked)} of {columns * rows} windows unchecked")
    else:
        failures.append("no run could be read")

    lines = [f"DRC coverage of {gds} (sha256 {gds_hash[:12]}), written by tests/checks/drc_coverage.py", ""]
    if runs:
        lines += [f"Die {width} x {height} um, {columns} x {rows} = {columns * rows} windows. "
                  f"Window n lies in column n % {columns} and row n // {columns}, from the south-west corner.", ""]
        lines.append(f"{'run':10} {'windows':>7} {'new':>4} {'union':>5} {'judged':>6} {'stock':>6}  status  folder")
        seen = set()
        for run in runs:
            new = run["windows"] - seen
            seen |= run["windows"]
            lines.append(f"{run['label']:10} {len(run['windows']):7} {len(new):4} {len(seen):5} {run['judged']:6} "
                         f"{run['stock']:6}  {run['status']:6}  {run['folder']}")
        lines += ["", "Judged markers fail the drc check. Stock markers lie in rules that stock blocks break too, "
                  "and the check does not judge them.", "", "Windows checked by each run:"]
        for run in runs:
            lines.append(f"{run['label']}: {' '.join(str(window) for window in sorted(run['windows']))}")
        lines += ["", f"Unchecked: {' '.join(str(window) for window in unchecked) or 'none'}"]
        commands = [run["command"] for run in runs if run["command"]]
        if commands:
            lines += ["", "Commands:"] + commands
    lines.append("")
    lines += [f"DRC COVERAGE FAIL {failure}" for failure in failures] or ["DRC COVERAGE PASS"]
    summary = args.summary or args.out / "coverage.txt"
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-max(1, len(failures)):]))
    print(f"DRC COVERAGE wrote {summary}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
