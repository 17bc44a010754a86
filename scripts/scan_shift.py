#!/usr/bin/env python3
"""Scan shift through every chain of the final netlist"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHAINS = 8
TOP = "minicoy_ice"
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")


class CheckError(Exception):
    pass


def read_chain_report(path):
    if not path.is_file():
        raise CheckError(f"chain report {path} is missing")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 4 or fields[0] != "chain" or not fields[1].isdigit() or not fields[3].isdigit():
            raise CheckError(f"{path}:{number}: cannot parse '{line[:80]}'")
        chain = int(fields[1])
        length = int(fields[3])
        flops = fields[4:]
        if length != len(flops):
            raise CheckError(f"{path}:{number}: chain {chain} gives {length} stages but lists {len(flops)} flops")
        if chain in chains:
            raise CheckError(f"{path}:{number}: chain {chain} appears twice")
        chains[chain] = {"clock": fields[2], "length": length, "flops": [plain_name(flop) for flop in flops]}
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {sorted(chains)} found, 0 to {CHAINS - 1} wanted")
    return chains


def strip_escape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# The report lists names as Tcl words, which may be braced and hold the
# database's escapes (armed_symbol\[0\]).
def plain_name(word):
    if word.startswith("{") and word.endswith("}"):
        word = word[1:-1]
    return re.sub(r"\\(.)", r"\1", word)


def read_netlist(path):
    if not path.is_file():
        raise CheckError(f"netlist {path} is missing")
    text = path.read_text()
    match = re.search(rf"^\s*module\s+{TOP}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no module {TOP}")
    body = match.group(1)

    # ports, as buses or as escaped single bits
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = strip_escape(name)
            bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            if msb:
                for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[(name, index)] = (direction, f"{name}[{index}]", True)
            elif bit:
                ports[(bit.group(1), int(bit.group(2)))] = (direction, "\\" + name + " ", False)
            else:
                ports[(name, None)] = (direction, name, False)
    if not ports:
        raise CheckError(f"{path}: no port declarations in {TOP}")

    # instances and their masters
    masters = {}
    instances = set()
    for master, instance in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        masters[master] = masters.get(master, 0) + 1
        instances.add(plain_name(strip_escape(instance)))
    if not masters:
        raise CheckError(f"{path}: no cell instances in {TOP}")
    return ports, masters, instances


def write_harness(ports, path):
    """Connect the netlist's ports to the testbench's few signals and hold the other inputs at 0."""
    driven = {"clk": "clk", "pclk": "pclk", "rst_n": "rst_n", "presetn": "presetn",
              "scan_en": "scan_en", "test_mode": "test_mode"}
    connections = []
    bused = {}
    for (name, index), (direction, reference, is_bus) in sorted(ports.items(), key=lambda item: str(item[0])):
        if name in driven and index is None:
            signal = driven[name]
        elif name in ("scan_in", "scan_out") and index is not None:
            if index >= CHAINS:
                raise CheckError(f"port {name}[{index}] is beyond the {CHAINS} chains")
            signal = f"{name}[{index}]"
        elif direction == "input":
            signal = "1'b0"
        else:
            signal = ""
        if is_bus:
            bused.setdefault(name, direction)
        else:
            connections.append(f"    .{reference}({signal})")
    for name, direction in bused.items():
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    for name in ("clk", "pclk", "scan_en", "test_mode"):
        if (name, None) not in ports:
            raise CheckError(f"the netlist has no port {name}")
    for index in range(CHAINS):
        for name in ("scan_in", "scan_out"):
            if (name, index) not in ports:
                raise CheckError(f"the netlist has no port {name}[{index}]")

    lines = [
        "// Generated by scripts/scan_shift.py from the netlist's port list",
        "module scan_harness (",
        "  input  logic clk,",
        "  input  logic pclk,",
        "  input  logic rst_n,",
        "  input  logic presetn,",
        "  input  logic scan_en,",
        "  input  logic test_mode,",
        f"  input  logic [{CHAINS - 1}:0] scan_in,",
        f"  output logic [{CHAINS - 1}:0] scan_out",
        ");",
        f"  {TOP} u_block (",
        ",\n".join(connections),
        "  );",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def liberty_files(platform, vt_flavors):
    directory = platform / "lib" / "NLDM"
    files = []
    for vt in sorted(vt_flavors):
        for group in LIBRARY_GROUPS:
            found = sorted(directory.glob(f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_SS_nldm_2*.lib*"))
            if not found:
                raise CheckError(f"no SS Liberty for {group} {VT_NAMES[vt]} in {directory}")
            files.append(found[-1])
    return files


def write_cell_models(masters, platform, cells_dir, work):
    """Write Verilog models of the standard cells from their Liberty
    functions, and copy the project's clock gate model under each name the
    netlist uses."""
    sources = []
    flavors = set()
    library_cells = []
    for master in masters:
        suffix = re.fullmatch(r"\w+_ASAP7_75t_(L|SL|R)", master)
        if PHYSICAL_ONLY.match(master) or CLOCK_GATE.match(master) or not suffix:
            continue
        flavors.add(suffix.group(1))
        library_cells.append(master)

    script = work / "cells.ys"
    models = work / "cells.v"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files(platform, flavors)]
    lines.append(f"write_verilog -noattr {models}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "cells.log", timeout=600)
    sources.append(models)
    modeled = set(re.findall(r"^module\s+(\S+)\s*\(", models.read_text(), re.M))

    clock_gate_model = cells_dir / "ICGx1_ASAP7_75t_L.v"
    stubs = []
    for master in sorted(masters):
        if master in modeled:
            continue
        if CLOCK_GATE.match(master):
            if not clock_gate_model.is_file():
                raise CheckError(f"clock gate model {clock_gate_model} is missing")
            text = clock_gate_model.read_text()
            if master != "ICGx1_ASAP7_75t_L":
                text = re.sub(r"\bmodule\s+ICGx1_ASAP7_75t_L\b", f"module {master}", text)
                copy = work / f"{master}.v"
                copy.write_text(text)
                sources.append(copy)
            else:
                sources.append(clock_gate_model)
        elif (cells_dir / f"{master}.v").is_file():
            sources.append(cells_dir / f"{master}.v")
        elif PHYSICAL_ONLY.match(master):
            stubs.append(f"module {master} ();\nendmodule\n")
        else:
            raise CheckError(f"no simulation model for {master}")
    stub_file = work / "physical_cells.v"
    stub_file.write_text("// Generated by scripts/scan_shift.py: cells without logic\n" + "".join(stubs))
    sources.append(stub_file)
    return sources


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


def compare(inputs, outputs, delay, inverted):
    total = len(outputs) - delay
    matched = sum(1 for n in range(delay, len(outputs)) if outputs[n] == (inputs[n - delay] ^ inverted))
    return matched, total


def fits(inputs, outputs, delay, inverted):
    return all(outputs[n] == (inputs[n - delay] ^ inverted) for n in range(delay, len(outputs)))


# Search for the delay that the chain really has, to tell a wrong length
# from a broken chain.
def find_delay(inputs, outputs, overlap):
    for delay in range(len(outputs) - overlap + 1):
        for inverted in (0, 1):
            if fits(inputs, outputs, delay, inverted):
                return delay, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=Path("build/minicoy_ice/final.v"))
    parser.add_argument("--chains", type=Path, default=Path("build/minicoy_ice/scan_chains_ordered.txt"))
    parser.add_argument("--work", type=Path, default=Path("build/checks/scan"))
    parser.add_argument("--cells", type=Path, default=Path("tb/cells"))
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")))
    parser.add_argument("--bits", type=int, default=512, help="compared bits after each chain is flushed")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        chains = read_chain_report(args.chains)
        ports, masters, instances = read_netlist(args.netlist)
        missing = [flop for chain in chains.values() for flop in chain["flops"] if flop not in instances]
        if missing:
            raise CheckError(f"{len(missing)} flops of the chain report are not in the netlist, first {missing[0]}")

        if args.work.exists():
            shutil.rmtree(args.work)
        args.work.mkdir(parents=True)
        sources = write_cell_models(masters, args.platform, args.cells, args.work)
        harness = args.work / "harness.sv"
        write_harness(ports, harness)

        # Independent random streams, so that crossed chains cannot match.
        longest = max(chain["length"] for chain in chains.values())
        cycles = 2 * longest + args.bits + 64
        generator = random.Random(args.seed)
        inputs = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
        pattern = args.work / "pattern.hex"
        pattern.write_text("".join(
            f"{sum(inputs[chain][n] << chain for chain in range(CHAINS)):02x}\n" for n in range(cycles)))

        testbench = Path(__file__).resolve().parent / "scan_shift_tb.sv"
        build = [
            "verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-assign", "unique",
            "--x-initial", "unique", "-Mdir", str(args.work / "obj"), "-o", "scan_shift",
            *map(str, sources), str(args.netlist), str(harness), str(testbench),
        ]
        run(build, args.work / "verilator.log", timeout=3600)
        simulation_log = args.work / "simulation.log"
        run([str(args.work / "obj" / "scan_shift"), f"+pattern={pattern}", f"+cycles={cycles}",
             "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], simulation_log, timeout=1800)

        outputs = [[None] * cycles for _ in range(CHAINS)]
        recorded = 0
        ended = False
        for line in simulation_log.read_text().splitlines():
            if line.startswith("SHIFT END"):
                ended = True
            elif line.startswith("SHIFT ERROR"):
                raise CheckError(line)
            elif line.startswith("SHIFT "):
                fields = line.split()
                if len(fields) != 4:
                    raise CheckError(f"cannot parse '{line}' in {simulation_log}")
                cycle = int(fields[1])
                applied = int(fields[2], 16)
                observed = int(fields[3], 16)
                for chain in range(CHAINS):
                    if (applied >> chain) & 1 != inputs[chain][cycle]:
                        raise CheckError(f"cycle {cycle}: the testbench applied another pattern than written")
                    outputs[chain][cycle] = (observed >> chain) & 1
                recorded += 1
        if not ended or recorded != cycles:
            raise CheckError(f"{recorded} of {cycles} shift cycles recorded in {simulation_log}")
    except CheckError as error:
        print(f"scan_shift: ERROR {error}")
        print("SCAN SHIFT FAIL")
        return 1

    # per chain
    failed = 0
    for chain in range(CHAINS):
        length = chains[chain]["length"]
        inverted = length % 2
        matched, total = compare(inputs[chain], outputs[chain], length, inverted)
        line = (f"chain {chain} {chains[chain]['clock']:<5} {length:5d} stages "
                f"{'inverted' if inverted else 'true':<8} {matched:5d} of {total:5d} bits match")
        if matched == total and total >= args.bits:
            print(f"{line}  pass")
            continue
        failed += 1
        found, found_inverted = find_delay(inputs[chain], outputs[chain], args.bits)
        if found is None:
            print(f"{line}  FAIL, no delay fits")
        else:
            print(f"{line}  FAIL, the stream fits {found} stages {'inverted' if found_inverted else 'true'}")

    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
