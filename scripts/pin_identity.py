#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pin_identity.py  Pins, outline and macros equal between two layouts
# ---------------------------------------------------------------------------

import argparse
import re
import sys

REPORT_LIMIT = 10


def fail(message):
    print("pin_identity: FAIL: %s" % message)
    sys.exit(1)


# ---------------------------------------------------------------------------
# DEF sections
# ---------------------------------------------------------------------------
def section(text, name, path):
    match = re.search(r"^\s*%s\s+(\d+)\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.M | re.S)
    if not match:
        fail("%s has no %s section" % (path, name))
    entries = [entry.split() for entry in re.split(r"^\s*-\s", match.group(2), flags=re.M)[1:]]
    entries = [[word for word in entry if word != ";"] for entry in entries]
    if len(entries) != int(match.group(1)):
        fail("%s: %s announces %s entries and holds %d" % (path, name, match.group(1), len(entries)))
    return entries


# Everything of a pin but the net behind it, which may be renamed
def pin_shape(words):
    shape = []
    skip = False
    for word in words[1:]:
        if skip:
            skip = False
            continue
        if word == "NET":
            skip = True
            shape.pop()
            continue
        shape.append(word)
    return " ".join(shape)


def component_place(words):
    text = " ".join(words)
    match = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
    if not match:
        return words[1], "unplaced"
    return words[1], "%s ( %s %s ) %s" % match.groups()


def read_layout(path, macro_masters):
    try:
        text = open(path).read()
    except OSError as error:
        fail("unreadable %s: %s" % (path, error))
    layout = {}

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M)
    if not units or not die:
        fail("%s has no UNITS or DIEAREA" % path)
    layout["units"] = units.group(1)
    layout["die"] = " ".join(die.group(1).split())

    # Core as the extent of the row origins, each row compared in full
    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                      r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M)
    if not rows:
        fail("%s has no rows" % path)
    left = min(int(row[1]) for row in rows)
    bottom = min(int(row[2]) for row in rows)
    right = max(int(row[1]) + (int(row[4]) - 1) * int(row[6] or 0) for row in rows)
    top = max(int(row[2]) + (int(row[5]) - 1) * int(row[7] or 0) for row in rows)
    layout["core"] = "( %d %d ) ( %d %d )" % (left, bottom, right, top)
    layout["rows"] = sorted(" ".join(row) for row in rows)

    layout["pins"] = {words[0]: pin_shape(words) for words in section(text, "PINS", path)}
    layout["macros"] = {}
    for words in section(text, "COMPONENTS", path):
        master, place = component_place(words)
        if master in macro_masters:
            layout["macros"][words[0]] = "%s %s" % (master, place)
    return layout


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
def compare(title, first, second, problems):
    names = sorted(set(first) | set(second))
    differing = [name for name in names if first.get(name) != second.get(name)]
    for name in differing[:REPORT_LIMIT]:
        print("pin_identity: %s %s\n  first:  %s\n  second: %s"
              % (title, name, first.get(name, "missing"), second.get(name, "missing")))
    if differing:
        problems.append("%d of %d %s differ" % (len(differing), len(names), title))
    return len(names)


def main():
    parser = argparse.ArgumentParser(description="Pins, outline and macros equal between two layouts")
    parser.add_argument("first", help="DEF of one revision")
    parser.add_argument("second", help="DEF of the other revision")
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters")
    arguments = parser.parse_args()

    first = read_layout(arguments.first, set(arguments.macros))
    second = read_layout(arguments.second, set(arguments.macros))
    if not first["pins"] or not first["macros"]:
        fail("%s has no pins or no macros" % arguments.first)

    problems = []
    for key in ("units", "die", "core"):
        if first[key] != second[key]:
            print("pin_identity: %s\n  first:  %s\n  second: %s" % (key, first[key], second[key]))
            problems.append("%s differs" % key)
    if first["rows"] != second["rows"]:
        problems.append("rows differ (%d and %d)" % (len(first["rows"]), len(second["rows"])))
    pins = compare("pins", first["pins"], second["pins"], problems)
    macros = compare("macros", first["macros"], second["macros"], problems)

    print("pin_identity: %s against %s" % (arguments.first, arguments.second))
    print("pin_identity: die %s, core %s, %d rows, %d pins, %d macros"
          % (first["die"], first["core"], len(first["rows"]), pins, macros))
    if problems:
        fail("; ".join(problems))
    print("pin_identity: PASS")


if __name__ == "__main__":
    main()
