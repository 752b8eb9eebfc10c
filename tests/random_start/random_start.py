#!/usr/bin/env python3
# Bench runs from random start states

import argparse
import concurrent.futures
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ERROR_LINE = re.compile(r"error", re.IGNORECASE)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Run every bench run of design.json from random start states")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", action="append", default=[],
                        help="option file of the macro and cell models, passed with -f")
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--build", help="command that builds the bench once, with {sources}, {top}, {design} and {timescale}")
    parser.add_argument("--run", required=True,
                        help="command of one run, with {seed} and {plusargs}, and the fields of --build")
    parser.add_argument("--only", action="append", default=[], help="run only the runs of this name")
    parser.add_argument("--plusarg", action="append", default=[], help="add this plusarg to every run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    parser.add_argument("--expect-failure", metavar="TEXT",
                        help="pass only if some run fails and every failed run printed TEXT")
    return parser.parse_args()


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(returncode, log_text):
    first_error = next((line.strip() for line in log_text.splitlines() if ERROR_LINE.search(line)), None)
    if returncode is None:
        return "timed out"
    if returncode != 0:
        return f"exit code {returncode}" + (f", {first_error}" if first_error else "")
    if "BENCH FAIL" in log_text:
        return "BENCH FAIL"
    if "BENCH PASS" not in log_text:
        return "no BENCH PASS"
    return first_error


def main():
    arguments = parse_arguments()
    design = json.loads(Path(arguments.design).read_text())
    bench = design["bench"]

    # Gather the sources as the bench's own runs take them
    sources = []
    for models in arguments.models:
        sources += ["-f", models]
    sources += design["files"] + bench["files"]
    fields = {
        "sources": " ".join(shlex.quote(source) for source in sources),
        "top": bench["top"],
        "design": design["top"],
        "timescale": bench.get("timescale") or "1ns/1ps",
    }
    period = design["clocks"][0]["period_ns"]
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Build once
    if arguments.build:
        command = arguments.build.format(**fields)
        print(f"RANDOM-START build: {command}", flush=True)
        build_log = arguments.out / "build.log"
        try:
            with build_log.open("w") as log:
                result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT)
        except OSError as fault:
            print(f"RANDOM-START FAIL build cannot start: {fault}")
            return 1
        if result.returncode != 0:
            print(f"RANDOM-START FAIL build, exit code {result.returncode}, see {build_log}")
            return 1

    # List the runs
    runs = []
    for plusargs in bench["plusargs"]:
        name = run_name(plusargs)
        if arguments.only and name not in arguments.only:
            continue
        words = " ".join([plusargs] + arguments.plusarg + [f"+period_ns={period:g}"])
        for seed in arguments.seeds:
            runs.append((name, seed, words))
    if not runs:
        print("RANDOM-START FAIL no run selected")
        return 1
    print(f"RANDOM-START {len(runs)} runs, seeds {' '.join(str(seed) for seed in arguments.seeds)}, "
          f"{arguments.jobs} at a time", flush=True)

    def start(run):
        name, seed, words = run
        command = arguments.run.format(seed=seed, plusargs=words, **fields)
        log_path = arguments.out / f"{name}.seed{seed}.log"
        began = time.monotonic()
        with log_path.open("w") as log:
            log.write(f"# {command}\n")
            log.flush()
            try:
                result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout)
                returncode = result.returncode
            except subprocess.TimeoutExpired:
                returncode = None
            except OSError as fault:
                log.write(f"cannot start the run: {fault}\n")
                returncode = 127
        seconds = time.monotonic() - began
        log_text = log_path.read_text(errors="replace")
        log_text = log_text.split("\n", 1)[1] if "\n" in log_text else ""
        return name, seed, judge(returncode, log_text), seconds, log_path, log_text

    # Run them and report each as it ends
    failed = []
    began = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for name, seed, fault, seconds, log_path, log_text in pool.map(start, runs):
            if fault is None:
                print(f"RANDOM-START seed {seed} {name}: pass in {seconds:.1f} s", flush=True)
            else:
                print(f"RANDOM-START seed {seed} {name}: FAIL in {seconds:.1f} s ({fault}), see {log_path}", flush=True)
            if fault is not None:
                failed.append((name, seed, log_path, log_text))
    total = time.monotonic() - began

    # Judge a bad input
    if arguments.expect_failure:
        other = [(name, seed, log_path) for name, seed, log_path, log_text in failed
                 if arguments.expect_failure not in log_text]
        if not failed:
            print(f"RANDOM-START FAIL every run passed with the bad input, where '{arguments.expect_failure}' was expected")
            return 1
        if other:
            for name, seed, log_path in other:
                print(f"RANDOM-START FAIL seed {seed} {name} failed without '{arguments.expect_failure}', see {log_path}")
            return 1
        print(f"RANDOM-START bad input caught: {len(failed)} of {len(runs)} runs failed with "
              f"'{arguments.expect_failure}', as they must")
        return 0

    if failed:
        print(f"RANDOM-START FAIL {len(failed)} of {len(runs)} runs in {total:.0f} s")
        return 1
    print(f"RANDOM-START PASS {len(runs)} runs in {total:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
