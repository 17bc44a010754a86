#!/usr/bin/env python3
"""Compare the top-level timing of the block's model with its flat timing, port by port."""

import argparse
import re
import sys

# Checks that every interface must show in both views. The resets have no
# hold check, since they are asynchronous and enter synchronizers.
EXPECTED = {
    ("fft", "in"): ("setup", "hold"),
    ("est", "in"): ("setup", "hold"),
    ("est", "out"): ("setup", "hold"),
    ("wht", "in"): ("setup", "hold"),
    ("wht", "out"): ("setup", "hold"),
    ("apb", "in"): ("setup", "hold"),
    ("apb", "out"): ("setup", "hold"),
    ("resets", "in"): ("setup",),
    ("scan", "in"): ("setup", "hold"),
    ("scan", "out"): ("setup", "hold"),
}
CHECKS = ("setup", "hold")

PORT_LINE = re.compile(r"^port (\S+) (in|out) (\S+) (-?\d+\.\d+|none) (-?\d+\.\d+|none)$")
ARRIVAL_LINE = re.compile(r"^arrival (\S+) (-?\d+\.\d+)$")
END_LINE = re.compile(r"^end (\d+) ports$")


class Report:
    def __init__(self, path, view, corner, problems):
        self.path = path
        self.ports = {}
        self.arrivals = {}
        self.good = False
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            problems.append(f"{path}: cannot read ({error.strerror})")
            return
        if not lines or lines[0] != f"toplevel {view} {corner}":
            problems.append(f"{path}: first line is not 'toplevel {view} {corner}'")
            return
        ended = None
        for number, line in enumerate(lines[1:], 2):
            if ended is not None:
                problems.append(f"{path}:{number}: line after the end: '{line}'")
                return
            match = PORT_LINE.match(line)
            if match:
                interface, direction, name, setup, hold = match.groups()
                if name in self.ports:
                    problems.append(f"{path}:{number}: port {name} twice")
                    return
                self.ports[name] = (interface, direction, figure(setup), figure(hold))
                continue
            match = ARRIVAL_LINE.match(line)
            if match:
                self.arrivals[match.group(1)] = float(match.group(2))
                continue
            match = END_LINE.match(line)
            if match:
                ended = int(match.group(1))
                continue
            problems.append(f"{path}:{number}: unparsed line '{line}'")
            return
        if ended is None:
            problems.append(f"{path}: no end line, the report is cut short")
            return
        if ended != len(self.ports):
            problems.append(f"{path}: end line counts {ended} ports, the report lists {len(self.ports)}")
            return
        if set(self.arrivals) != {"clk_top", "pclk_top"}:
            problems.append(f"{path}: arrivals of clk_top and pclk_top missing")
            return
        self.good = True


def figure(text):
    return None if text == "none" else float(text)


