#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_report.py  Clock insertion delay and skew table
# ---------------------------------------------------------------------------

import argparse
import os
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

    rows = [line.rstrip("\n").split("\t") for line in open(table)]
    empty = [row[0] + " " + row[1] for row in rows if row[2] == "0"]
    if empty:
        fail("no register takes %s" % ", ".join(empty))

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
    print("clock_report: %d corners, %.0f s" % (len(arguments.corner), time.time() - started))


if __name__ == "__main__":
    main()
