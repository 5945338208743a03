#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# distribution.py  Tie cells, reset and scan enable trees of a layout
# ---------------------------------------------------------------------------

import argparse
import collections
import math
import re
import sys

BUFFER = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$")
TIE    = re.compile(r"sg13g2_tie(hi|lo)$")
SPARE  = re.compile(r"spare_\d{3}_")


def read_lefs(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            outputs[macro] = {pin for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S)
                              if re.search(r"DIRECTION OUTPUT", pin_body)}
    return outputs


def section(text, name, path):
    found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if found is None:
        sys.exit("distribution: no %s section in %s" % (name, path))
    return found.group(1)


def read_def(path, outputs):
    text = open(path).read()
    masters = {}
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS", path), re.M):
        masters[name] = master
    unknown = sorted({master for master in masters.values()} - set(outputs))
    if unknown:
        sys.exit("distribution: no LEF for %s" % ", ".join(unknown[:5]))

    drivers, loads, pins = {}, collections.defaultdict(list), {}
    for entry in re.split(r";\s*\n", section(text, "NETS", path)):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        net = entry.split()[1]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]):
            if inst == "PIN":
                drivers.setdefault(net, ("PIN", pin))
            elif pin in outputs[masters[inst]]:
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
                pins[(inst, pin)] = net
    return masters, drivers, loads, pins


# Each pin followed back through buffers to the net that drives them
def trees(masters, drivers, pins, pin_name):
    roots = collections.defaultdict(lambda: {"sinks": 0, "buffers": set(), "depth": 0, "path": [], "port": False})
    for (inst, pin), net in pins.items():
        if pin != pin_name or SPARE.match(inst):
            continue
        depth = 0
        path = []
        while True:
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN" or not BUFFER.match(masters[driver[0]]):
                break
            path.append(driver[0])
            depth += 1
            net = pins.get((driver[0], "A"))
            if net is None:
                sys.exit("distribution: buffer %s has no input net" % driver[0])
        root = roots[net]
        root["port"] = drivers.get(net, ("",))[0] == "PIN"
        root["sinks"] += 1
        root["buffers"].update(path)
        if depth > root["depth"]:
            root["depth"] = depth
            root["path"] = [masters[cell] for cell in reversed(path)]
    return roots


def main():
    parser = argparse.ArgumentParser(description="Tie cells, reset and scan enable trees of a layout")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tie-loads", type=int, help="most loads a tie cell may drive")
    parser.add_argument("--reset-ports", nargs="+", default=["rst_n", "pt_rst_n", "presetn"])
    parser.add_argument("--reset-depth", action="store_true",
                        help="fail where a reset tree is deeper than one of 8 loads a level")
    arguments = parser.parse_args()

    masters, drivers, loads, pins = read_def(arguments.layout, read_lefs(arguments.lef))
    failures = 0

    # Tie cells
    ties = [inst for inst, master in masters.items() if TIE.match(master)]
    design_ties = [inst for inst in ties if not SPARE.match(inst)]
    tie_loads = collections.Counter()
    behind = []
    for net, (inst, pin) in drivers.items():
        if inst in masters and TIE.match(masters[inst]):
            tie_loads[inst] = len(loads[net])
            behind += [(inst, load) for load, _ in loads[net]
                       if BUFFER.match(masters[load]) and not SPARE.match(load)]
    counts = collections.Counter(tie_loads[inst] for inst in design_ties)
    print("tie cells: %d of the design, %d of spare modules, %d constant loads of the design" % (
        len(design_ties), len(ties) - len(design_ties), sum(tie_loads[inst] for inst in design_ties)))
    print("tie cells by load count: %s" % ", ".join("%d x %d" % (count, number)
                                                 for count, number in sorted(counts.items())))
    if arguments.tie_loads is not None:
        over = sorted(inst for inst in ties if tie_loads[inst] > arguments.tie_loads)
        ok = not over and not behind
        print("%s  every tie cell drives at most %d loads and no buffer or inverter%s" % (
            "PASS" if ok else "FAIL", arguments.tie_loads,
            "" if ok else ", first %s" % (over[0] if over else "%s drives %s" % behind[0])))
        failures += not ok

    # Reset and scan enable trees
    deep = 0
    for label, pin in (("reset", "RESET_B"), ("scan enable", "SCE")):
        roots = trees(masters, drivers, pins, pin)
        total = sum(len(root["buffers"]) for root in roots.values())
        print("%s: %d pins from %d nets, %d buffers and inverters, at most %d deep" % (
            label, sum(root["sinks"] for root in roots.values()), len(roots), total,
            max(root["depth"] for root in roots.values())))
        listed = 0
        for net, root in sorted(roots.items(), key=lambda item: -item[1]["sinks"]):
            bound = math.ceil(math.log(root["sinks"], 8)) if root["sinks"] > 1 else 0
            # A reset port feeds only its synchronizer, and its repeaters
            # span the wire from the pin, not a fanout.
            over = label == "reset" and root["depth"] > bound and net not in arguments.reset_ports
            if listed < 4 or over or (root["port"] and label == "reset"):
                print("  %-28s %5d pins  %4d buffers  depth %2d (tree of 8 loads: %d)%s" % (
                    net, root["sinks"], len(root["buffers"]), root["depth"], bound,
                    ", port" if root["port"] else ""))
                listed += 1
            if over and arguments.reset_depth:
                print("FAIL  reset tree of %s is %d buffers deep, over %d (%s)" % (
                    net, root["depth"], bound, " ".join(name[7:] for name in root["path"])))
                deep += 1
    if arguments.reset_depth and not deep:
        print("PASS  every reset tree is at most as deep as one of 8 loads a level")
    return 1 if failures or deep else 0


if __name__ == "__main__":
    sys.exit(main())
