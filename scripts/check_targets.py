#!/usr/bin/env python3
"""Targets of the specification that the sign-off command does not measure"""

import argparse
import gzip
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

START_UTILIZATION_PCT = 48.0
DIE_ASPECT_MIN = 1.2475
DIE_ASPECT_MAX = 1.2525
DIE_AREA_MAX_UM2 = 51100.0
SLVT_SHARE_PCT = 35.0
CORNERS = ["SS", "FF"]
GROUPS = ["fft", "est", "wht", "apb"]
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
SCRIPTS = Path(__file__).resolve().parent


class CheckError(Exception):
    pass


def run_openroad(script, environment, log, timeout, threads):
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)]
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env={**os.environ, **environment})
        except subprocess.TimeoutExpired:
            raise CheckError(f"openroad ran past {timeout} s on {script.name}, see {log}")
        except FileNotFoundError:
            raise CheckError("openroad is not installed")
    text = Path(log).read_text()
    if result.returncode != 0 or re.search(r"^\[ERROR|^Error", text, re.M):
        raise CheckError(f"openroad failed on {script.name}, see {log}")
    return [line.split()[1:] for line in text.splitlines() if line.startswith("TARGET ")]


def liberty_areas(platform, flavors, cells):
    areas = {}
    directory = platform / "lib" / "NLDM"
    for flavor in sorted(flavors):
        for group in LIBRARY_GROUPS:
            files = sorted(directory.glob(f"asap7sc7p5t_{group}_{VT_NAMES[flavor]}_SS_nldm_2*.lib*"))
            if not files:
                raise CheckError(f"no SS Liberty for {group} {VT_NAMES[flavor]} in {directory}")
            opener = gzip.open if files[0].suffix == ".gz" else open
            cell = None
            with opener(files[0], "rt") as liberty:
                for line in liberty:
                    match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                    if match:
                        cell = match.group(1)
                        continue
                    match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)\s*;?\s*$", line)
                    if match and cell and cell not in areas:
                        areas[cell] = float(match.group(1))
    missing = sorted(set(cells) - set(areas))
    if missing:
        raise CheckError(f"{len(missing)} cells of the netlist have no SS Liberty area, first {missing[0]}")
    return areas


def synthesized_cell_area(netlist, platform, macro_masters):
    if not netlist.is_file():
        raise CheckError(f"{netlist} is missing")
    counts = {}
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", netlist.read_text(), re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        counts[master] = counts.get(master, 0) + 1
    cells = {master: count for master, count in counts.items() if master not in macro_masters}
    if not cells:
        raise CheckError(f"{netlist} has no cell instances")
    flavors = set()
    for master in cells:
        match = re.fullmatch(r"\w+_ASAP7_75t_(L|SL|R)", master)
        if not match:
            raise CheckError(f"{netlist}: {master} is neither a kit cell nor a macro of the layout")
        flavors.add(match.group(1))
    areas = liberty_areas(platform, flavors, cells)
    return sum(areas[master] * count for master, count in cells.items()), sum(cells.values())


