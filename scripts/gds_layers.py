#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_layers.py  Layer by layer comparison of two GDS files
# ---------------------------------------------------------------------------

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# Layers that a metal-only change may touch, by kit name and GDS number
METAL_LAYERS = {
    "Metal1":    8,
    "Via1":      19,
    "Metal2":    10,
    "Via2":      29,
    "Metal3":    30,
    "Via3":      49,
    "Metal4":    50,
    "Via4":      66,
    "Metal5":    67,
    "TopVia1":   125,
    "TopMetal1": 126,
    "TopVia2":   133,
    "TopMetal2": 134,
}
METAL_PURPOSES = {
    "drawing": 0,
    "label":   1,
    "pin":     2,
    "text":    25,
}
DEFAULT_MAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Kit layer map
# ---------------------------------------------------------------------------
def read_layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError("layer map %s: %s" % (path, error))
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        number, datatype = source.split("@")[0].split("/")
        names[(int(number), int(datatype))] = name.strip()
    if not names:
        raise CheckError("layer map %s names no layer" % path)
    return names


def metal_layers(names):
    allowed = set()
    for layer, number in METAL_LAYERS.items():
        for purpose, datatype in METAL_PURPOSES.items():
            kit_name = names.get((number, datatype))
            if kit_name is None:
                continue
            if kit_name != "%s.%s" % (layer, purpose):
                raise CheckError("layer map names %d/%d %s, not %s.%s"
                                 % (number, datatype, kit_name, layer, purpose))
            allowed.add((number, datatype))
    if (METAL_LAYERS["Metal1"], 0) not in allowed:
        raise CheckError("layer map has no Metal1.drawing at 8/0")
    return allowed


# Layers named on the command line, a whole layer (TopMetal1) or one
# purpose (TopMetal1.pin)
def kept_layers(words, names):
    kept = set()
    for word in words:
        matches = {key for key, name in names.items() if name == word or name.split(".")[0] == word}
        if not matches:
            raise CheckError("kept layer %s is not in the layer map" % word)
        kept |= matches
    return kept


