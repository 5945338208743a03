#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py  Placed layout held to the floorplan and scan targets
# ---------------------------------------------------------------------------

import argparse
import glob
import math
import os
import re
import sys

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
DIE_ASPECT       = 2.0
# The base netlist fills 50% of the rows (67.6% in the compact slot). The
# final revision adds about 8% of logic, to roughly 54%, so its windows take
# 0.9 to 1.2 times the base target.
UTILIZATION      = {"rsdec": (0.49, 0.51), "rsdec_final": (0.45, 0.60),
                    "rsdec_eco1": (0.49, 0.51), "rsdec_final_eco1": (0.45, 0.60),
                    "rsdec_160": (0.49, 0.51), "rsdec_final_160": (0.45, 0.60),
                    "rsdec_160_spares": (0.49, 0.51), "rsdec_final_160_spares": (0.45, 0.60),
                    "rsdec_160_eco2": (0.49, 0.51), "rsdec_final_160_eco2": (0.45, 0.60),
                    "rsdec_compact": (0.666, 0.686), "rsdec_final_compact": (0.608, 0.811)}
# Placed cells, the spare modules and the routed level's trees and repairs
# included, against the base target of 50%. The final revision's bound
# scales by its 54% against 50%.
PLACED_MAX       = 0.62
PLACED_MAX_FINAL = 0.67
SET_IN           = 120.0
HALO             = 40.0
PIN_HALO         = 20.0
CHANNEL          = 120.0
FENCE_DENSITY    = 0.65
SCAN_CHAINS      = 8
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_PINS      = re.compile(r"Metal[1-5]")
SUPPLY_LAYERS    = {"Metal1", "Metal5", "TopMetal1"}
SUPPLY_PIN_LAYER = "TopMetal1"
GRADE_SETTINGS   = {level: "flow/grade/settings.tcl" for level in UTILIZATION
                    if "_160" in level or level.endswith("_compact")}

MACROS = {
    "u_data_ring_0": ("north", "west", "N"),
    "u_data_ring_1": ("north", "east", "N"),
    "u_data_ring_2": ("south", "west", "FS"),
    "u_data_ring_3": ("south", "east", "FS"),
    "u_rel_ring_0":  ("upper", "west", "N"),
    "u_rel_ring_1":  ("lower", "west", "FS"),
    "u_rel_ring_2":  ("upper", "east", "N"),
    "u_rel_ring_3":  ("lower", "east", "FS"),
    "u_list_0":      ("upper", "middle", "N"),
    "u_list_1":      ("south", "middle", "FS"),
}

# Compact derivative
# The chip fixes the slot, so the base netlist fills about 67.6% of the rows
# where release 1.0 filled 50%, and the placed rows may reach 80%.
COMPACT_LEVELS     = ("rsdec_compact", "rsdec_final_compact")
COMPACT_DIE        = (2072.0, 1036.0)
COMPACT_OUTLINE    = "flow/compact/outline.tcl"
COMPACT_PLAN       = "flow/compact/plan.tcl"
COMPACT_SETTINGS   = "flow/compact/settings.tcl"
COMPACT_PLACED_MAX = 0.80
SOUTH_ROW_GAP      = 20.0
SITE_WIDTH         = 0.48
BASE_LEVEL         = {"rsdec_compact": "rsdec_compact", "rsdec_final_compact": "rsdec_compact"}

# A macro in a corner column is flush with that core edge. One whose column
# names a wrapper stands SOUTH_ROW_GAP west of that wrapper's macro.
COMPACT_MACROS = {
    "u_data_ring_0": ("north", "west", "N"),
    "u_data_ring_1": ("north", "east", "N"),
    "u_data_ring_2": ("south", "west corner", "FS"),
    "u_data_ring_3": ("south", "east corner", "FS"),
    "u_rel_ring_0":  ("upper", "west", "N"),
    "u_rel_ring_1":  ("lower", "west", "FS"),
    "u_rel_ring_2":  ("upper", "east", "N"),
    "u_rel_ring_3":  ("lower", "east", "FS"),
    "u_list_0":      ("south", "u_data_ring_3", "FS"),
    "u_list_1":      ("south", "u_list_0", "FS"),
}

