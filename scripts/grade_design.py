#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# grade_design.py  Grade level's design file against its ECO level's
# ---------------------------------------------------------------------------

import argparse
import json
import sys

MISSING = object()


def differences(grade, eco, path):
    if isinstance(grade, dict) and isinstance(eco, dict):
        for key in sorted(set(grade) | set(eco)):
            yield from differences(grade.get(key, MISSING), eco.get(key, MISSING), path + [key])
    elif isinstance(grade, list) and isinstance(eco, list) and len(grade) == len(eco):
        for index, (grade_entry, eco_entry) in enumerate(zip(grade, eco)):
            yield from differences(grade_entry, eco_entry, path + [str(index)])
    elif grade is MISSING or eco is MISSING or grade != eco:
        yield path, grade, eco


def shown(grade, eco):
    if isinstance(grade, list) and isinstance(eco, list):
        only_grade = [entry for entry in grade if entry not in eco]
        only_eco = [entry for entry in eco if entry not in grade]
        return "%d entries against %d, grade only %s, ECO level only %s" % (
            len(grade), len(eco), json.dumps(only_grade)[:60], json.dumps(only_eco)[:60])
    text = ["nothing" if value is MISSING else json.dumps(value)[:60] for value in (grade, eco)]
    return "%s, ECO level %s" % tuple(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True, help="design file of the grade level")
    parser.add_argument("--eco", required=True, help="design file of the ECO level of the same revision")
    arguments = parser.parse_args()

    try:
        grade = json.load(open(arguments.grade))
        eco = json.load(open(arguments.eco))
    except (OSError, ValueError) as error:
        print("grade_design: FAIL: %s" % error)
        return 1

    # The grade may change clk's period and the flow's constraint files only.
    clk = [index for index, clock in enumerate(eco.get("clocks", [])) if clock.get("port") == "clk"]
    allowed = {("clocks", str(index), key) for index in clk for key in ("period_ns", "target_ns")}
    failures = 0
    for path, grade_value, eco_value in differences(grade, eco, []):
        if tuple(path) in allowed or path[:2] == ["flow", "sdc"]:
            print("PASS  %s may differ (%s)" % (".".join(path), shown(grade_value, eco_value)))
            continue
        failures += 1
        print("FAIL  %s differs (%s)" % (".".join(path), shown(grade_value, eco_value)))
    if len(clk) != 1:
        failures += 1
        print("FAIL  %s has %d clocks on port clk" % (arguments.eco, len(clk)))

    print("%s: %s against %s, %d differences beyond clk's period and the flow SDC list"
          % ("GRADE DESIGN FAIL" if failures else "GRADE DESIGN PASS", arguments.grade, arguments.eco, failures))
    return 1 if failures else 0


sys.exit(main())
