#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# congestion_map.py  Picture of global-route overflow over the floorplan
# ---------------------------------------------------------------------------
"""Draws the die, the memories and the floorplan regions that
scripts/region_use.tcl wrote, and each box of the global router's
congestion report in red, as an SVG picture."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--boxes", required=True, help="boxes written by scripts/region_use.tcl")
parser.add_argument("--report", required=True, help="the global router's congestion report")
parser.add_argument("--title", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

die, macros, regions = None, [], []
for number, line in enumerate(open(args.boxes), 1):
    words = line.split()
    try:
        box = [float(word) for word in words[1:5]]
    except ValueError:
        sys.exit(f"{args.boxes}:{number}: line not understood: {line.strip()}")
    if words[0] == "die" and len(words) == 5:
        die = box
    elif words[0] == "macro" and len(words) == 5:
        macros.append(box)
    elif words[0] == "region" and len(words) == 6:
        regions.append((box, words[5]))
    else:
        sys.exit(f"{args.boxes}:{number}: line not understood: {line.strip()}")
if die is None or not macros:
    sys.exit(f"{args.boxes}: no die or no memory")

text = open(args.report).read()
boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
if text.count("violation type:") != len(boxes):
    sys.exit(f"{args.report}: {text.count('violation type:')} entries but {len(boxes)} boxes")
overflow = [[float(value) for value in box] for box in boxes]

scale = 1000.0 / (die[2] - die[0])
height = (die[3] - die[1]) * scale


def rect(box, style):
    x0, y0, x1, y1 = box
    return (f'<rect x="{(x0 - die[0]) * scale:.1f}" y="{height - (y1 - die[1]) * scale:.1f}" '
            f'width="{(x1 - x0) * scale:.1f}" height="{(y1 - y0) * scale:.1f}" {style}/>')


# Outlines as four thin filled boxes, which every SVG renderer draws
def outline(box, colour, width):
    x0, y0, x1, y1 = box
    step = width / scale
    return [rect(edge, f'style="fill:{colour}"') for edge in
            ([x0, y0, x1, y0 + step], [x0, y1 - step, x1, y1], [x0, y0, x0 + step, y1], [x1 - step, y0, x1, y1])]


lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="1000" height="{height:.0f}">',
         f'<title>{args.title}</title>',
         f'<rect x="0" y="0" width="1000" height="{height:.1f}" style="fill:white"/>']
lines += outline(die, "black", 2)
lines += [rect(box, 'style="fill:#b0b0b0;stroke:black;stroke-width:1"') for box in macros]
for box, _ in regions:
    lines += outline(box, "#3060c0", 1.5)
lines += [rect(box, 'style="fill:red;stroke:red;stroke-width:2"') for box in overflow]
lines.append("</svg>")
open(args.out, "w").write("\n".join(lines) + "\n")
print(f"{args.out}: {len(overflow)} overflowing tiles, {len(macros)} memories, {len(regions)} regions")
