#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_x.py  Four-state run for unknown control outputs after reset
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print("reset_x: FAIL: %s" % message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Four-state run for unknown control outputs after reset")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design.json of the level, to run its RTL")
    source.add_argument("--netlist", help="gate netlist to run")
    parser.add_argument("--models", nargs="*", default=[], help="kit cell and memory models")
    parser.add_argument("--codeword", required=True, help="input vectors, of which the first codeword is sent")
    parser.add_argument("--simulator", required=True, help="command taking -f FILES --top TOP +ARGS")
    parser.add_argument("--root", default=".", help="folder that the design's paths start from")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    started = time.time()
    if arguments.design:
        root = os.path.abspath(arguments.root)
        try:
            design = json.load(open(arguments.design))
            sources = [os.path.join(root, path) for path in design["files"]]
        except (OSError, ValueError, KeyError) as error:
            fail("unreadable %s: %s" % (arguments.design, error))
    else:
        sources = [os.path.abspath(arguments.netlist)]
    sources += [os.path.abspath(path) for path in arguments.models]
    sources.append(os.path.join(HERE, "reset_x_tb.sv"))
    for path in sources + [arguments.codeword]:
        if not os.path.isfile(path):
            fail("missing %s" % path)

    # Run
    os.makedirs(arguments.work, exist_ok=True)
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(sources) + "\n")
    command = shlex.split(arguments.simulator) + [
        "-f", file_list, "--top", "reset_x_tb", "+codeword=" + os.path.abspath(arguments.codeword)]
    with open(os.path.join(arguments.work, "simulate.cmd"), "w") as out:
        out.write(" ".join(shlex.quote(word) for word in command) + "\n")
    log_path = os.path.join(arguments.work, "simulate.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail("simulation ran past %d s" % arguments.timeout)
    except OSError as error:
        fail("simulator did not start: %s" % error)
    output = open(log_path).read()

    # Results
    for line in re.findall(r"^.*reset_x: .*$", output, re.M):
        print(line.strip())
    summary = re.search(r"reset_x: (\d+) unknown samples, (\d+) other failures", output)
    passed = (result.returncode == 0 and summary is not None and "RESET_X PASS" in output
              and "RESET_X FAIL" not in output
              and summary.group(1) == "0" and summary.group(2) == "0")
    subject = arguments.netlist or "RTL of %s" % arguments.design
    if not passed:
        tail = "\n".join([line for line in output.strip().splitlines() if "reset_x: " not in line][-5:])
        fail("%s, simulation exit %d\n%s" % (subject, result.returncode, tail))
    print("reset_x: PASS, %s, %.0f s" % (subject, time.time() - started))


if __name__ == "__main__":
    main()