def compare_corner(directory, corner, judged, optimism, pessimism, shown, problems, rows, untimed):
    model = Report(f"{directory}/model_{corner}.txt", "model", corner, problems)
    flat = Report(f"{directory}/flat_{corner}.txt", "flat", corner, problems)
    if not (model.good and flat.good):
        return

    for clock in ("clk_top", "pclk_top"):
        if abs(model.arrivals[clock] - flat.arrivals[clock]) > 0.005:
            problems.append(f"{corner}: {clock} arrives at {model.arrivals[clock]} ps in the model "
                            f"session and {flat.arrivals[clock]} ps in the flat one")
    for name in sorted(set(model.ports) ^ set(flat.ports)):
        problems.append(f"{corner}: port {name} is in one report only")

    groups = {}
    for name in sorted(set(model.ports) & set(flat.ports)):
        interface, direction, model_setup, model_hold = model.ports[name]
        if flat.ports[name][:2] != (interface, direction):
            problems.append(f"{corner}: port {name} is {interface} {direction} in the model "
                            f"report and {' '.join(flat.ports[name][:2])} in the flat one")
            continue
        if interface == "none":
            problems.append(f"{corner}: port {name} belongs to no interface")
            continue
        if (interface, direction) not in EXPECTED:
            problems.append(f"{corner}: port {name} is {interface} {direction}, which is no known interface")
            continue
        for check, model_slack, flat_slack in (("setup", model_setup, flat.ports[name][2]),
                                               ("hold", model_hold, flat.ports[name][3])):
            if model_slack is None and flat_slack is None:
                untimed.setdefault((corner, check), []).append(name)
                continue
            if model_slack is None or flat_slack is None:
                view = "flat" if model_slack is None else "model"
                problems.append(f"{corner} {check}: {name} is timed in the {view} view only")
                continue
            group = groups.setdefault((interface, direction, check), [])
            group.append((name, model_slack, flat_slack))
            difference = model_slack - flat_slack
            if name in shown:
                print(f"show {corner} {check} {name} model {model_slack:.2f} flat {flat_slack:.2f} "
                      f"difference {difference:+.2f}")
            if check not in judged:
                continue
            if difference > optimism:
                problems.append(f"{corner} {check}: {name} model {model_slack:.2f} ps, flat {flat_slack:.2f} ps, "
                                f"the model is {difference:.2f} ps optimistic (at most {optimism:g})")
            elif -difference > pessimism:
                problems.append(f"{corner} {check}: {name} model {model_slack:.2f} ps, flat {flat_slack:.2f} ps, "
                                f"the model is {-difference:.2f} ps pessimistic (at most {pessimism:g})")

    for (interface, direction), checks in EXPECTED.items():
        for check in CHECKS:
            group = groups.get((interface, direction, check))
            if not group:
                if check in checks and check in judged:
                    problems.append(f"{corner} {check}: interface {interface} {direction} has no timed port")
                continue
            model_worst = min(group, key=lambda item: item[1])
            flat_worst = min(group, key=lambda item: item[2])
            differences = [item[1] - item[2] for item in group]
            rows.append((check in judged, corner, check, interface, direction, len(group), model_worst[1], flat_worst[2],
                         model_worst[1] - flat_worst[2], max(differences), min(differences),
                         flat_worst[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the model_CORNER.txt and flat_CORNER.txt reports")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--judge", nargs="+", required=True, metavar="CORNER:CHECK",
                        help="checks held to the tolerances, for example ss:setup ff:hold")
    parser.add_argument("--optimism-ps", type=float, required=True,
                        help="largest amount by which the model's slack may exceed the flat one")
    parser.add_argument("--pessimism-ps", type=float, required=True,
                        help="largest amount by which the model's slack may fall short of the flat one")
    parser.add_argument("--show", nargs="*", default=[], metavar="PORT",
                        help="print the model and flat slack of these ports")
    args = parser.parse_args()

    judged = {}
    for item in args.judge:
        corner, _, check = item.partition(":")
        if corner not in args.corners or check not in CHECKS:
            parser.error(f"--judge {item} names no corner of --corners and check of {' '.join(CHECKS)}")
        judged.setdefault(corner, set()).add(check)

    problems = []
    rows = []
    untimed = {}
    for corner in args.corners:
        compare_corner(args.dir, corner, judged.get(corner, set()), args.optimism_ps, args.pessimism_ps,
                       set(args.show), problems, rows, untimed)

    heading = ("corner check  interface  dir  ports  model ps  flat ps  difference  port range      "
               "flat worst port")
    for judged_rows, title in ((True, "judged"), (False, "for information, not judged")):
        selected = [row[1:] for row in rows if row[0] == judged_rows]
        if not selected:
            continue
        print(f"{title}:")
        print(heading)
        for corner, check, interface, direction, count, model, flat, difference, high, low, port in selected:
            print(f"{corner:<6} {check:<6} {interface:<10} {direction:<4} {count:>5} {model:>9.2f} {flat:>8.2f} "
                  f"{difference:>+11.2f}  {low:+6.2f} {high:+6.2f}  {port}")
    if rows:
        print("difference is model minus flat worst slack; port range is the least and largest "
              "model minus flat slack over the ports")
    for (corner, check), names in sorted(untimed.items()):
        print(f"{corner} {check}: not timed in either view: {' '.join(names)}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"TOPLEVEL FAIL: {len(problems)} problems")
        return 1
    count = sum(1 for row in rows if row[0])
    print(f"TOPLEVEL PASS: {count} judged interface checks within +{args.optimism_ps:g} / -{args.pessimism_ps:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
