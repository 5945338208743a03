#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py  Scan shift simulation through every chain
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import os
import random
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

HERE           = os.path.dirname(os.path.abspath(__file__))
CHAINS         = 8
WALKING_ZEROS  = 16
PATTERN_LENGTH = 160


def fail(message):
    print("scan_shift: FAIL: %s" % message)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Chain structure
# ---------------------------------------------------------------------------

# Flop scan inputs and scan output ports reached from a net through buffers
# and inverters, each with the inversion on its way
def scan_loads(connections, net, flops):
    reached = []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in connections.port_loads.get(current, []):
            if port.startswith("scan_out["):
                reached.append(("port", port, inverted))
        for instance, pin in connections.loads.get(current, []):
            cell = connections.cells[instance.master]
            if instance.name in flops and pin == cell.scan_in_pin:
                reached.append(("flop", instance.name, inverted))
                continue
            follower = cell.follower()
            if follower and pin == follower[0]:
                output = connections.pin_net(instance, follower[1])
                if output:
                    pending.append((output, inverted ^ follower[2]))
    return reached


def trace_chains(connections, flops):
    chains = []
    problems = []
    for chain in range(CHAINS):
        source = connections.design.net("scan_in[%d]" % chain)
        members = []
        inverted = False
        current = source
        while True:
            reached = scan_loads(connections, current, flops)
            flop_steps = [step for step in reached if step[0] == "flop"]
            port_steps = [step for step in reached if step[0] == "port"]
            if len(flop_steps) + len(port_steps) != 1:
                where = members[-1] if members else "scan_in[%d]" % chain
                problems.append("chain %d: %s reaches %d scan inputs and %s"
                                % (chain, where, len(flop_steps),
                                   ", ".join(step[1] for step in port_steps) or "no scan output"))
                break
            kind, name, step_inverted = (flop_steps + port_steps)[0]
            inverted ^= step_inverted
            if kind == "port":
                if name != "scan_out[%d]" % chain:
                    problems.append("chain %d ends at %s" % (chain, name))
                break
            if name in members:
                problems.append("chain %d loops at %s" % (chain, name))
                break
            members.append(name)
            current = connections.pin_net(connections.design.instances[name], "Q")
            if current is None:
                problems.append("chain %d: %s has no Q net" % (chain, name))
                break
        chains.append({"members": members, "inverted": inverted})
    return chains, problems


# The clock port behind a clock pin, through buffers, inverters and clock gates
def clock_source(connections, instance, pin):
    net = connections.pin_net(instance, pin)
    inverted = False
    for _ in range(256):
        if net is None:
            return "unconnected"
        if net in connections.port_drivers:
            return ("~" if inverted else "") + connections.port_drivers[net]
        drivers = connections.drivers.get(net, [])
        if len(drivers) != 1:
            return "%d drivers on %s" % (len(drivers), net)
        driver, output = drivers[0]
        cell = connections.cells[driver.master]
        follower = cell.follower()
        if cell.clock_gate and output == cell.gate_output_pin:
            net = connections.pin_net(driver, cell.gate_clock_pin)
        elif follower and output == follower[1]:
            net = connections.pin_net(driver, follower[0])
            inverted ^= follower[2]
        else:
            return "%s/%s" % (driver.name, output)
    return "no port within 256 cells"