SIDES = [
    ("north", r"(clk|rst_n|in_.*)"),
    ("west",  r"(pt_clk|pt_rst_n|pt_in_data.*)"),
    ("east",  r"pt_out_data.*"),
    ("south", r"(out_.*|apb_.*|pclk|presetn|scan_en|test_mode|scan_in.*|scan_out.*)"),
]

SCAN_FLOP   = re.compile(r"sg13g2_sdfrbpq_\d+")
CLOCK_GATE  = "sg13g2_slgcp_1"
FIRST_STAGE = re.compile(r".*sync\.first_stage.*")
SPARE_FLOP  = re.compile(r"spare_\d{3}_flop")
SPARE_CELL  = re.compile(r"(spare_\d{3})_")

# Spare module reach (doc/plan.rst section 15.3). The map puts every row
# point within SPARE_REACH of a module site, sampling each row every
# SPARE_STEP, and every control register within SPARE_CONTROL_REACH of one.
# A module starts as two rows of cells to the right of and above its site,
# so its centre lies up to SPARE_SHIFT from the site.
SPARE_REACH         = 100.0
SPARE_CONTROL_REACH = 85.0
SPARE_STEP          = 10.0
SPARE_SHIFT         = 15.0
SPARE_CONTROL_UNITS = re.compile(r"(u_sequencer|u_core_regs|u_apb|u_input|u_output)\.")
SPARE_CONTROL_SKIP  = re.compile(r"(u_sequencer\.(u_array|u_locator|g_context|u_queue)|u_input\.(u_ranker|u_syndrome))")
PHYSICAL    = re.compile(r"sg13g2_(fill|decap)_")
SPARE_TIES  = (("RESET_B", "sg13g2_tiehi"), ("D", "sg13g2_tielo"), ("SCD", "sg13g2_tielo"),
               ("SCE", "sg13g2_tielo"))


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_lefs(paths):
    sizes, outputs = {}, {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[macro] = (float(size.group(1)), float(size.group(2)))
            outputs[macro] = {
                pin for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S)
                if re.search(r"DIRECTION OUTPUT", pin_body)
            }
    return sizes, outputs


def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS"):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        sections[name] = found.group(1) if found else ""
    return sections


