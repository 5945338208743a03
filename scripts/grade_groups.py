#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# grade_groups.py  Failing ends by group and unit
# ---------------------------------------------------------------------------

import argparse
import collections
import sys

GROUPS = ("SRAM read", "array step", "sequencer", "Chien", "ports", "other")


def unit(pin):
    return pin.split("/")[0].split(".")[0] if "." in pin.split("/")[0] else "port"


def group(start, end):
    if "u_macro/" in start:
        return "SRAM read"
    if "/" not in start or "/" not in end:
        return "ports"
    if ".u_array." in start or ".u_array." in end:
        return "array step"
    if end.startswith("u_sequencer.") or start.startswith("u_sequencer."):
        return "sequencer"
    if end.startswith("u_chien.") or start.startswith("u_chien."):
        return "Chien"
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Failing ends by group and unit")
    parser.add_argument("ends", help="clock, start, end and slack, tab separated")
    arguments = parser.parse_args()

    rows = []
    for line in open(arguments.ends):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            sys.exit("grade_groups: unreadable line: %s" % line.rstrip())
        rows.append((fields[0], fields[1], fields[2], float(fields[3])))

    by_group = collections.defaultdict(list)
    by_unit = collections.defaultdict(list)
    for clock, start, end, slack in rows:
        by_group[group(start, end)].append(slack)
        by_unit[unit(end)].append(slack)

    print("%-12s %6s %9s %10s" % ("group", "ends", "WNS (ns)", "TNS (ns)"))
    for name in GROUPS:
        slacks = by_group.get(name, [])
        worst = "%9.3f" % min(slacks) if slacks else "%9s" % "-"
        print("%-12s %6d %s %10.3f" % (name, len(slacks), worst, sum(slacks)))
    print("%-12s %6d %9.3f %10.3f" % ("all", len(rows), min((r[3] for r in rows), default=0.0),
                                      sum(r[3] for r in rows)))
    print()
    print("%-16s %6s %9s" % ("unit of end", "ends", "WNS (ns)"))
    for name in sorted(by_unit, key=lambda key: min(by_unit[key])):
        print("%-16s %6d %9.3f" % (name, len(by_unit[name]), min(by_unit[name])))


if __name__ == "__main__":
    main()
