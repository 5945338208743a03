#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_kinds.py  Cells added by each layout stage, by kind
# ---------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

# Kind of a new instance, by the first pattern that its name or master matches
KINDS = [
    ("spare cell",      r"^spare_\d{3}_"),
    ("port buffer",     r"^(input|output)\d+$"),
    ("tie cell",        r"master:sg13g2_tie(hi|lo)$"),
    ("clock buffer",    r"^(clkbuf|clkload|cts)"),
    ("hold buffer",     r"^hold\d+$"),
    ("antenna diode",   r"master:sg13g2_antennanp$"),
    ("decap",           r"master:sg13g2_decap_\d+$"),
    ("filler",          r"master:sg13g2_fill_\d+$"),
    ("fanout buffer",   r"^fanout\d+$"),
    ("slew/cap buffer", r"^(load_slew|max_cap|max_length|wire|split)\d+$"),
    ("rebuffer",        r"^rebuffer\d+$"),
    ("remap/clone",     r"^(remap|clone|gate_clone|split_)"),
]

PHYSICAL = ("decap", "filler")
SPARE_MODULE = re.compile(r"^(spare_\d{3})_")


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return cells
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    cells[match.group(1)] = match.group(2)
    sys.exit("cell_kinds: no COMPONENTS section in %s" % path)


# Spare cells that a metal ECO has connected to the design: a pin on a net
# other than the module's own tie nets, the flop's clock aside. They count
# as design cells from then on.
def used_spares(path):
    used = set()
    inside = False
    entry = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                return used
            if not inside:
                continue
            entry += line
            if ";" not in line:
                continue
            words = entry.split()
            entry = ""
            if len(words) < 2 or words[0] != "-":
                continue
            net = words[1]
            connections = " ".join(words).split("+")[0]
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
                found = SPARE_MODULE.match(inst)
                if not found or net.startswith(found.group(1) + "_tie_"):
                    continue
                if inst.endswith("_flop") and pin == "CLK":
                    continue
                used.add(inst)
    sys.exit("cell_kinds: no NETS section in %s" % path)


def master_areas(paths):
    areas = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["SIZE"]:
                    areas[master] = float(words[1]) * float(words[3])
                elif words[:1] == ["END"] and words[1:2] == [master]:
                    master = None
    return areas


def kind_of(name, master):
    leaf = name.rsplit(".", 1)[-1].rsplit("/", 1)[-1]
    for kind, pattern in KINDS:
        if pattern.startswith("master:"):
            if re.search(pattern[7:], master):
                return kind
        elif re.search(pattern, leaf):
            return kind
    return "other (%s)" % re.sub(r"\d+$", "", leaf)[:24]


def main():
    parser = argparse.ArgumentParser(description="Cells added by each layout stage, by kind")
    parser.add_argument("defs", nargs="+", help="stage DEF files in flow order")
    parser.add_argument("--lef", nargs="+", default=[], help="cell LEF files, for the area rows")
    arguments = parser.parse_args()
    for path in arguments.defs + arguments.lef:
        if not os.path.isfile(path):
            sys.exit("cell_kinds: missing %s" % path)

    # Spare cells that an ECO connected are renamed here to count as design
    # cells
    stages = []
    used_by_stage = []
    for path in arguments.defs:
        cells = components(path)
        used = used_spares(path)
        used_by_stage.append(used)
        stages.append((os.path.basename(path).split(".")[0], cells))
    SPARE = re.compile(r"^spare_\d{3}_")

    def is_spare(name, index):
        return SPARE.match(name) and name not in used_by_stage[index]
    names = [name for name, _ in stages]
    added = collections.OrderedDict()
    rows = []
    for index in range(1, len(stages)):
        before, after = stages[index - 1][1], stages[index][1]
        counts = collections.Counter(kind_of(name, master) for name, master in after.items()
                                     if name not in before)
        for kind, count in counts.items():
            added.setdefault(kind, [0] * (len(stages) - 1))[index - 1] = count
        removed = sum(1 for name in before if name not in after)
        resized = sum(1 for name, master in after.items() if name in before and before[name] != master)
        logic = sum(1 for name, master in after.items() if not is_spare(name, index) and not any(
            re.search(pattern[7:], master) for kind, pattern in KINDS if kind in PHYSICAL))
        spares = sum(1 for name in after if is_spare(name, index))
        rows.append((removed, resized, logic, spares, len(used_by_stage[index])))

    # Cell area by stage, macros left out
    areas = master_areas(arguments.lef)
    physical = re.compile("|".join(pattern[7:] for kind, pattern in KINDS if kind in PHYSICAL))
    if areas:
        unknown = sorted({master for _, cells in stages for master in cells.values()} - set(areas))
        macros = [master for master in unknown if master.startswith("RM_")]
        if len(macros) != len(unknown):
            sys.exit("cell_kinds: no LEF size for %s" % ", ".join(sorted(set(unknown) - set(macros))))
        for index in range(1, len(stages)):
            cells = stages[index][1].items()
            logic = sum(areas[master] for name, master in cells
                        if master in areas and not physical.search(master) and not is_spare(name, index))
            decap = sum(areas[master] for _, master in cells if re.search(r"sg13g2_decap_", master))
            spare = sum(areas[master] for name, master in cells if is_spare(name, index))
            rows[index - 1] += (logic, decap, spare)

    # Table of kinds against stages
    width = max([len(kind) for kind in added] + [16])
    header = "%-*s" % (width, "added by kind") + "".join("%13s" % name for name in names[1:])
    print(header)
    print("-" * len(header))
    for kind in sorted(added, key=lambda item: -sum(added[item])):
        print("%-*s" % (width, kind) + "".join("%13d" % count for count in added[kind]))
    print("-" * len(header))
    for label, column in (("removed", 0), ("master changed", 1), ("cells, no fill", 2), ("spare cells", 3),
                          ("spare cells used", 4)):
        print("%-*s" % (width, label) + "".join("%13d" % row[column] for row in rows))
    if areas:
        for label, column in (("cell area, um2", 5), ("decap area, um2", 6), ("spare area, um2", 7)):
            print("%-*s" % (width, label) + "".join("%13.0f" % row[column] for row in rows))
    first = sum(1 for master in stages[0][1].values())
    print("%-*s%13d  (%s)" % (width, "cells at start", first, names[0]))
    print("Cells and cell area leave out fill, decap and spare cells, which have rows of their own. Spare")
    print("cells that a change connected to the design count as design cells, not as spare cells.")
    for index, used in enumerate(used_by_stage):
        modules = {}
        for name in sorted(used):
            module, cell = SPARE_MODULE.match(name).group(1), name[len(SPARE_MODULE.match(name).group(0)):]
            modules.setdefault(module, []).append(cell)
        for module, cells in sorted(modules.items()):
            print("%s: %s uses %d spare cells (%s)" % (names[index], module, len(cells), ", ".join(cells)))


if __name__ == "__main__":
    main()
