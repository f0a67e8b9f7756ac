#!/usr/bin/env python3
# ===========================================================================
# hold_loss.py  Hold that a reroute took, endpoint by endpoint
# ===========================================================================
# Compares two lists written by hold_endpoints.tcl, one before a reroute
# (the draft's extraction) and one after (the final extraction), for the
# endpoints that both list. Endpoints behind an input port (a startpoint
# with no instance in its name) and behind a register are counted apart.
#
#   python3 flow/scripts/hold_loss.py hold_start.txt hold_final.txt
# ===========================================================================
import re
import statistics
import sys

LINE = re.compile(r"^(\S+) (-?\d+\.\d+) (\S+)$")


def read(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = LINE.match(line.rstrip("\n"))
            if not match:
                sys.exit(f"{path}:{number}: not an endpoint line: {line.rstrip()}")
            table[match.group(1)] = (float(match.group(2)), match.group(3))
    if not table:
        sys.exit(f"{path}: no endpoint")
    return table


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: hold_loss.py BEFORE AFTER")
    before, after = read(sys.argv[1]), read(sys.argv[2])
    rows = []
    for pin, (slack, start) in after.items():
        if pin in before:
            rows.append((slack - before[pin][0], pin, before[pin][0], slack, start))
    if not rows:
        sys.exit("no endpoint in both lists")
    rows.sort()
    port = [row for row in rows if "/" not in row[4] and "." not in row[4]]
    register = [row for row in rows if "/" in row[4] or "." in row[4]]
    for name, group in (("input port", port), ("register", register)):
        if not group:
            print(f"{name}: no endpoint")
            continue
        change = sorted(row[0] for row in group)
        print(f"{name}: {len(change)} endpoints, change of hold slack in ps: worst {change[0]:.2f}, "
              f"1% {change[len(change) // 100]:.2f}, 5% {change[len(change) // 20]:.2f}, "
              f"median {statistics.median(change):.2f}")
    for change, pin, first, last, start in rows[:10]:
        print(f"{change:7.2f}  {pin}  {first:.2f} to {last:.2f}  from {start}")


if __name__ == "__main__":
    main()