def statements(section):
    return [entry.strip() for entry in re.split(r";\s*\n", section) if entry.strip().startswith("-")]


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"dbu": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = design["dbu"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [float(value) / scale for value in die.groups()]

    design["rows"] = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
        design["rows"].append((float(x) / scale, float(y) / scale, int(count) * float(step) / scale))

    sections = def_sections(text)
    design["components"] = {}
    for entry in statements(sections["COMPONENTS"]):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        location = None
        if place:
            location = (float(place.group(2)) / scale, float(place.group(3)) / scale, place.group(4), place.group(1))
        design["components"][clean(words[1])] = (words[2], location)

    design["pins"] = {}
    for entry in statements(sections["PINS"]):
        name = clean(entry.split()[1])
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        net = re.search(r"\+ NET (\S+)", entry)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(1)) / scale, float(place.group(2)) / scale) if place else None,
            "net": clean(net.group(1)) if net else None,
            "special": "+ SPECIAL" in entry,
        }

    design["nets"] = {}
    for entry in statements(sections["NETS"]):
        name = clean(entry.split()[1])
        connections = entry.split("+ ROUTED")[0].split("+ USE")[0]
        design["nets"][name] = [(clean(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]

    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) [1-9]\d*", sections["SPECIALNETS"]))

    design["regions"] = {}
    for entry in statements(sections["REGIONS"]):
        boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        design["regions"][entry.split()[1]] = [[float(value) / scale for value in box] for box in boxes]
    design["groups"] = {}
    for entry in statements(sections["GROUPS"]):
        words = entry.split()
        region = re.search(r"\+ REGION (\S+)", entry)
        members = [clean(word) for word in words[2:] if not word.startswith("+")]
        if region:
            members = members[: members.index(region.group(1))] if region.group(1) in members else members
        design["groups"][words[1]] = {"region": region.group(1) if region else None,
                                      "members": [member for member in members if member != "REGION"]}
    return design


# Settings, through sourced flow files
def read_settings(path):
    settings = {}
    for line in open(path).read().splitlines():
        found = re.match(r"^source\s+(flow/\S+\.tcl)\s*$", line)
        if found:
            settings.update(read_settings(found.group(1)))
            continue
        found = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip("{}")
    return settings


def netlist_area(path, sizes):
    area, flops = 0.0, 0
    for master in re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", open(path).read(), re.M):
        if master == "sg13g2_dfrbpq_1":
            master = "sg13g2_sdfrbpq_1"
            flops += 1
        width, height = sizes[master]
        area += width * height
    return area, flops


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
def box_of(location, size):
    x, y, orient, _ = location
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def halo_box(box, orient, side=HALO):
    south = PIN_HALO if orient == "N" else HALO
    north = PIN_HALO if orient == "FS" else HALO
    return [box[0] - side, box[1] - south, box[2] + side, box[3] + north]


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
def check_settings(report, settings, level):
    if level in COMPACT_LEVELS:
        outline = read_settings(COMPACT_OUTLINE)
        size = (float(outline["die_width"]), float(outline["die_height"]))
        report.check(size == COMPACT_DIE, "flow outline %s sets %g x %g um" % ((COMPACT_OUTLINE,) + size))
        report.check(settings["floorplan_plan"] == COMPACT_PLAN, "flow setting floorplan_plan is %s" % COMPACT_PLAN)
        gap = float(read_settings(COMPACT_PLAN)["south_row_gap"])
        report.check(gap == SOUTH_ROW_GAP, "flow setting south_row_gap is %g um" % SOUTH_ROW_GAP)
    else:
        report.check(float(settings["core_utilization"]) == 0.50, "flow setting core_utilization is 0.50")
    report.check(float(settings["die_aspect"]) == DIE_ASPECT, "flow setting die_aspect is 2")
    for name, target in (("macro_set_in", SET_IN), ("macro_halo", HALO), ("macro_pin_halo", PIN_HALO),
                         ("macro_channel", CHANNEL)):
        report.check(float(settings[name]) == target, "flow setting %s is %g um" % (name, target))
    report.check(float(settings["fence_density"]) <= FENCE_DENSITY, "flow setting fence_density at most 0.65")
    for name in ("signal_layers", "clock_layers"):
        top = settings[name].split("-")[-1]
        report.check(top == TOP_SIGNAL_LAYER, "flow setting %s ends at %s (%s)" % (name, TOP_SIGNAL_LAYER, top))
    chains = settings["scan_chains"].split()
    report.check(sum(int(count) for count in chains[1::2]) == SCAN_CHAINS, "flow setting scan_chains makes 8 chains")


def check_outline(report, design, level):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    report.check(abs(width - DIE_ASPECT * height) < 0.011,
                 "outline %.2f x %.2f um is twice as wide as tall" % (width, height))
    if level in COMPACT_LEVELS:
        report.check(abs(width - COMPACT_DIE[0]) < 0.001 and abs(height - COMPACT_DIE[1]) < 0.001,
                     "outline is the compact slot of %g x %g um" % COMPACT_DIE)


def check_utilization(report, design, sizes, level, netlist):
    row_area = sum(length * sizes["sg13g2_inv_1"][1] for _, _, length in design["rows"])
    placed = sum(sizes[master][0] * sizes[master][1] for master, _ in design["components"].values()
                 if master.startswith("sg13g2_") and not master.startswith(("sg13g2_fill", "sg13g2_decap")))
    low, high = UTILIZATION[level]
    if netlist:
        area, _ = netlist_area(netlist, sizes)
        report.check(low <= area / row_area <= high,
                     "netlist with scan flops fills %.1f%% of the rows (%.0f of %.0f um2), target %g to %g%%"
                     % (100 * area / row_area, area, row_area, round(100 * low, 1), round(100 * high, 1)))
    most = (COMPACT_PLACED_MAX if level in COMPACT_LEVELS
            else PLACED_MAX_FINAL if level.startswith("rsdec_final") else PLACED_MAX)
    report.check(placed / row_area <= most,
                 "placed cells fill %.1f%% of the rows, at most %.0f%%" % (100 * placed / row_area, 100 * most))


def check_macros(report, design, sizes, level):
    compact = level in COMPACT_LEVELS
    x0, y0, x1, y1 = design["die"]
    rows = design["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + sizes["sg13g2_inv_1"][1]]
    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2
    boxes = {}
    for wrapper, (band, column, orient) in (COMPACT_MACROS if compact else MACROS).items():
        found = [(name, entry) for name, entry in design["components"].items()
                 if name.startswith(wrapper + ".") and entry[0] in sizes and entry[0].startswith("RM_")]
        if len(found) != 1:
            report.check(False, "%s holds one macro (%d found)" % (wrapper, len(found)))
            continue
        name, (master, location) = found[0]
        if location is None:
            report.check(False, "%s is placed" % name)
            continue
        box = box_of(location, sizes[master])
        boxes[name] = (box, location[2])
        report.check(location[3] in ("FIXED", "FIRM"), "%s is fixed" % name)
        report.check(location[2] == orient, "%s orientation %s, expected %s" % (name, location[2], orient))
        if column == "west":
            report.check(abs(box[0] - core[0] - SET_IN) < 0.5, "%s set in %.1f um from the west edge" % (name, box[0] - core[0]))
        elif column == "east":
            report.check(abs(core[2] - box[2] - SET_IN) < 0.5, "%s set in %.1f um from the east edge" % (name, core[2] - box[2]))
        elif column in ("west corner", "east corner"):
            edge = box[0] - core[0] if column == "west corner" else core[2] - box[2]
            report.check(-0.005 < edge < SITE_WIDTH - 0.005,
                         "%s flush with the %s edge (%.2f um in)" % (name, column.split()[0], edge))
        elif column in MACROS:
            east = [other_box for other, (other_box, _) in boxes.items() if other.startswith(column + ".")]
            gap = east[0][0] - box[2] if east else float("nan")
            report.check(-0.005 < gap - SOUTH_ROW_GAP < SITE_WIDTH - 0.005,
                         "%s %.2f um west of %s, the south row's gap is %g um" % (name, gap, column, SOUTH_ROW_GAP))
        else:
            report.check(box[0] > middle_x - 0.5 * (core[2] - core[0]) / 2 and box[2] < core[2] - SET_IN,
                         "%s lies in the south gap" % name)
        if band == "north":
            report.check(core[3] - box[3] < 0.5, "%s against the north edge" % name)
        elif band == "south":
            report.check(box[1] - core[1] < 0.5, "%s against the south edge" % name)
        elif band in ("upper", "lower") and column != "middle":
            report.check((box[1] > middle_y) == (band == "upper"), "%s in the %s half of the centre" % (name, band))
    # Pin-facing pairs keep their channel
    pairs = [("u_rel_ring_0", "u_rel_ring_1"), ("u_rel_ring_2", "u_rel_ring_3")]
    for upper, lower in pairs if compact else pairs + [("u_list_0", "u_list_1")]:
        top = [box for name, (box, _) in boxes.items() if name.startswith(upper + ".")]
        bottom = [box for name, (box, _) in boxes.items() if name.startswith(lower + ".")]
        if top and bottom:
            gap = top[0][1] - bottom[0][3]
            report.check(abs(gap - CHANNEL) < 1.0, "%s and %s face each other across %.1f um" % (upper, lower, gap))

    # Keep-outs: no row and no cell inside a halo
    # The compact south row keeps the gap beside its macros instead of halos.
    height = sizes["sg13g2_inv_1"][1]
    row_hits, cell_hits = 0, 0
    for box, orient in boxes.values():
        south_row = compact and orient == "FS" and box[1] - core[1] < 0.5
        halo = halo_box(box, orient, SOUTH_ROW_GAP if south_row else HALO)
        for x, y, length in rows:
            if overlap(halo, [x, y, x + length, y + height]) > 1e-6:
                row_hits += 1
        for master, location in design["components"].values():
            if location and master in sizes and not master.startswith("RM_"):
                if overlap(halo, box_of(location, sizes[master])) > 1e-6:
                    cell_hits += 1
    report.check(row_hits == 0, "no row reaches into a halo (%d do)" % row_hits)
    report.check(cell_hits == 0, "no cell stands in a halo (%d do)" % cell_hits)
    return boxes


def check_pins(report, design, boxes):
    x0, y0, x1, y1 = design["die"]
    wrong, missing = [], []
    for name, pin in design["pins"].items():
        if pin["special"]:
            report.check(pin["layer"] == SUPPLY_PIN_LAYER, "supply pin %s on %s" % (name, pin["layer"]))
            continue
        if pin["at"] is None:
            missing.append(name)
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        side = next(side for side, pattern in SIDES if re.fullmatch(pattern, base))
        x, y = pin["at"]
        actual = min((abs(y - y1), "north"), (abs(y - y0), "south"), (abs(x - x0), "west"), (abs(x - x1), "east"))[1]
        if actual != side or not SIGNAL_PINS.fullmatch(pin["layer"] or ""):
            wrong.append(name)
    report.check(not missing, "every signal pin is placed (%d are not)" % len(missing))
    report.check(not wrong, "every signal pin is on its side, Metal5 or lower (%s)" % ", ".join(wrong[:5]))

    def macro(prefix):
        return next(box for name, (box, _) in boxes.items() if name.startswith(prefix + "."))
    if len(boxes) == len(MACROS):
        north = [pin["at"][0] for name, pin in design["pins"].items()
                 if pin["at"] and re.fullmatch(r"(clk|rst_n|in_.*)", re.sub(r"\[\d+\]$", "", name))]
        report.check(min(north) > macro("u_data_ring_0")[2] and max(north) < macro("u_data_ring_1")[0],
                     "codeword input pins lie between data 0 and data 1")
        south = [pin["at"][0] for name, pin in design["pins"].items()
                 if pin["at"] and abs(pin["at"][1] - y0) < 1.0 and not pin["special"]]
        report.check(min(south) > macro("u_data_ring_2")[2] and max(south) < macro("u_list_1")[0],
                     "output, APB and test pins lie between data 2 and the lists")
        row = macro("u_data_ring_0")
        bus = [pin["at"][1] for name, pin in design["pins"].items() if name.startswith("pt_")]
        report.check(min(bus) >= row[1] - 1.0 and max(bus) <= row[3] + 1.0,
                     "pass-through pins lie at the latitude of the north macro row")


def check_layers(report, design):
    extra = design["supply_layers"] - SUPPLY_LAYERS
    report.check(not extra and "TopMetal2" not in design["supply_layers"],
                 "power grid wires on %s only, nothing on TopMetal2" % ", ".join(sorted(design["supply_layers"])))


def check_fence(report, design, sizes):
    region = design["regions"].get("kes_array")
    group = design["groups"].get("kes_array")
    report.check(region is not None and group is not None, "the key-equation array has its fence")
    if not region or not group:
        return
    box = region[0]
    members = [design["components"][name] for name in group["members"] if name in design["components"]]
    area = sum(sizes[master][0] * sizes[master][1] for master, _ in members)
    fence_area = (box[2] - box[0]) * (box[3] - box[1])
    report.check(area / fence_area <= FENCE_DENSITY + 1e-3,
                 "array fence %.0f x %.0f um at %.1f%% density, at most 65%%" % (box[2] - box[0], box[3] - box[1], 100 * area / fence_area))
    array = [name for name, (master, _) in design["components"].items()
             if name.startswith("u_sequencer.u_array.") and SCAN_FLOP.fullmatch(master)]
    outside = [name for name in array if name not in set(group["members"])]
    report.check(not outside and array, "every array register is in the fence (%d are not)" % len(outside))
    x0, y0, x1, y1 = design["die"]
    centre = ((box[0] + box[2]) / 2 - (x0 + x1) / 2, (box[1] + box[3]) / 2 - (y0 + y1) / 2)
    report.check(abs(centre[0]) < 0.05 * (x1 - x0) and abs(centre[1]) < 0.15 * (y1 - y0),
                 "array fence lies in the middle of the centre band")


def check_scan(report, design, outputs):
    components = design["components"]
    drivers, loads = {}, {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                drivers.setdefault(net, ("PIN", pin)) if not pin.startswith("scan_out") else None
                continue
            master = components[inst][0]
            if pin in outputs.get(master, ()):
                drivers[net] = (inst, pin)
            loads.setdefault((inst, pin), net)

    def source(net):
        seen = 0
        while seen < 64:
            inst, pin = drivers.get(net, (None, None))
            if inst is None or inst == "PIN":
                return inst, pin
            master = components[inst][0]
            if SCAN_FLOP.fullmatch(master) or master == CLOCK_GATE:
                return inst, pin
            inputs = [name for name in ("A",) if (inst, name) in loads]
            if not inputs:
                return inst, pin
            net = loads[(inst, inputs[0])]
            seen += 1
        return None, None

    def clock_of(inst):
        seen = 0
        net = loads.get((inst, "CLK"))
        while net and seen < 64:
            driver, pin = drivers.get(net, (None, None))
            if driver == "PIN":
                return pin
            if driver is None:
                return None
            name = "CLK" if components[driver][0] == CLOCK_GATE else "A"
            net = loads.get((driver, name))
            seen += 1
        return None

    flops = {name for name, (master, _) in components.items() if SCAN_FLOP.fullmatch(master)}
    plain = [name for name, (master, _) in components.items() if re.fullmatch(r"sg13g2_(dfrbp|dfrbpq)_\d", master)]
    report.check(not plain, "every flop is a scan flop (%d are not)" % len(plain))
    chained = set()
    for chain in range(SCAN_CHAINS):
        port = "scan_out[%d]" % chain
        net = design["pins"].get(port, {}).get("net")
        inst, _ = source(net) if net else (None, None)
        members = []
        while inst and inst != "PIN" and inst in flops and inst not in chained and len(members) <= len(flops):
            members.append(inst)
            chained.add(inst)
            scan_net = loads.get((inst, "SCD"))
            inst, pin = source(scan_net) if scan_net else (None, None)
        start = pin if inst == "PIN" else None
        clocks = {clock_of(member) for member in members}
        report.check(start == "scan_in[%d]" % chain and members,
                     "chain %d runs from scan_in[%d] to scan_out[%d] through %d flops" % (chain, chain, chain, len(members)))
        report.check(len(clocks) == 1 and None not in clocks,
                     "chain %d stays in one clock domain (%s)" % (chain, ", ".join(sorted(str(c) for c in clocks))))
        report.check(bool(members) and not FIRST_STAGE.fullmatch(members[0]),
                     "chain %d does not end on a synchronizer's first stage" % chain)

    # Spare flops stay off the chains, tied as inserted, on clk, driving nothing.
    spares = sorted(name for name in flops - chained if SPARE_FLOP.fullmatch(name))
    faults = []
    for name in spares:
        if components[name][0] != "sg13g2_sdfrbpq_1":
            faults.append("%s is a %s" % (name, components[name][0]))
        for pin, tie in SPARE_TIES:
            net = loads.get((name, pin))
            driver = drivers.get(net, (None, None))[0] if net else None
            if driver is None or driver == "PIN" or components[driver][0] != tie:
                faults.append("%s %s not on a %s" % (name, pin, tie))
        if clock_of(name) != "clk":
            faults.append("%s CLK not on clk" % name)
        output = loads.get((name, "Q"))
        if output and len(design["nets"][output]) > 1:
            faults.append("%s Q drives a net" % name)
    if spares:
        report.check(not faults, "%d spare flops off the chains, tied and on clk (%s)"
                     % (len(spares), ", ".join(faults[:3])))
    others = flops - chained - set(spares)
    report.check(not others, "every scan flop but the spare flops is on a chain (%d are not%s)"
                 % (len(others), ", first " + sorted(others)[0] if others else ""))


def check_spare_reach(report, design, sizes, sites_path):
    def centre(master, location):
        box = box_of(location, sizes[master])
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    modules = {}
    cells = []
    for name, (master, location) in design["components"].items():
        if location is None or master.startswith("RM_") or PHYSICAL.match(master):
            continue
        found = SPARE_CELL.match(name)
        if found:
            modules.setdefault(found.group(1), []).append(centre(master, location))
        else:
            cells.append((name, master, centre(master, location)))
    places = {name: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
              for name, points in modules.items()}
    sites = {}
    for line in open(sites_path).read().splitlines():
        words = line.split("\t")
        if len(words) != 4:
            report.check(False, "spare site table %s reads (line %r)" % (sites_path, line))
            return
        sites[words[0]] = (float(words[1]), float(words[2]))
    report.check(sorted(sites) == sorted(places),
                 "%d spare modules, one at each of the %d sites of the map" % (len(places), len(sites)))
    if not places:
        return
    shifts = sorted((math.dist(places[name], sites[name]), name) for name in places if name in sites)
    report.check(shifts[-1][0] <= SPARE_SHIFT,
                 "every spare module's centre within %.0f um of its site (largest %.1f um, %s)"
                 % (SPARE_SHIFT, shifts[-1][0], shifts[-1][1]))

    centres = list(places.values())

    def farthest(selected):
        worst = (0.0, None)
        for name, _, point in selected:
            distance = min(math.dist(point, other) for other in centres)
            if distance > worst[0]:
                worst = (distance, name)
        return worst

    bound = SPARE_REACH + SPARE_STEP + SPARE_SHIFT
    distance, name = farthest(cells)
    report.check(distance <= bound, "spare reach: every design cell within %.0f um of a module (largest %.1f um, %s)"
                 % (bound, distance, name))
    control = [cell for cell in cells if SCAN_FLOP.fullmatch(cell[1]) and SPARE_CONTROL_UNITS.match(cell[0])
               and not SPARE_CONTROL_SKIP.match(cell[0])]
    bound = SPARE_CONTROL_REACH + SPARE_SHIFT
    distance, name = farthest(control)
    report.check(control and distance <= bound,
                 "spare reach: every one of %d control registers within %.0f um of a module (largest %.1f um, %s)"
                 % (len(control), bound, distance, name))


def check_macro_placement(report, design, reference_path, level):
    reference = read_def(reference_path)
    if level in COMPACT_LEVELS:
        report.check(reference["die"] == design["die"], "base revision's layout %s has the compact die" % reference_path)

    def macros(layout):
        return {name: entry for name, entry in layout["components"].items() if entry[0].startswith("RM_")}

    ours, theirs = macros(design), macros(reference)
    differ = sorted(name for name in set(ours) | set(theirs)
                    if name not in ours or name not in theirs or ours[name][0] != theirs[name][0]
                    or (ours[name][1] or ())[:3] != (theirs[name][1] or ())[:3])
    report.check(bool(ours) and not differ,
                 "macros placed as in the base revision (%d differ%s)"
                 % (len(differ), ", first " + differ[0] if differ else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="rsdec", choices=sorted(UTILIZATION))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", help="synthesized netlist, for the utilization at the floorplan")
    parser.add_argument("--settings", help="stage settings, by default those of the level's placement")
    parser.add_argument("--reference-def", help="the base revision's layout, for the macro placement")
    parser.add_argument("--spare-sites", help="the spare map's site table, for a level with spare modules")
    parser.add_argument("--spares-def", help="layout on which the spare reach is measured, by default --def")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_*P_256x*_c2_bm_bist.lef")))
    sizes, outputs = read_lefs(lefs)
    design = read_def(args.def_path)
    settings = read_settings(args.settings or GRADE_SETTINGS.get(args.level, "flow/setup.tcl"))
    if args.level in COMPACT_LEVELS:
        settings.update(read_settings(COMPACT_SETTINGS))

    report = Report()
    check_settings(report, settings, args.level)
    check_outline(report, design, args.level)
    check_utilization(report, design, sizes, args.level, args.netlist)
    boxes = check_macros(report, design, sizes, args.level)
    check_pins(report, design, boxes)
    check_layers(report, design)
    check_fence(report, design, sizes)
    check_scan(report, design, outputs)
    if args.spare_sites:
        spares = read_def(args.spares_def) if args.spares_def else design
        if args.spares_def:
            print("spare reach measured on %s" % args.spares_def)
        check_spare_reach(report, spares, sizes, args.spare_sites)
    if BASE_LEVEL.get(args.level, "rsdec") != args.level and args.reference_def:
        check_macro_placement(report, design, args.reference_def, args.level)

    print("%s: %d failed" % ("FLOORPLAN FAIL" if report.failures else "FLOORPLAN PASS", report.failures))
    return 1 if report.failures else 0


sys.exit(main())
