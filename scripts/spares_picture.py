#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spares_picture.py  Spare modules and ECO 2 wiring, drawn from DEF
# ---------------------------------------------------------------------------

import argparse
import glob
import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
LAYER_COLOURS = {"Metal1": "#4a90ff", "Metal2": "#ff4a4a", "Metal3": "#40d040",
                 "Metal4": "#ffa020", "Metal5": "#d060ff"}
KIND_COLOURS = {"grid": "#ffe040", "cover": "#40e0ff", "control": "#ff60c0"}


def lef_sizes():
    sizes = {}
    files = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    files += glob.glob(os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_*.lef"))
    for path in files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        sys.exit("spares_picture: no cell sizes read under %s" % KIT)
    return sizes


class Layout:
    def __init__(self, path, sizes):
        text = open(path).read()
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
        self.die = [int(value) / self.unit for value in die.groups()]
        self.cells = {}
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        for match in re.finditer(r"^\s+- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|LOCKED) \( (\d+) (\d+) \) (\S+)",
                                 components, re.M):
            name, master, x, y, orient = match.groups()
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.cells[name] = (master, int(x) / self.unit, int(y) / self.unit, width, height)
        self.regions = [[int(value) / self.unit for value in box]
                        for box in re.findall(r"\( (\d+) (\d+) \) \( (\d+) (\d+) \) \+ TYPE", text)]
        self.wires = {}
        self.pins = {}
        nets = text[text.index("\nNETS"):text.index("END NETS")]
        for match in re.finditer(r"^\s+- (\S+)(.*?);\s*$", nets, re.M | re.S):
            body = match.group(2)
            self.pins[match.group(1)] = re.findall(r"\( (\S+) \S+ \)", body.split("+")[0])
            segments = []
            for layer, points in re.findall(r"(?:ROUTED|NEW) (Metal\d)( [^\n]*)", body):
                coordinates = []
                last = [0, 0]
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points):
                    last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
                    coordinates.append((last[0] / self.unit, last[1] / self.unit))
                segments.append((layer, coordinates))
            self.wires[match.group(1)] = segments


def svg_frame(window, width):
    x0, y0, x1, y1 = window
    height = width * (y1 - y0) / (x1 - x0)
    scale = width / (x1 - x0)
    return height, (lambda x: (x - x0) * scale), (lambda y: (y1 - y) * scale), scale


def draw_spares(layout, sites, width):
    x0, y0, x1, y1 = layout.die
    height, px, py, scale = svg_frame(layout.die, width)
    parts = ['<rect x="0" y="0" width="%.1f" height="%.1f" fill="#101018"/>' % (width, height)]
    for name, (master, x, y, w, h) in layout.cells.items():
        if master.startswith("RM_IHPSG13"):
            colour = "#505060"
        elif master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        else:
            colour = "#8a6a20" if name.startswith("spare_") else "#283048"
        parts.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s"/>'
                     % (px(x), py(y + h), max(w * scale, 0.6), h * scale, colour))
    for rx0, ry0, rx1, ry1 in layout.regions:
        parts.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="none" stroke="#8080a0" '
                     'stroke-width="3" stroke-dasharray="12,8"/>' % (px(rx0), py(ry1), (rx1 - rx0) * scale,
                                                                    (ry1 - ry0) * scale))
    for module, kind in sites.items():
        flop = layout.cells.get(module + "_flop")
        if flop is None:
            sys.exit("spares_picture: %s_flop is not in the layout" % module)
        parts.append('<circle cx="%.1f" cy="%.1f" r="7" fill="%s"/>'
                     % (px(flop[1]), py(flop[2]), KIND_COLOURS[kind]))
    return width, height, parts


def draw_change(layout, nets, width, margin):
    members = set()
    for net in nets:
        if net not in layout.pins:
            sys.exit("spares_picture: no net %s in the layout" % net)
        members.update(layout.pins[net])
    boxes = [layout.cells[name] for name in members if name in layout.cells]
    window = [min(c[1] for c in boxes) - margin, min(c[2] for c in boxes) - margin,
              max(c[1] + c[3] for c in boxes) + margin, max(c[2] + c[4] for c in boxes) + margin]
    height, px, py, scale = svg_frame(window, width)
    parts = ['<rect x="0" y="0" width="%.1f" height="%.1f" fill="#101018"/>' % (width, height)]
    for name, (master, x, y, w, h) in layout.cells.items():
        if x + w < window[0] or x > window[2] or y + h < window[1] or y > window[3]:
            continue
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        colour = "#b09020" if name.startswith("spare_") else "#383848"
        if name in members and name.startswith("spare_"):
            colour = "#ffe040"
        parts.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s" stroke="#000" stroke-width="0.5"/>'
                     % (px(x), py(y + h), w * scale, h * scale, colour))
    for net in nets:
        for layer, points in layout.wires.get(net, []):
            if len(points) < 2:
                continue
            # Routes run along x or y, so each piece is a thin rectangle.
            half = max(2.0, 0.2 * scale)
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                left, right = sorted((px(xa), px(xb)))
                top, bottom = sorted((py(ya), py(yb)))
                parts.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s"/>'
                             % (left - half, top - half, right - left + 2 * half, bottom - top + 2 * half,
                                LAYER_COLOURS[layer]))
    return width, height, parts


def write_png(panels, image):
    total = sum(panel[0] for panel in panels) + 20 * (len(panels) - 1)
    tallest = max(panel[1] for panel in panels)
    text = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">' % (total, tallest),
            '<rect x="0" y="0" width="%d" height="%d" fill="#000"/>' % (total, tallest)]
    offset = 0
    for width, height, parts in panels:
        text.append('<g transform="translate(%d,0)">' % offset)
        text.extend(parts)
        text.append("</g>")
        offset += width + 20
    text.append("</svg>")
    svg = image + ".svg"
    with open(svg, "w") as out:
        out.write("\n".join(text))
    subprocess.run(["convert", svg, image], check=True)
    os.remove(svg)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--sites", help="site table of the spares level (module, x, y, kind)")
    parser.add_argument("--changes", nargs="+", help="net lists, one file per change of ECO 2")
    parser.add_argument("--image", required=True)
    arguments = parser.parse_args()

    layout = Layout(arguments.layout, lef_sizes())
    if arguments.sites:
        sites = {}
        for line in open(arguments.sites):
            fields = line.split()
            if len(fields) == 4:
                sites[fields[0]] = fields[3]
        if not sites:
            sys.exit("spares_picture: no site in %s" % arguments.sites)
        write_png([draw_spares(layout, sites, 2000)], arguments.image)
        print("spares_picture: %d modules" % len(sites))
    elif arguments.changes:
        panels = []
        for path in arguments.changes:
            nets = open(path).read().split()
            panels.append(draw_change(layout, nets, 900, 10.0))
        write_png(panels, arguments.image)
        print("spares_picture: %d changes" % len(panels))
    else:
        sys.exit("spares_picture: give --sites or --changes")


if __name__ == "__main__":
    main()
