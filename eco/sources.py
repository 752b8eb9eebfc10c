#!/usr/bin/env python3
"""Copy the release 2.0 sources and apply the release patch to the copy."""

import argparse
import json
import os
import shutil
import subprocess
import sys

SOURCES = ("rtl", "tb", "model", "tests/cases", "design.json")


def say(message):
    print("SOURCES " + message, flush=True)


def prefixed(value, folder):
    if isinstance(value, str) and value.split("/", 1)[0] in ("rtl", "tb", "model", "tests"):
        return folder + "/" + value
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Copy the tree as release 2.0 left it
    if os.path.exists(options.out):
        shutil.rmtree(options.out)
    for source in SOURCES:
        target = os.path.join(options.out, source)
        if os.path.isdir(source):
            shutil.copytree(source, target)
        else:
            os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
            shutil.copy2(source, target)

    # Apply the patch, which must fit exactly
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-F0",
                             "-d", options.out, "-i", os.path.abspath(options.patch)],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
        print(result.stderr, end="")
        say("ERROR: %s does not apply cleanly to the release 2.0 sources" % options.patch)
        sys.exit(1)

    # Point the copy's design description at the copy
    path = os.path.join(options.out, "design.json")
    with open(path) as handle:
        design = json.load(handle)
    for key in ("files", "inc"):
        design[key] = [prefixed(item, options.out) for item in design.get(key, [])]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [prefixed(item, options.out) for item in design["bench"].get(key, [])]
    design["model"] = prefixed(design["model"], options.out)
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    # The bench reads its vectors by a path from the project's root, where a run starts
    for name in sorted(os.listdir(os.path.join(options.out, "tb"))):
        if not name.endswith(".sv"):
            continue
        path = os.path.join(options.out, "tb", name)
        with open(path) as handle:
            text = handle.read()
        moved = text.replace('"tb/vectors/', '"%s/tb/vectors/' % options.out)
        if moved != text:
            with open(path, "w") as handle:
                handle.write(moved)
    with open(os.path.join(options.out, "rtl", "files.f")) as handle:
        lines = [prefixed(line.strip(), options.out) for line in handle if line.strip()]
    with open(os.path.join(options.out, "files.f"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say("applied %s to a copy of the release 2.0 sources in %s" % (options.patch, options.out))


if __name__ == "__main__":
    main()
