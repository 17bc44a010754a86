#!/usr/bin/env python3
"""Hold slack of the clock stage's estimate against extraction, by endpoint class.

Reads the endpoint files that scripts/hold_endpoints.tcl writes: the clock
stage timed as the flow times it (ESTIMATE), the same database with its
hold buffers taken out (BARE), and the final database on extracted
parasitics (EXTRACTED).
"""

import argparse
import math
import statistics
import sys

CLASSES = ["shift_leaf", "shift_cross", "sram", "gate", "func", "port"]
MARGINS = [0, 3, 5, 8, 10, 12, 13, 15, 18, 20, 22, 25]
TARGET_PS = 5.0


def load(path):
    endpoints = {}
    try:
        with open(path) as source:
            for number, line in enumerate(source, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    sys.exit(f"ERROR {path}:{number}: {len(fields)} fields, 5 expected")
                mode, name, kind, slack, chain = fields
                if kind not in CLASSES and kind != "logic":
                    sys.exit(f"ERROR {path}:{number}: unknown class {kind}")
                try:
                    value = float(slack)
                except ValueError:
                    sys.exit(f"ERROR {path}:{number}: slack {slack!r} is no number")
                endpoints[name] = (kind, value, [buffer for buffer in chain.split(",") if buffer])
    except OSError as error:
        sys.exit(f"ERROR {path} cannot be read: {error}")
    if not endpoints:
        sys.exit(f"ERROR {path} holds no endpoint")
    return endpoints


def percentile(values, fraction):
    values = sorted(values)
    position = (len(values) - 1) * fraction
    low = math.floor(position)
    high = math.ceil(position)
    return values[low] + (values[high] - values[low]) * (position - low)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--bare", required=True)
    parser.add_argument("--extracted", required=True)
    arguments = parser.parse_args()

    estimate = load(arguments.estimate)
    bare = load(arguments.bare)
    extracted = load(arguments.extracted)
    if not estimate.keys() == bare.keys() == extracted.keys():
        sys.exit("ERROR the three files do not list the same endpoints")

    # Endpoints behind buffers that routing or the ECO added are left out of
    # the differences, since their paths changed after the clock stage.
    early = {buffer for kind, slack, chain in estimate.values() for buffer in chain}
    late = {buffer for kind, slack, chain in extracted.values() for buffer in chain} - early

    print(f"{'class':12} {'endpoints':>9} {'left out':>8} {'min':>8} {'1%':>8} {'median':>8}"
          f" {'est worst':>9} {'ext worst':>9} {'lowest margin':>13}")
    sweeps = {}
    for kind in CLASSES:
        names = [name for name in estimate if estimate[name][0] == kind]
        if not names:
            continue
        kept = [name for name in names if not set(extracted[name][2]) & late]
        differences = {name: extracted[name][1] - estimate[name][1] for name in kept}

        # After repair at margin m, an endpoint is estimated at max(m, bare
        # slack) and extracted that plus its difference. Buffers: the deficit
        # over the median gain of one buffer in this class.
        gains = [(estimate[name][1] - bare[name][1]) / len(estimate[name][2])
                 for name in kept if estimate[name][2]]
        gain = statistics.median(gains) if gains else None
        rows = []
        for margin in range(0, 31):
            predicted = [max(margin, bare[name][1]) + differences[name] for name in kept]
            under = [name for name in names if bare[name][1] < margin]
            buffers = sum(math.ceil((margin - bare[name][1]) / gain) for name in under) if gain else 0
            rows.append((margin, len(under), buffers, sum(value < TARGET_PS for value in predicted), min(predicted)))
        lowest = next((row[0] for index, row in enumerate(rows)
                       if all(later[4] >= TARGET_PS for later in rows[index:])), None)
        sweeps[kind] = (gain, rows)
        values = list(differences.values())
        print(f"{kind:12} {len(names):9d} {len(names) - len(kept):8d} {min(values):8.2f} {percentile(values, 0.01):8.2f}"
              f" {statistics.median(values):8.2f} {min(estimate[name][1] for name in names):9.2f}"
              f" {min(extracted[name][1] for name in names):9.2f} {'-' if lowest is None else lowest:>13}")

    print()
    print("margin sweep: endpoints under the margin without hold buffers, model buffers,")
    print(f"endpoints predicted under +{TARGET_PS:g} ps once extracted, predicted worst extracted slack")
    for kind, (gain, rows) in sweeps.items():
        if not gain and not any(row[1] for row in rows):
            print(f"{kind}: no hold buffer, and no endpoint under {rows[-1][0]} ps without them")
            continue
        print(f"{kind} (median gain of a buffer {gain:.1f} ps)" if gain else f"{kind} (no hold buffer)")
        for margin, under, buffers, missed, worst in rows:
            if margin in MARGINS:
                print(f"  {margin:3d} ps {under:6d} {buffers:6d} {missed:5d} {worst:8.1f}")

    print()
    print("worst extracted endpoints:")
    for name in sorted(extracted, key=lambda name: extracted[name][1])[:10]:
        print(f"  {extracted[name][1]:6.2f} (estimate {estimate[name][1]:6.2f}, bare {bare[name][1]:7.2f},"
              f" {len(extracted[name][2])} buffers) {extracted[name][0]:11} {name}")


if __name__ == "__main__":
    main()
