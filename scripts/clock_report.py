#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_report.py  Clock insertion delay and skew table
# ---------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print("clock_report: FAIL: %s" % message)
    sys.exit(1)


def number(text, scale=1.0):
    return "-" if text == "-" else "%.0f" % (float(text) * scale)


# ---------------------------------------------------------------------------
# Table file
# ---------------------------------------------------------------------------
GROUPS = (
    ("data_capture", "data ring capture registers"),
    ("memory_capture", "other memory capture registers"),
    ("memory_pins", "memory clock pins"),
    ("input_ports", "input port registers (in_*)"),
    ("output_ports", "output port registers (out_*)"),
    ("spare_flops", "spare flops (spare_*_flop)"),
    ("other", "all other registers"),
)
OPTIONAL = {"spare_flops"}

# Field count, counts and times of each row kind
ROW_KINDS = {
    "clock": (14, (2, 7, 10), (3, 4, 5, 6, 8, 9, 11, 12)),
    "group": (8, (3,), (4, 5, 6, 7)),
    "shared": (3, (2,), ()),
    "macro": (12, (6, 7), (3, 4, 8, 9, 10, 11)),
    "end": (1, (), ()),
}


def read_table(path):
    sections = {kind: [] for kind in ROW_KINDS}
    for index, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        kind, row = fields[0], fields[1:]
        shape = ROW_KINDS.get(kind)
        if shape is None or len(row) != shape[0] or not parsed(row, shape):
            fail("unparsed line %d of %s: %s" % (index, path, line.rstrip()))
        sections[kind].append(row)
    return sections


def parsed(row, shape):
    try:
        for field in shape[1]:
            int(row[field])
        for field in shape[2]:
            if row[field] != "-":
                float(row[field])
    except ValueError:
        return False
    return True


# Spare flops placed in the layout
def spare_flops(path):
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        fail("no COMPONENTS in %s" % path)
    return len(re.findall(r"^\s*- spare_\d{3}_flop sg13g2_sdfrbpq_", components.group(1), re.M))


def check_sections(sections, corners, spares):
    ended = [row[0] for row in sections["end"]]
    if sorted(ended) != sorted(corners):
        fail("corners ended %s, expected %s" % (" ".join(ended), " ".join(corners)))
    for corner in corners:
        groups = {row[2]: row for row in sections["group"] if row[1] == corner}
        for group, title in GROUPS:
            if group not in groups:
                fail("no %s row at %s" % (title, corner))
            if groups[group][3] == "0" and group not in OPTIONAL:
                fail("no %s at %s" % (title, corner))
        if int(groups["spare_flops"][3]) != spares:
            fail("%s of %d spare flops are clk sinks at %s" % (groups["spare_flops"][3], spares, corner))
        if not any(row[1] == corner for row in sections["shared"]):
            fail("no shared register count at %s" % corner)
        macros = [row for row in sections["macro"] if row[0] == corner]
        if not macros:
            fail("no memory macro at %s" % corner)
        for row in macros:
            if row[5] == "-" or row[6] == "0":
                fail("%s has no capture registers at %s" % (row[1], corner))
            if row[7] != "0":
                fail("%s has %s capture registers without a clock at %s" % (row[1], row[7], corner))
            if row[11] == "-":
                fail("%s has no arrival at %s at %s" % (row[1], row[5], corner))
    names = {corner: sorted(row[1] + " " + row[5] for row in sections["macro"] if row[0] == corner)
             for corner in corners}
    if any(names[corner] != names[corners[0]] for corner in corners):
        fail("macros differ between corners")


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
def print_groups(sections, corners):
    clock = sections["group"][0][0]
    print()
    print("Insertion delay of the %s sinks by group, in ps. A register in two groups "
          "counts in the first." % clock)
    print("%-31s %-6s %6s %9s %9s %9s %8s"
          % ("group", "corner", "sinks", "earliest", "mean", "latest", "skew"))
    for group, title in GROUPS:
        for corner in corners:
            row = next(row for row in sections["group"] if row[1] == corner and row[2] == group)
            print("%-31s %-6s %6s %9s %9s %9s %8s"
                  % (title, corner, row[3], number(row[4], 1000), number(row[5], 1000),
                     number(row[6], 1000), number(row[7], 1000)))
    shared = {row[1]: row[2] for row in sections["shared"]}
    print("Registers in two groups: %s" % ", ".join("%s %s" % (shared[corner], corner)
                                                    for corner in corners))
    print("Spare flops are counted in the registers of %s and apart from every other group." % clock)


