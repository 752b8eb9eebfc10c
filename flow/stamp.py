#!/usr/bin/env python3
"""Record the content of a stage's inputs, rewriting the record only when it changes."""

import hashlib
import os
import sys


def expand(arguments):
    for argument in arguments:
        if argument.startswith("@"):
            with open(argument[1:]) as listing:
                yield argument[1:]
                for line in listing:
                    line = line.strip()
                    if line and not line.startswith(("#", "//")):
                        yield line
        else:
            yield argument


def main():
    record, inputs = sys.argv[1], sys.argv[2:]
    lines = []
    for path in expand(inputs):
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path}\n")
    text = "".join(lines)
    if os.path.exists(record):
        with open(record) as old:
            if old.read() == text:
                return
    os.makedirs(os.path.dirname(record) or ".", exist_ok=True)
    with open(record, "w") as new:
        new.write(text)
    print(f"STAMP {record} changed")


if __name__ == "__main__":
    main()
