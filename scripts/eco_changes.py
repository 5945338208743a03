#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_changes.py  Cells an ECO added, removed or moved
# ---------------------------------------------------------------------------

import argparse
import re
import sys


def components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("eco_changes: %s has no COMPONENTS section" % path)
    cells = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+) (\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        cells[match.group(1).replace("\\", "")] = (match.group(2), place.groups() if place else None)
    return cells


# Kind of an added cell, by its name and master
def kind(name, master):
    if master.startswith("sg13g2_fill"):
        return "fill"
    if master.startswith("sg13g2_sdfrbpq"):
        return "register"
    if name.startswith("eco_tap_"):
        return "clock, reset or scan enable buffer"
    if name.startswith("eco_"):
        return "copied gate"
    return "repair buffer or gate"


def main():
    parser = argparse.ArgumentParser(description="Cells an ECO added, removed or moved")
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--added", help="file for the names of the added cells, fill left out")
    parser.add_argument("--edit", help="file for the names of the cells that the edit itself added")
    arguments = parser.parse_args()

    start = components(arguments.start)
    final = components(arguments.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    moved = sorted(name for name in set(start) & set(final)
                   if start[name][1] != final[name][1] and not start[name][0].startswith("sg13g2_fill"))
    resized = sorted(name for name in set(start) & set(final)
                     if start[name][0] != final[name][0] and not start[name][0].startswith("sg13g2_fill"))

    counts = {}
    for name in added:
        counts[kind(name, final[name][0])] = counts.get(kind(name, final[name][0]), 0) + 1
    print("The ECO changed these cells of the start layout.\n")
    print("  %-36s %6s" % ("cells", "count"))
    for label in sorted(counts):
        print("  added, %-29s %6d" % (label, counts[label]))
    print("  %-36s %6d" % ("removed, fill", sum(1 for name in removed if start[name][0].startswith("sg13g2_fill"))))
    print("  %-36s %6d" % ("removed, logic", sum(1 for name in removed if not start[name][0].startswith("sg13g2_fill"))))
    print("  %-36s %6d" % ("moved, fill left out", len(moved)))
    print("  %-36s %6d" % ("resized, fill left out", len(resized)))
    if arguments.edit:
        with open(arguments.edit, "w") as out:
            for name in added:
                if kind(name, final[name][0]) in ("register", "copied gate", "clock, reset or scan enable buffer"):
                    out.write("%s\n" % name)
    if arguments.added:
        with open(arguments.added, "w") as out:
            for name in added:
                if not final[name][0].startswith("sg13g2_fill"):
                    out.write("%s\n" % name)


if __name__ == "__main__":
    main()