def print_macros(sections, corners):
    print()
    print("Memory clock pins and capture registers, in ps. The offset is the capture mean "
          "less the read clock pin.")
    print("%-22s %-6s %7s %7s %-5s %9s %9s %9s %9s %7s"
          % ("macro", "corner", "A_CLK", "B_CLK", "read", "captures", "earliest", "mean",
             "latest", "offset"))
    for row in sorted(sections["macro"], key=lambda row: (row[1], row[5], corners.index(row[0]))):
        print("%-22s %-6s %7s %7s %-5s %9s %9s %9s %9s %7s"
              % (row[1], row[0], number(row[3], 1000), number(row[4], 1000), row[5], row[6],
                 number(row[8], 1000), number(row[9], 1000), number(row[10], 1000),
                 number(row[11], 1000)))


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew table")
    parser.add_argument("--def", dest="layout", required=True, help="placed, clock tree or routed DEF")
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar="NAME LIBERTY",
                        help="a corner's name and its Liberty files")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--rc-script", required=True, help="wire values for estimates")
    parser.add_argument("--rc-rules", required=True, help="extraction rules for routed wires")
    parser.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    started = time.time()
    spefs = dict(entry.split("=", 1) for entry in arguments.spef)
    inputs = [arguments.layout, arguments.rc_script, arguments.rc_rules] + arguments.sdc + arguments.lef
    inputs += [path for corner in arguments.corner for path in corner[1:]] + list(spefs.values())
    for path in inputs:
        if not os.path.isfile(path):
            fail("missing %s" % path)
    unknown = set(spefs) - {corner[0] for corner in arguments.corner}
    if unknown:
        fail("SPEF for unknown corner %s" % ", ".join(sorted(unknown)))

    # One session for each corner
    os.makedirs(arguments.work, exist_ok=True)
    table = os.path.join(arguments.work, "clock_report.tsv")
    if os.path.exists(table):
        os.remove(table)
    for corner in arguments.corner:
        name = corner[0]
        environment = dict(os.environ,
                           CORNER=name, TABLE=table, DEF=arguments.layout,
                           LEF_FILES=" ".join(arguments.lef), LIBERTY_FILES=" ".join(corner[1:]),
                           SDC_FILES=" ".join(arguments.sdc), SPEF=spefs.get(name, ""),
                           RC_SCRIPT=arguments.rc_script, RC_RULES=arguments.rc_rules)
        command = shlex.split(arguments.tool) + [os.path.join(HERE, "clock_report.tcl")]
        log_path = os.path.join(arguments.work, "clock_report_%s.log" % name)
        before = len(open(table).readlines()) if os.path.exists(table) else 0
        try:
            with open(log_path, "w") as log:
                result = subprocess.run(command, env=environment, stdout=log,
                                        stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            fail("corner %s ran past %d s" % (name, arguments.timeout))
        except OSError as error:
            fail("timer did not start: %s" % error)
        after = len(open(table).readlines()) if os.path.exists(table) else 0
        if result.returncode != 0 or after == before:
            tail = "\n".join(open(log_path).read().strip().splitlines()[-5:])
            fail("corner %s, exit %d, %d rows\n%s" % (name, result.returncode, after - before, tail))

    corners = [corner[0] for corner in arguments.corner]
    sections = read_table(table)
    rows = sections["clock"]
    empty = [row[0] + " " + row[1] for row in rows if row[2] == "0"]
    if empty:
        fail("no register takes %s" % ", ".join(empty))
    spares = spare_flops(arguments.layout)
    check_sections(sections, corners, spares)

    # Table, in picoseconds
    print("Clock arrivals of %s, %s, in ps" % (arguments.layout, rows[0][13]))
    print("%-7s %-6s %9s %9s %9s %9s %8s %8s %9s %9s %9s %9s %9s"
          % ("clock", "corner", "registers", "earliest", "mean", "latest", "skew",
             "memories", "earliest", "latest", "port regs", "earliest", "latest"))
    print("%-7s %-6s %9s %39s %8s %28s %29s"
          % ("", "", "", "insertion at registers", "", "at memory clock pins",
             "port registers from the mean"))
    for row in sorted(rows, key=lambda row: (row[0], row[1])):
        print("%-7s %-6s %9s %9s %9s %9s %8s %8s %9s %9s %9s %9s %9s"
              % (row[0], row[1], row[2], number(row[3], 1000), number(row[4], 1000),
                 number(row[5], 1000), number(row[6], 1000), row[7], number(row[8], 1000),
                 number(row[9], 1000), row[10], number(row[11], 1000), number(row[12], 1000)))
    print_groups(sections, corners)
    print_macros(sections, corners)
    print("clock_report: %d corners, %.0f s" % (len(arguments.corner), time.time() - started))


if __name__ == "__main__":
    main()
