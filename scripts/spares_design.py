#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spares_design.py  Spares level's design file against its grade level's
# ---------------------------------------------------------------------------

import argparse
import sys
import tomllib


def design_of(path):
    try:
        with open(path, "rb") as source:
            return tomllib.load(source).get("design")
    except (OSError, tomllib.TOMLDecodeError) as error:
        print("spares_design: FAIL: %s" % error)
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True, help="sign-off configuration of the spares level")
    parser.add_argument("--grade", required=True, help="sign-off configuration of the grade level")
    parser.add_argument("--make-design", required=True, help="design file that make gives the spares level")
    arguments = parser.parse_args()

    spares = design_of(arguments.spares)
    grade = design_of(arguments.grade)
    checks = [
        (grade is not None, "%s names a design file (%s)" % (arguments.grade, grade)),
        (spares == grade, "%s names the grade's design file (%s, grade %s)" % (arguments.spares, spares, grade)),
        (arguments.make_design == grade, "make builds the spares level from the grade's design file (%s)"
         % arguments.make_design),
    ]
    failures = 0
    for passed, text in checks:
        print(("PASS  " if passed else "FAIL  ") + text)
        failures += not passed
    print("%s: %d failed" % ("SPARES DESIGN FAIL" if failures else "SPARES DESIGN PASS", failures))
    return 1 if failures else 0


sys.exit(main())
