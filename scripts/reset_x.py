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

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print("reset_x: FAIL: %s" % message)
    sys.exit(1)


def escaped(name):
    return "\\%s " % name if re.search(r"\W", name) else name


# Register lists of the bench. Registers with a reset must be known while
# it is asserted, and every register once each domain has been reset and
# has carried traffic. Spare flops are left out by name, since no reset
# reaches them, but only while they are wired as spares.
def write_registers(path, arguments):
    registers, spares = [], []
    if arguments.netlist:
        try:
            connections = netlist.load(arguments.liberty, arguments.netlist)
        except netlist.ReadError as error:
            fail("unreadable input: %s" % error)
        cells, design = connections.cells, connections.design
        for name in sorted(design.instances):
            cell = cells[design.instances[name].master]
            if not cell.flop:
                continue
            output = next((pin for pin in cell.outputs() if cell.functions.get(pin, "").strip() in ("IQ", "IQN")), None)
            if output is None:
                fail("no register output on %s" % cell.name)
            instance = design.instances[name]
            if netlist.SPARE_FLOP.fullmatch(name) and not netlist.spare_flop_faults(connections, name):
                spares.append(name)
            else:
                reset = [pin for pin in cell.inputs() if netlist.pin_constant(connections, instance, pin) is None
                         and pin not in cell.clock_pins and pin in ("RESET_B", "SET_B")]
                registers.append((name, output, bool(reset)))
        if not registers:
            fail("no register in %s" % arguments.netlist)
    with open(path, "w") as out:
        out.write("module reset_x_registers;\n")
        out.write("  localparam int SPARES = %d;\n" % len(spares))
        out.write("  localparam int LISTED = %d;\n" % len(registers))
        out.write("  localparam int RESET  = %d;\n" % sum(1 for entry in registers if entry[2]))
        out.write("  int unknown = 0;\n\n")
        out.write("  task automatic report(string name, logic value, string phase);\n")
        out.write("    if (value !== 1'b0 && value !== 1'b1) begin\n")
        out.write("      unknown++;\n")
        out.write("      if (unknown <= 20)\n")
        out.write("        $display(\"reset_x: register %s is %b at %0t ps, %s\", name, value, $time, phase);\n")
        out.write("    end\n")
        out.write("  endtask\n\n")
        for task, wanted in (("check_reset", True), ("check_all", False)):
            out.write("  task automatic %s(string phase);\n" % task)
            for name, output, reset in registers:
                if reset or not wanted:
                    out.write("    report(\"%s\", reset_x_tb.dut.%s.%s, phase);\n"
                              % (name, escaped(name), output))
            out.write("  endtask\n\n")
        out.write("endmodule\n")
    return len(registers), len(spares)


def main():
    parser = argparse.ArgumentParser(description="Four-state run for unknown control outputs after reset")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design.json of the level, to run its RTL")
    source.add_argument("--netlist", help="gate netlist to run")
    parser.add_argument("--models", nargs="*", default=[], help="kit cell and memory models")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty of the netlist's cells")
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
    if arguments.netlist and not arguments.liberty:
        fail("a netlist run needs --liberty")
    for path in sources + arguments.liberty + [arguments.codeword]:
        if not os.path.isfile(path):
            fail("missing %s" % path)

    # Registers
    os.makedirs(arguments.work, exist_ok=True)
    registers_path = os.path.join(arguments.work, "registers.sv")
    listed, spares = write_registers(registers_path, arguments)
    sources.append(os.path.abspath(registers_path))

    # Run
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
    checked = re.search(r"reset_x: (\d+) registers checked, \d+ of them with a reset, (\d+) spare flops left out",
                        output)
    if arguments.netlist:
        print("reset_x: %d registers listed, %d spare flops left out by name" % (listed, spares))
        passed = passed and checked is not None and checked.group(1) == str(listed)
    if not passed:
        tail = "\n".join([line for line in output.strip().splitlines() if "reset_x: " not in line][-5:])
        fail("%s, simulation exit %d\n%s" % (subject, result.returncode, tail))
    print("reset_x: PASS, %s, %.0f s" % (subject, time.time() - started))


if __name__ == "__main__":
    main()
