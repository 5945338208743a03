#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_slack.py  Endpoint slack before and after an ECO
# ---------------------------------------------------------------------------

import argparse
import sys


def read(path):
    slacks = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            sys.exit("eco_slack: unreadable line in %s: %s" % (path, line.rstrip()))
        slacks[fields[0]] = (fields[1], fields[2])
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Endpoint slack before and after an ECO")
    parser.add_argument("--start-slow", required=True)
    parser.add_argument("--start-fast", required=True)
    parser.add_argument("--eco-slow", required=True)
    parser.add_argument("--eco-fast", required=True)
    arguments = parser.parse_args()

    start_slow, start_fast = read(arguments.start_slow), read(arguments.start_fast)
    eco_slow, eco_fast = read(arguments.eco_slow), read(arguments.eco_fast)
    if set(eco_slow) != set(eco_fast):
        sys.exit("eco_slack: the two corners list different pins")
    print("Setup slack at the slow corner and hold slack at the fast one, in ns ('-' for a new pin).\n")
    print("  %-48s %8s %8s %8s %8s" % ("pin", "setup", "setup", "hold", "hold"))
    print("  %-48s %8s %8s %8s %8s" % ("", "before", "after", "before", "after"))
    for pin in eco_slow:
        print("  %-48s %8s %8s %8s %8s" % (pin, start_slow.get(pin, ("-",))[0], eco_slow[pin][0],
                                            start_fast.get(pin, ("-", "-"))[1], eco_fast[pin][1]))


if __name__ == "__main__":
    main()