# ---------------------------------------------------------------------------
# Layouts
# ---------------------------------------------------------------------------
def read_layout(path):
    if not os.path.isfile(path):
        raise CheckError("%s does not exist" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError("%s: %s" % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError("%s has %d top cells" % (path, len(tops)))
    if tops[0].bbox().empty():
        raise CheckError("%s holds no shapes" % path)
    return layout, tops[0]


# Flat shape count per layer, from the count of each cell's placements
def flat_counts(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.size()
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = 0
        for cell, count in placements.items():
            total += layout.cell(cell).shapes(index).size() * count
        counts[(info.layer, info.datatype)] = total
    return counts


def layer_index(layout, key):
    return layout.layer(db.LayerInfo(*key))


def flat_texts(layout, top, index):
    found = Counter()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


# Flat XOR of one layer, in tiles on several threads
def xor_layer(before, top_before, after, top_after, key, threads, tile):
    difference = db.Region()
    processor = db.TilingProcessor()
    processor.dbu = before.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.input("before", before, top_before.cell_index(), layer_index(before, key))
    processor.input("after", after, top_after.cell_index(), layer_index(after, key))
    processor.output("difference", difference)
    processor.queue("_output(difference, before ^ after)")
    processor.execute("xor %d/%d" % key)
    return difference


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def compare(arguments):
    names = read_layer_map(arguments.layer_map)
    allowed = metal_layers(names)
    kept = kept_layers(arguments.keep, names)

    before, top_before = read_layout(arguments.before)
    after, top_after = read_layout(arguments.after)
    if any(":" not in pair for pair in arguments.top_map):
        raise CheckError("top cell map %s is not BEFORE:AFTER" % " ".join(arguments.top_map))
    expected_top = dict(pair.split(":", 1) for pair in arguments.top_map).get(top_before.name, top_before.name)
    if top_after.name != expected_top:
        raise CheckError("top cell %s of %s is not %s" % (top_after.name, arguments.after, expected_top))
    if abs(before.dbu - after.dbu) > 1e-12:
        raise CheckError("database units differ, %g and %g um" % (before.dbu, after.dbu))

    counts_before = flat_counts(before, top_before)
    counts_after = flat_counts(after, top_after)
    keys = sorted(set(counts_before) | set(counts_after))
    unknown = [key for key in keys if key not in names]

    rows = []
    for key in keys:
        row = {"key": key, "name": names.get(key, "unknown"), "xor": 0, "area": 0.0, "texts": False}
        if key in unknown:
            row.update(kind="unknown", result="not compared")
            rows.append(row)
            continue
        if key in kept:
            row["kind"] = "kept"
        elif key in allowed:
            row["kind"] = "metal"
        else:
            row["kind"] = "base"
        difference = xor_layer(before, top_before, after, top_after, key,
                               arguments.threads, arguments.tile)
        row["xor"] = difference.count()
        row["area"] = difference.area() * before.dbu * before.dbu
        row["texts"] = flat_texts(before, top_before, layer_index(before, key)) \
            != flat_texts(after, top_after, layer_index(after, key))
        row["result"] = "changed" if row["xor"] or row["texts"] else "same"
        rows.append(row)
    return rows, counts_before, counts_after, unknown


def main():
    parser = argparse.ArgumentParser(description="Layer by layer comparison of two GDS files")
    parser.add_argument("--before", required=True, help="GDS before the change")
    parser.add_argument("--after", required=True, help="GDS after the change")
    parser.add_argument("--layer-map", default=DEFAULT_MAP, help="kit layer properties (.lyp)")
    parser.add_argument("--keep", nargs="*", default=[], help="metal layers that must not change either")
    parser.add_argument("--top-map", nargs="*", default=[], help="BEFORE:AFTER top cell names")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--tile", type=float, default=250.0, help="tile edge in um")
    parser.add_argument("--changed", help="list of changed layers, one a line")
    arguments = parser.parse_args()

    start = time.time()
    try:
        rows, counts_before, counts_after, unknown = compare(arguments)
    except CheckError as error:
        print("FAIL  %s" % error)
        return 1

    print("Layers of %s (before) and %s (after), flattened from the top cells and compared by XOR." % (
        arguments.before, arguments.after))
    print("Names are those of %s. Texts are compared by string and place.\n" % arguments.layer_map)
    print("%-8s %-20s %-7s %12s %12s %8s %14s  %s" % (
        "GDS", "kit name", "class", "shapes before", "shapes after", "XOR", "XOR area um2", "result"))
    failures = []
    changed = []
    foreign = ["%d/%d" % key for key in unknown]
    for row in rows:
        gds = "%d/%d" % row["key"]
        result = row["result"] + (" (texts)" if row["texts"] else "")
        print("%-8s %-20s %-7s %12d %12d %8d %14.3f  %s" % (
            gds, row["name"], row["kind"], counts_before.get(row["key"], 0), counts_after.get(row["key"], 0),
            row["xor"], row["area"], result))
        if row["result"] == "changed":
            changed.append((gds, row["name"], row["kind"]))
            if row["kind"] != "metal":
                failures.append("%s (%s, %s)" % (row["name"], gds, row["kind"]))

    if arguments.changed:
        with open(arguments.changed, "w") as out:
            for gds, name, kind in changed:
                out.write("%s %s %s\n" % (name, gds, kind))

    print("\n%d layers, %d changed, %.0f s at %d threads" % (len(rows), len(changed), time.time() - start,
                                                               arguments.threads))
    if foreign:
        print("FAIL  layers not in the layer map: %s" % ", ".join(foreign))
    if failures:
        print("FAIL  changed outside the metal layers: %s" % ", ".join(failures))
    if foreign or failures:
        return 1
    print("PASS  only metal and via layers changed: %s" % (", ".join(name for _, name, _ in changed) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