def read_modes(config):
    if not config.is_file():
        raise CheckError(f"{config} is missing")
    try:
        modes = tomllib.loads(config.read_text()).get("mode", [])
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{config}: {error}")
    if not modes:
        raise CheckError(f"{config} names no mode")
    found = []
    for mode in modes:
        sdc = [Path(path) for path in mode.get("sdc", [])]
        if not sdc or "name" not in mode:
            raise CheckError(f"{config}: a mode has no name or no SDC")
        for path in sdc:
            if not path.is_file():
                raise CheckError(f"{path} of mode {mode['name']} is missing")
        found.append((mode["name"], sdc))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, default=Path("build/minicoy_ice/final.odb"))
    parser.add_argument("--synth", type=Path, default=Path("build/minicoy_ice/synth.v"))
    parser.add_argument("--spef", default="build/minicoy_ice/final.spef",
                        help="parasitics, with {corner} in lower case where each corner has its own")
    parser.add_argument("--config", type=Path, default=Path("signoff/minicoy_ice.toml"))
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")))
    parser.add_argument("--work", type=Path, default=Path("build/checks/targets"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    results = []
    failed = 0

    def item(name, figure, verdict):
        nonlocal failed
        if verdict == "FAIL":
            failed += 1
        results.append(f"{name:<28} {figure:<64} {verdict}")

    try:
        if not args.odb.is_file():
            raise CheckError(f"{args.odb} is missing")
        modes = read_modes(args.config)
        environment = {"TARGETS_ODB": str(args.odb), "TARGETS_PLATFORM": str(args.platform)}

        # outline, utilization and flavors
        layout = run_openroad(SCRIPTS / "targets_layout.tcl", environment, args.work / "layout.log", 900, args.threads)
        die = core = None
        macros = {}
        flavors = {}
        for fields in layout:
            if fields[0] == "die" and len(fields) == 3:
                die = (float(fields[1]), float(fields[2]))
            elif fields[0] == "core" and len(fields) == 3:
                core = (float(fields[1]), float(fields[2]))
            elif fields[0] == "macro" and len(fields) == 4:
                macros[fields[1]] = (fields[2], float(fields[3]))
            elif fields[0] == "cells" and len(fields) == 3:
                flavors[fields[1]] = int(fields[2])
            else:
                raise CheckError(f"cannot parse 'TARGET {' '.join(fields)}' in {args.work / 'layout.log'}")
        if die is None or core is None or not flavors:
            raise CheckError(f"outline, core or cells missing from {args.work / 'layout.log'}")

        macro_area = sum(area for master, area in macros.values())
        macro_masters = {master for master, area in macros.values()}
        cell_area, cell_count = synthesized_cell_area(args.synth, args.platform, macro_masters)
        core_area = core[0] * core[1]
        utilization = 100.0 * (cell_area + macro_area) / core_area
        # The die keeps the release 1.0 outline, sized at 48%, so a smaller
        # netlist starts lower and only the upper bound applies.
        item("start_utilization", f"{utilization:.2f}% = ({cell_area:.1f} + {macro_area:.1f} um2) / {core_area:.1f} um2, "
             f"at most {START_UTILIZATION_PCT:.0f}%, no lower bound since the die keeps the 1.0 outline",
             "pass" if utilization <= START_UTILIZATION_PCT else "FAIL")
        width, height = die
        ratio = width / height
        item("outline_aspect", f"{ratio:.4f} = {width:.3f} / {height:.3f} um",
             "pass" if DIE_ASPECT_MIN <= ratio <= DIE_ASPECT_MAX else "FAIL")
        item("die_area", f"{width * height:.0f} um2, at most {DIE_AREA_MAX_UM2:.0f}",
             "pass" if width * height <= DIE_AREA_MAX_UM2 else "FAIL")
        total = sum(flavors.values())
        share = 100.0 * flavors.get("SL", 0) / total
        item("slvt_share", f"{share:.2f}% = {flavors.get('SL', 0)} of {total} cells",
             "pass" if share <= SLVT_SHARE_PCT else "FAIL")

        # clocks in every mode and corner
        limits_seen = False
        slew_lines = []
        for mode, sdc in modes:
            for corner in CORNERS:
                spef = Path(args.spef.format(corner=corner.lower()))
                if not spef.is_file():
                    raise CheckError(f"{spef} is missing")
                log = args.work / f"clock_{mode}_{corner}.log"
                environment.update(TARGETS_CORNER=corner, TARGETS_SPEF=str(spef),
                                   TARGETS_SDC=" ".join(str(path) for path in sdc))
                measured = run_openroad(SCRIPTS / "targets_clock.tcl", environment, log, 1800, args.threads)
                groups = {}
                limits = {}
                worst = {}
                over = {}
                for fields in measured:
                    if fields[0] == "latency" and len(fields) == 7:
                        groups[fields[1]] = fields[2:]
                    elif fields[0] == "slew_limit" and len(fields) == 3:
                        limits[fields[1]] = float(fields[2])
                    elif fields[0] == "slew" and len(fields) == 5:
                        worst[fields[1]] = (int(fields[2]), float(fields[3]), fields[4])
                    elif fields[0] == "slew_over" and len(fields) == 4:
                        over.setdefault(fields[1], []).append((float(fields[3]), fields[2]))
                    else:
                        raise CheckError(f"cannot parse 'TARGET {' '.join(fields)}' in {log}")
                missing = [group for group in GROUPS if group not in groups]
                if missing or not worst:
                    raise CheckError(f"{' '.join(missing) or 'clock slew'} missing from {log}")

                for group in GROUPS:
                    clocks, count, low, high, mean = groups[group]
                    item(f"latency {group}_ {mode} {corner}",
                         f"{clocks} {count} registers, {low} to {high} ps, mean {mean}, skew "
                         f"{float(high) - float(low):.1f} ps", "info")

                for clock, (count, slew, pin) in sorted(worst.items()):
                    name = f"clock_slew {clock} {mode} {corner}"
                    if clock in limits:
                        limits_seen = True
                        misses = over.get(clock, [])
                        item(name, f"{count} pins, worst {slew:.1f} ps at {pin}, limit {limits[clock]:.1f}, "
                             f"{len(misses)} over", "FAIL" if misses else "pass")
                    else:
                        slew_lines.append((name, f"{count} pins, worst {slew:.1f} ps at {pin}"))
        if not limits_seen:
            for name, figure in slew_lines:
                item(name, figure, "info")
            sdc_files = " ".join(sorted({str(path) for mode, sdc in modes for path in sdc}))
            results.append(f"{'clock_slew_limit':<28} N/A: no set_max_transition -clock_path in {sdc_files}")
        else:
            for name, figure in slew_lines:
                item(name, figure + ", no limit in this mode", "info")
    except (CheckError, ValueError) as error:
        for line in results:
            print(line)
        print(f"targets: ERROR {error}")
        print("TARGETS FAIL")
        return 1

    for line in results:
        print(line)
    print("TARGETS FAIL" if failed else "TARGETS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
