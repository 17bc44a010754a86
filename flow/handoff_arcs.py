#!/usr/bin/env python3
"""Set the arcs of a write_timing_model Liberty view to the block's derated timing."""

import argparse
import bisect
import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
# The clock tree paths are left as written, nominal, for the top's clock
# tree tool.
KEPT_TYPES = ("min_clock_tree_path", "max_clock_tree_path")
# A constraint measured without derates must equal write_timing_model's
# scalar, which it repeats, to this many ps.
MODEL_TOLERANCE_PS = 0.05
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


class Fault(Exception):
    pass


def read_arcs(path):
    arcs = {}
    loads = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "arc" and len(fields) == 7:
                key = tuple(fields[1:5])
                if key in arcs:
                    raise Fault(f"{path}:{number}: {' '.join(key)} twice")
                arcs[key] = (float(fields[5]), float(fields[6]))
            elif fields[0] == "load" and len(fields) == 3:
                loads[fields[1]] = float(fields[2])
            else:
                raise ValueError
        except ValueError:
            raise Fault(f"{path}:{number}: cannot read '{line}'")
    if not arcs:
        raise Fault(f"{path} holds no arc")
    return arcs, loads


def numbers(text):
    return [float(item) for item in re.findall(NUMBER, text)]


def interpolate(index, values, at):
    """Linear in the load, extended beyond the ends as a timer does."""
    if len(index) != len(values) or len(index) < 2:
        raise Fault(f"a table of {len(values)} values on {len(index)} loads")
    place = min(max(bisect.bisect_right(index, at), 1), len(index) - 1)
    low, high = index[place - 1], index[place]
    return values[place - 1] + (values[place] - values[place - 1]) * (at - low) / (high - low)


def correct(lines, arcs, loads, report):
    output = []
    used = set()
    pin = None
    group = None
    depth = 0
    pin_depth = None
    for line in lines:
        text = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
        if match and group is None:
            pin = match.group(1)
            pin_depth = depth
        elif pin is not None and group is None and re.match(r"timing\s*\(\s*\)\s*\{", text):
            group = [line]
            depth += text.count("{") - text.count("}")
            continue

        if group is not None:
            group.append(line)
            depth += text.count("{") - text.count("}")
            if depth == pin_depth + 1:
                output.extend(correct_group(pin, group, arcs, loads, used, report))
                group = None
            continue

        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        output.append(line)

    if group is not None or depth != 0:
        raise Fault("the model ends inside a group")
    unused = sorted(set(arcs) - used)
    if unused:
        raise Fault(f"{len(unused)} measured arcs have no arc in the model, first: {' '.join(unused[0])}")
    return output


def correct_group(pin, group, arcs, loads, used, report):
    related = None
    kind = None
    for line in group:
        found = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
        if found:
            related = found.group(1)
        found = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if found:
            kind = found.group(1)
    if kind is None:
        raise Fault(f"pin {pin}: a timing group without timing_type")
    if kind in KEPT_TYPES:
        return group
    if related is None:
        raise Fault(f"pin {pin}: {kind} group without related_pin")

    corrected = []
    table = None
    index = None
    for line in group:
        opened = re.match(r"\s*(\w+)\s*\(", line)
        if opened and opened.group(1) in DELAY_TABLES + CONSTRAINT_TABLES + ("rise_transition", "fall_transition"):
            table = opened.group(1)
            index = None
        if table is not None and re.match(r"\s*index_1\s*\(", line):
            index = numbers(line.partition("(")[2])
        if table in DELAY_TABLES + CONSTRAINT_TABLES and "values(" in line:
            key = (pin, related, kind, table)
            if key not in arcs:
                raise Fault(f"pin {pin}: no measured arc for {kind} {table} of {related}")
            if key in used:
                raise Fault(f"pin {pin}: two {kind} {table} tables of {related}")
            used.add(key)
            head, _, rest = line.partition("values(")
            body, closing, tail = rest.rpartition(")")
            if not closing:
                raise Fault(f"pin {pin}: {kind} {table} values run over more than one line")
            values = numbers(body)
            target, measured = arcs[key]
            if table in CONSTRAINT_TABLES:
                if index is not None or len(values) != 1:
                    raise Fault(f"pin {pin}: {kind} {table} is not a scalar")
                if abs(values[0] - measured) > MODEL_TOLERANCE_PS:
                    raise Fault(f"pin {pin}: {kind} {table} is {values[0]:.5f} ps in the model, "
                                f"{measured:.5f} ps as measured without derates")
                model = values[0]
            else:
                if pin not in loads:
                    raise Fault(f"pin {pin}: no load for {kind} {table}")
                if index is None:
                    raise Fault(f"pin {pin}: {kind} {table} has no load index")
                model = interpolate(index, values, loads[pin])
            shift = target - model
            report.append((pin, kind, table, model, measured, target, shift))
            line = head + "values(" + re.sub(NUMBER, lambda item: f"{float(item.group(0)) + shift:.5f}", body) \
                + ")" + tail
        corrected.append(line)
    return corrected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="Liberty view written by write_timing_model")
    parser.add_argument("--arcs", required=True, help="arcs measured in the same session (flow/handoff.tcl)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        try:
            lines = open(args.model).read().splitlines()
        except OSError as error:
            raise Fault(f"cannot read {args.model}: {error.strerror}")
        if not lines or not (lines[0].startswith("/*") and lines[0].rstrip().endswith("*/")):
            raise Fault(f"{args.model} does not start with its title comment")
        arcs, loads = read_arcs(args.arcs)
        report = []
        body = correct(lines[1:], arcs, loads, report)
    except Fault as fault:
        print(f"handoff_arcs: {fault}", file=sys.stderr)
        return 1

    with open(args.out, "w") as out:
        out.write("/* Generated by make handoff (flow/handoff.tcl, flow/handoff_arcs.py) from the final database. "
                  "Do not edit. */\n")
        out.write("\n".join(body) + "\n")

    for kind in sorted({row[1] for row in report}):
        rows = [row for row in report if row[1] == kind]
        shifts = [row[6] for row in rows]
        print(f"handoff_arcs: {kind}: {len(rows)} tables shifted by {min(shifts):+.2f} to {max(shifts):+.2f} ps")
    delays = [row for row in report if row[2] in DELAY_TABLES]
    if delays:
        gaps = [row[3] - row[4] for row in delays]
        print(f"handoff_arcs: output tables at the measured load lie {min(gaps):+.2f} to {max(gaps):+.2f} ps "
              f"from the paths measured without derates")
    print(f"handoff_arcs: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
