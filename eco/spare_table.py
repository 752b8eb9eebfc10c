#!/usr/bin/env python3
"""Spare cell table after a metal-only change"""

import argparse
import collections
import re
import sys


def fail(message):
    sys.exit("SPARE TABLE FAIL " + message)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="spare cell table of the hand-off, rewritten in place")
    parser.add_argument("--used", required=True, help="spares that the change took")
    parser.add_argument("--release", required=True)
    args = parser.parse_args()

    # Read the spares that the change took
    used = {}
    for number, line in enumerate(open(args.used), 1):
        fields = line.split()
        if len(fields) != 4:
            fail("line %d of %s is not a spare, its cell, the new cell and a distance" % (number, args.used))
        used[fields[0]] = fields[1]
    if not used:
        fail("%s names no spare" % args.used)

    # Keep the unused rows, and count the used ones by kind and by cluster
    header, rows, kinds = [], [], {}
    for line in open(args.table):
        if line.startswith("#"):
            if "Release" not in line:
                header.append(line)
            continue
        fields = line.split()
        if len(fields) != 7:
            fail("row %r of %s has not seven fields" % (line.strip(), args.table))
        kinds[fields[0]] = fields[2]
        if fields[0] not in used:
            rows.append(line)
    missing = sorted(set(used) - set(kinds))
    if missing:
        fail("used spares %s are not in %s" % (", ".join(missing), args.table))
    by_kind = collections.Counter(kinds[name] for name in used)
    by_cluster = collections.Counter(re.match(r"(spare_[a-z]+_\d+_\d+)_", name).group(1) for name in used)
    left = collections.Counter(kinds[name] for name in kinds if name not in used)

    summary = ["# %s took %d spares into use, which this table no longer lists: %s.\n" % (
        args.release, len(used), ", ".join("%d %s" % (count, kind) for kind, count in sorted(by_kind.items())))]
    summary += ["# %s used %d in %s.\n" % (args.release, count, cluster) for cluster, count in sorted(by_cluster.items())]
    summary.append("# Unused: %s.\n" % ", ".join("%d %s" % (count, kind) for kind, count in sorted(left.items())))
    with open(args.table, "w") as handle:
        handle.writelines(header + summary + rows)
    print("SPARE TABLE %d spares used (%s), %d rows left" % (
        len(used), ", ".join("%d %s" % (count, kind) for kind, count in sorted(by_kind.items())), len(rows)))


if __name__ == "__main__":
    main()
