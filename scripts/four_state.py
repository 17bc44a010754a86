#!/usr/bin/env python3
"""Four-state RTL simulation in Icarus of the control outputs after reset"""

import argparse
import json
import subprocess
import sys
from pathlib import Path

OUTPUTS = ["est_ready", "wht_valid", "wht_last", "apb_pready", "apb_pslverr", "irq", "scan_out"]


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


def design_sources(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    try:
        design = json.loads(path.read_text())
        files = [Path(name) for name in design["files"]]
        includes = [Path(name) for name in design.get("inc") or []]
        defines = design.get("defines") or {}
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read the file list of {path}: {error}")
    missing = [str(name) for name in files if not name.is_file()]
    if missing:
        raise CheckError(f"{len(missing)} RTL files of {path} are missing: {' '.join(missing)}")
    if isinstance(defines, list):
        defines = {name: None for name in defines}
    return files, includes, defines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--cells", type=Path, default=Path("tb/cells"))
    parser.add_argument("--work", type=Path, default=Path("build/checks/four_state"))
    args = parser.parse_args()

    try:
        files, includes, defines = design_sources(args.design)
        cell_models = sorted(args.cells.glob("*.v"))
        if not cell_models:
            raise CheckError(f"no cell models in {args.cells}")
        args.work.mkdir(parents=True, exist_ok=True)
        testbench = Path(__file__).resolve().parent / "four_state_tb.sv"
        simulation = args.work / "four_state.vvp"
        simulation.unlink(missing_ok=True)

        # Icarus has no concurrent assertions, so only the supported ones are kept.
        command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "four_state_tb", "-o", str(simulation)]
        command += [f"-I{path}" for path in includes]
        command += [f"-D{name}" if value is None else f"-D{name}={value}" for name, value in defines.items()]
        command += [str(path) for path in cell_models + files + [testbench]]
        run(command, args.work / "iverilog.log", timeout=600)
        log = args.work / "simulation.log"
        run(["vvp", "-n", str(simulation)], log, timeout=1800)

        results = {}
        ended = None
        header = None
        for line in log.read_text().splitlines():
            if line.startswith("reset released"):
                header = line
            elif line.startswith("FOUR_STATE END"):
                ended = int(line.split()[2])
            elif line.startswith("FOUR_STATE "):
                fields = line.split()
                if len(fields) < 3 or fields[1] not in OUTPUTS:
                    raise CheckError(f"cannot parse '{line}' in {log}")
                results[fields[1]] = line[len("FOUR_STATE "):]
        missing = [name for name in OUTPUTS if name not in results]
        if ended is None or missing or header is None:
            raise CheckError(f"the simulation did not report {' '.join(missing) or 'its end'}, see {log}")
    except CheckError as error:
        print(f"four_state: ERROR {error}")
        print("FOUR STATE FAIL")
        return 1

    print(header)
    failed = 0
    for name in OUTPUTS:
        print(results[name])
        if not results[name].endswith("pass"):
            failed += 1
    if failed != ended:
        print(f"four_state: ERROR the testbench counted {ended} failures, its lines {failed}")
        failed = max(failed, 1)
    print("FOUR STATE FAIL" if failed else "FOUR STATE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
