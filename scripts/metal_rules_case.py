#!/usr/bin/env python3
"""Judge the own metal rules deck on its bad and good cases.

metal_rules_case.py CASES LYRDB
metal_rules_case.py --count LYRDB

CASES is the list that tests/cases/metal_rules/layout.py writes, LYRDB the
report of rules/metal.drc on its GDS. Each bad case must hold a marker of
its rule, each good case none, no marker may lie outside the cases, and
every rule of the deck must mark at least one case. Exit 1 otherwise.

With --count, print the markers of each rule of a report on a layout (the
die's), with the first places, and exit 1 if there is any.
"""

import re
import sys
import xml.etree.ElementTree as ElementTree


def read_cases(path):
    cases = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "case" or len(words) != 7:
            sys.exit(f"metal_rules_case: {path} line {number}: cannot read '{line.strip()}'")
        cases.append((words[1], words[2], *map(float, words[3:])))
    if not cases:
        sys.exit(f"metal_rules_case: no case in {path}")
    return cases


def read_markers(path):
    root = ElementTree.parse(path).getroot()
    rules = [entry.findtext("name").strip("'\"") for entry in root.iterfind(".//categories/category")]
    markers = []
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = re.findall(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", text)
        if not points:
            sys.exit(f"metal_rules_case: cannot read the marker '{text}' of {rule} in {path}")
        xs, ys = zip(*[(float(x), float(y)) for x, y in points])
        markers.append((rule, min(xs), min(ys), max(xs), max(ys)))
    if not rules:
        sys.exit(f"metal_rules_case: {path} names no rule")
    return rules, markers


def count(path):
    rules, markers = read_markers(path)
    for rule in rules:
        found = [marker for marker in markers if marker[0] == rule]
        places = "; ".join(f"({x0:.3f}, {y0:.3f})" for _, x0, y0, _, _ in found[:3])
        print(f"{rule} {len(found)}" + (f" at {places}" + (" ..." if len(found) > 3 else "") if found else ""))
    unknown = sorted({marker[0] for marker in markers} - set(rules))
    for rule in unknown:
        print(f"{rule} {sum(marker[0] == rule for marker in markers)} (not a rule of the report)")
    print(f"metal_rules: {len(markers)} markers in {len(rules)} rules: {'PASS' if not markers else 'FAIL'}")
    sys.exit(1 if markers else 0)


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--count":
        count(sys.argv[2])
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    cases = read_cases(sys.argv[1])
    rules, markers = read_markers(sys.argv[2])
    failures = []
    placed = [False] * len(markers)
    for name, rule, x0, y0, x1, y1 in cases:
        inside = [index for index, (_, mx0, my0, mx1, my1) in enumerate(markers)
                  if mx0 >= x0 and my0 >= y0 and mx1 <= x1 and my1 <= y1]
        for index in inside:
            placed[index] = True
        found = sorted({markers[index][0] for index in inside})
        if rule == "none" and found:
            failures.append(f"good case {name} is marked by {' '.join(found)}")
        elif rule != "none" and found != [rule]:
            failures.append(f"bad case {name} is marked by {' '.join(found) or 'nothing'}, not by {rule} alone")
    for index, marker in enumerate(markers):
        if not placed[index]:
            failures.append(f"marker of {marker[0]} at {marker[1]:.3f} {marker[2]:.3f} lies in no case")
    hit = {rule for name, rule, *_ in cases if rule != "none"}
    for rule in rules:
        if rule not in hit:
            failures.append(f"no bad case for the deck's rule {rule}")
    unknown = sorted(hit - set(rules))
    if unknown:
        failures.append(f"cases name rules that the deck does not run: {' '.join(unknown)}")
    for failure in failures:
        print(f"FAIL {failure}")
    bad = sum(rule != "none" for _, rule, *_ in cases)
    print(f"metal_rules_case: {len(cases)} cases ({bad} bad, {len(cases) - bad} good), {len(markers)} markers, "
          f"{len(rules)} rules: {'PASS' if not failures else 'FAIL'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
