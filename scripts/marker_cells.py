#!/usr/bin/env python3
"""Say what the markers of a metal rules report lie on.

marker_cells.py GDS LYRDB

For each marker of LYRDB (rules/metal.drc on GDS), find the instances of
the GDS's top cell whose bounding boxes the marker box touches, and count
the markers of each rule by what they touch: a via (a cell named VIA_*,
as the router and the grid generator write them) and a standard cell, a
standard cell alone, or neither. Prints the counts and the most frequent
pairs of a standard cell and a via, and for each rule how many of its
markers are gaps of each width (the distance between the two parallel
edges of an edge pair). Run it with the Python that has the
klayout module ($PYTHON_EXE). Exit 1 if a marker cannot be read.
"""

import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_rules_case import read_markers  # noqa: E402

GRID_UM = 2.0


EDGE_PAIR = re.compile(r"\(([-\d.e+]+),([-\d.e+]+);([-\d.e+]+),([-\d.e+]+)\)/"
                       r"\(([-\d.e+]+),([-\d.e+]+);([-\d.e+]+),([-\d.e+]+)\)")


def gaps(path):
    """gap width in nm of each edge-pair marker, by rule"""
    found = collections.Counter()
    for item in ElementTree.parse(path).getroot().iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        match = EDGE_PAIR.search(text)
        if not match:
            sys.exit(f"marker_cells: the marker '{text}' of {rule} is not an edge pair")
        x0, y0, x1, y1, x2, y2, x3, y3 = map(float, match.groups())
        if abs(x0 - x1) < 1e-6 and abs(x2 - x3) < 1e-6:
            gap = abs(x0 - x2)
        elif abs(y0 - y1) < 1e-6 and abs(y2 - y3) < 1e-6:
            gap = abs(y0 - y2)
        else:
            sys.exit(f"marker_cells: the edges of the marker '{text}' of {rule} are not parallel to an axis")
        found[(rule, round(gap * 1000))] += 1
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    grid = int(GRID_UM / layout.dbu)
    boxes = []
    index = collections.defaultdict(list)
    for instance in top.each_inst():
        box = instance.bbox()
        boxes.append((box, instance.cell.name))
        for gx in range(box.left // grid, box.right // grid + 1):
            for gy in range(box.bottom // grid, box.top // grid + 1):
                index[(gx, gy)].append(len(boxes) - 1)
    rules, markers = read_markers(sys.argv[2])
    counts = collections.Counter()
    pairs = collections.Counter()
    for rule, x0, y0, x1, y1 in markers:
        marker = db.Box(int(round(x0 / layout.dbu)), int(round(y0 / layout.dbu)),
                        int(round(x1 / layout.dbu)), int(round(y1 / layout.dbu)))
        near = set()
        for gx in range(marker.left // grid, marker.right // grid + 1):
            for gy in range(marker.bottom // grid, marker.top // grid + 1):
                near.update(index[(gx, gy)])
        touched = [boxes[i][1] for i in near if boxes[i][0].touches(marker)]
        vias = sorted({name for name in touched if name.startswith("VIA_")})
        cells = sorted({name for name in touched if not name.startswith("VIA_")})
        if vias and cells:
            kind = "via and standard cell"
            for cell in cells:
                for via in vias:
                    pairs[(cell.split("_ASAP7")[0], via)] += 1
        elif cells:
            kind = "standard cells only"
        elif vias:
            kind = "vias only"
        else:
            kind = "no instance"
        counts[(rule, kind)] += 1
    for rule in rules:
        found = {kind: number for (name, kind), number in counts.items() if name == rule}
        if found:
            print(rule, sum(found.values()), "; ".join(f"{kind} {number}" for kind, number in sorted(found.items())))
    print("most frequent standard cell and via pairs:",
          ", ".join(f"{cell} with {via} {number}" for (cell, via), number in pairs.most_common(8)))
    widths = gaps(sys.argv[2])
    for rule in rules:
        found = sorted((gap, number) for (name, gap), number in widths.items() if name == rule)
        if found:
            print(f"{rule} gaps:", ", ".join(f"{gap} nm {number}" for gap, number in found))
    print(f"marker_cells: {len(markers)} markers of {len(rules)} rules read from {sys.argv[2]}")


if __name__ == "__main__":
    main()