def flop_label(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# A first stage by name, or a flop whose data comes through buffers from a
# flop of another clock
def first_stages(connections, flops, domains, pattern):
    stages = {name for name in flops if fnmatch.fnmatchcase(flop_label(name), pattern)}
    for name in flops:
        net = connections.pin_net(connections.design.instances[name], "D")
        for _ in range(64):
            drivers = connections.drivers.get(net, []) if net else []
            if len(drivers) != 1:
                break
            driver, output = drivers[0]
            if driver.name in flops:
                if domains[driver.name] != domains[name]:
                    stages.add(name)
                break
            follower = connections.cells[driver.master].follower()
            if not follower or output != follower[1]:
                break
            net = connections.pin_net(driver, follower[0])
    return stages


# ---------------------------------------------------------------------------
# Patterns
# ---------------------------------------------------------------------------

# A walking one in zeros, then random bits, for each chain
def chain_stimulus(chain, cycles, seed):
    generator = random.Random(seed * 131 + chain)
    bits = [0] * WALKING_ZEROS + [1] + [0] * WALKING_ZEROS
    while len(bits) < cycles:
        bits.append(generator.getrandbits(1))
    return bits[:cycles]


def write_patterns(chains, folder, seed):
    longest = max(len(chain["members"]) for chain in chains)
    cycles = longest + PATTERN_LENGTH
    stimulus = [chain_stimulus(chain, cycles, seed) for chain in range(CHAINS)]
    with open(os.path.join(folder, "stimulus.hex"), "w") as out:
        for sample in range(cycles):
            out.write("%02x\n" % sum(stimulus[chain][sample] << chain for chain in range(CHAINS)))
    with open(os.path.join(folder, "expected.hex"), "w") as out:
        for sample in range(cycles):
            care = 0
            value = 0
            for chain in range(CHAINS):
                length = len(chains[chain]["members"])
                if sample >= length:
                    care |= 1 << chain
                    value |= (stimulus[chain][sample - length] ^ chains[chain]["inverted"]) << chain
            out.write("%02x%02x\n" % (care, value))
    return cycles


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
def build_models(arguments, design, folder):
    models = os.path.join(folder, "cells.v")
    command = [arguments.yosys, "-q", "-p",
               "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (arguments.liberty, models)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(models):
        fail("cell models were not built: %s" % result.stderr.strip()[-400:])

    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", open(models).read(), re.M))
    clock_gates = os.path.join(HERE, "clock_gate_cells.v")
    defined |= set(re.findall(r"^module\s+(\S+)", open(clock_gates).read(), re.M))
    for path in arguments.macro_models:
        defined |= set(re.findall(r"^\s*module\s+(\S+?)\s*[(#;]", open(path).read(), re.M))
    missing = sorted({instance.master for instance in design.instances.values()} - defined)
    if missing:
        fail("no model for %s" % ", ".join(missing))
    return [models, clock_gates] + arguments.macro_models


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="standard cell Liberty, for structure and models")
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--simulator", required=True, help="command taking -f FILES --top TOP +ARGS")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--work", required=True)
    parser.add_argument("--period-ns", type=float, default=40.0)
    parser.add_argument("--first-stage", default="*sync*.first_stage*",
                        help="glob of a synchronizer's first stage")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    started = time.time()
    for path in [arguments.netlist, arguments.liberty] + arguments.macro_liberty + arguments.macro_models:
        if not os.path.isfile(path):
            fail("missing %s" % path)
    os.makedirs(arguments.work, exist_ok=True)

    # Netlist and cells
    try:
        connections = netlist.load([arguments.liberty] + arguments.macro_liberty, arguments.netlist)
    except netlist.ReadError as error:
        fail("unreadable input: %s" % error)
    cells, design = connections.cells, connections.design

    flops = {name for name, instance in design.instances.items() if cells[instance.master].flop}
    plain = sorted(name for name in flops if not cells[design.instances[name].master].scan_in_pin)
    if plain:
        fail("%d flops without a scan input, first %s" % (len(plain), plain[0]))

    # Chains, clocks and synchronizers
    chains, problems = trace_chains(connections, flops)
    domains = {}
    for name in flops:
        instance = design.instances[name]
        cell = cells[instance.master]
        clock_pin = cell.flop.lstrip("!").strip("()")
        domains[name] = clock_source(connections, instance, clock_pin)
        if cell.flop.startswith("!"):
            domains[name] = "~" + domains[name]
    stages = first_stages(connections, flops, domains, arguments.first_stage)

    chained = {}
    for chain, record in enumerate(chains):
        for name in record["members"]:
            if name in chained:
                problems.append("%s is on chains %d and %d" % (name, chained[name], chain))
            chained[name] = chain
    # Spare flops stay off the chains, and are known by name and ties.
    spares = sorted(name for name in flops if netlist.SPARE_FLOP.fullmatch(name))
    for name in spares:
        if name in chained:
            problems.append("spare flop %s is on chain %d" % (name, chained[name]))
            continue
        faults = netlist.spare_flop_faults(connections, name)
        if domains[name] != "clk":
            faults.append("CLK comes from %s, not clk" % domains[name])
        for fault in faults:
            problems.append("spare flop %s: %s" % (name, fault))
    unchained = sorted(flops - set(chained) - set(spares))
    if unchained:
        problems.append("%d of %d flops are on no chain, first %s"
                        % (len(unchained), len(flops), unchained[0]))

    print("scan_shift: %s, %d flops, %d of them spare flops off the chains"
          % (arguments.netlist, len(flops), len(spares)))
    print("%-6s %7s %-10s %-9s %s" % ("chain", "flops", "clock", "inverted", "last flop"))
    for chain, record in enumerate(chains):
        members = record["members"]
        clocks = sorted({domains[name] for name in members})
        last = flop_label(members[-1]) if members else "-"
        print("%-6d %7d %-10s %-9s %s" % (chain, len(members), ",".join(clocks) or "-",
                                           "yes" if record["inverted"] else "no", last))
        if len(clocks) > 1:
            problems.append("chain %d mixes clocks %s" % (chain, ", ".join(clocks)))
        bad_clocks = [clock for clock in clocks if clock.lstrip("~") not in design.ports]
        if bad_clocks:
            problems.append("chain %d has flops clocked from %s" % (chain, ", ".join(bad_clocks)))
        if members and members[-1] in stages:
            problems.append("chain %d ends on synchronizer first stage %s" % (chain, last))
    if problems:
        for problem in problems:
            print("scan_shift: %s" % problem)
        fail("%d structural problems, no simulation run" % len(problems))

    # Simulation
    sources = build_models(arguments, design, arguments.work)
    cycles = write_patterns(chains, arguments.work, arguments.seed)
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as out:
        for path in [os.path.abspath(arguments.netlist)] + [os.path.abspath(path) for path in sources] \
                + [os.path.join(HERE, "scan_shift_tb.sv")]:
            out.write(path + "\n")
    command = shlex.split(arguments.simulator) + [
        "-f", file_list, "--top", "scan_shift_tb",
        "+stimulus=" + os.path.join(arguments.work, "stimulus.hex"),
        "+expected=" + os.path.join(arguments.work, "expected.hex"),
        "+samples=%d" % cycles, "+period_ns=%g" % arguments.period_ns]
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

    # Results, one line for every chain
    results = {int(chain): (int(mismatches), int(known)) for chain, mismatches, known in
               re.findall(r"scan_shift: chain (\d+) mismatches (\d+) first_known (-?\d+)", output)}
    for line in re.findall(r"scan_shift: chain \d+ sample .*", output)[:16]:
        print(line)
    print("%-6s %7s %10s %12s" % ("chain", "flops", "mismatches", "first known"))
    for chain in range(CHAINS):
        if chain in results:
            print("%-6d %7d %10d %12d" % (chain, len(chains[chain]["members"]), *results[chain]))
    passed = (result.returncode == 0 and "SCAN_SHIFT PASS" in output
              and "SCAN_SHIFT FAIL" not in output and len(results) == CHAINS
              and all(mismatches == 0 for mismatches, _ in results.values()))
    if not passed:
        tail = "\n".join([line for line in output.strip().splitlines() if "scan_shift: " not in line][-5:])
        fail("simulation exit %d, %d of %d chains reported\n%s"
             % (result.returncode, len(results), CHAINS, tail))
    print("scan_shift: PASS, %d shift cycles at %g ns, %d flops on %d chains, %d spare flops tied off, %.0f s"
          % (cycles, arguments.period_ns, len(chained), CHAINS, len(spares), time.time() - started))


if __name__ == "__main__":
    main()
