#!/usr/bin/env python3
"""Registers of a flat mapped netlist that reach no output port and no macro input"""

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path


class CheckError(Exception):
    pass


# Liberty

def read_text(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt") as source:
            return source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")


LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|\\\n|[{};]|[^{};"/\\]+|/|\\', re.S)
GROUP_HEAD = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*$", re.S)
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\"]*?)\"?\s*$", re.S)


def read_liberty(path, cells, macro):
    """Adds each cell of the file with its pin directions and kind."""
    text = read_text(path)
    stack = []
    pending = ""
    cell = None
    pin = None
    found = 0
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        if token == "{":
            head = GROUP_HEAD.match(pending)
            kind, name = (head.group(1), head.group(2).strip()) if head else ("", "")
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = {"pins": {}, "register": False, "gate": False, "macro": macro}
                cells[name] = cell
                found += 1
            elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin = name
            elif kind in ("ff", "latch", "ff_bank", "latch_bank") and cell is not None:
                cell["register"] = True
            pending = ""
        elif token == "}":
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            kind = stack.pop()
            if kind in ("pin", "bus") and len(stack) == 2:
                pin = None
            elif kind == "cell" and len(stack) == 1:
                cell = None
            pending = ""
        elif token == ";":
            attribute = ATTRIBUTE.match(pending)
            if attribute and cell is not None:
                key, value = attribute.group(1), attribute.group(2).strip()
                if key == "direction" and pin is not None:
                    cell["pins"][pin] = value
                elif key == "clock_gating_integrated_cell":
                    cell["gate"] = True
            pending = ""
        else:
            pending += token
    if stack:
        raise CheckError(f"{path}: unbalanced braces")
    if found == 0:
        raise CheckError(f"{path} holds no cell")


# Netlist

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.X | re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = NETLIST_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: cannot parse {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group(0)
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def constant_bits(token, path, line):
    if "'" not in token:
        value = int(token)
        return [("const", (value >> bit) & 1) for bit in reversed(range(32))]
    width_text, rest = token.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    width = int(width_text) if width_text else 32
    if re.search(r"[xXzZ?]", digits):
        bits = []
        per_digit = {2: 1, 8: 3, 16: 4}.get(base)
        if per_digit is None:
            raise CheckError(f"{path}:{line}: unknown digits in {token}")
        for digit in digits:
            if digit in "xXzZ?":
                bits.extend([("const", "x")] * per_digit)
            else:
                value = int(digit, base)
                bits.extend(("const", (value >> bit) & 1) for bit in reversed(range(per_digit)))
        bits = bits[-width:]
        return [("const", "x")] * (width - len(bits)) + bits
    value = int(digits, base)
    return [("const", (value >> bit) & 1) for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(read_text(path), path)
        self.index = 0
        self.module = None
        self.vectors = {}
        self.inputs = []
        self.outputs = []
        self.assigns = []
        self.instances = []

    def peek(self):
        if self.index >= len(self.tokens):
            return ("end", "", self.tokens[-1][2] if self.tokens else 0)
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "end":
            raise CheckError(f"{self.path}: ends inside module {self.module}")
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            expected = value or kind
            raise CheckError(f"{self.path}:{token[2]}: expected {expected}, found {token[1]!r}")
        self.index += 1
        return token

    def parse(self):
        modules = 0
        while self.peek()[0] != "end":
            self.take("module")
            if modules:
                raise CheckError(f"{self.path}:{self.peek()[2]}: a second module; the netlist must be flat")
            modules += 1
            self.module = self.take(kind="name")[1]
            self.port_list()
            while self.peek()[1] != "endmodule":
                self.statement()
            self.take("endmodule")
        if not modules:
            raise CheckError(f"{self.path}: no module")
        return self

    def port_list(self):
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.take(kind="name")
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take(kind="number")[1])
        self.take(":")
        lsb = int(self.take(kind="number")[1])
        self.take("]")
        return (msb, lsb)

    def statement(self):
        kind, word, line = self.peek()
        if word in ("input", "output", "inout", "wire"):
            self.take()
            if self.peek()[1] == "signed":
                self.take()
            bounds = self.range()
            names = [self.take(kind="name")[1]]
            while self.peek()[1] == ",":
                self.take(",")
                names.append(self.take(kind="name")[1])
            self.take(";")
            for name in names:
                if name not in self.vectors or bounds is not None:
                    self.vectors[name] = bounds
                if word in ("input", "inout"):
                    self.inputs.append(name)
                if word in ("output", "inout"):
                    self.outputs.append(name)
        elif word == "assign":
            self.take()
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            if len(left) != len(right):
                right = right[-len(left):] if len(right) > len(left) else [("const", 0)] * (len(left) - len(right)) + right
            self.assigns.append((left, right, line))
        elif kind == "name":
            cell_type = self.take()[1]
            if self.peek()[1] == "#":
                raise CheckError(f"{self.path}:{line}: parameters on instance of {cell_type}")
            name = self.take(kind="name")[1]
            self.take("(")
            pins = {}
            while self.peek()[1] != ")":
                self.take(".")
                pin = self.take(kind="name")[1]
                self.take("(")
                pins[pin] = self.expression() if self.peek()[1] != ")" else []
                self.take(")")
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            self.instances.append((cell_type, name, pins, line))
        else:
            raise CheckError(f"{self.path}:{line}: cannot parse {word!r}")

    def bits_of(self, name, line):
        if name not in self.vectors:
            raise CheckError(f"{self.path}:{line}: {name} is not declared")
        bounds = self.vectors[name]
        if bounds is None:
            return [("net", name)]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [("net", f"{name}[{bit}]") for bit in range(msb, lsb + step, step)]

    def expression(self):
        kind, word, line = self.peek()
        if word == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.tokens[self.index + 1][1] == "{":
                count = int(self.take()[1])
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(word, self.path, line)
        name = self.take(kind="name")[1]
        if self.peek()[1] != "[":
            return self.bits_of(name, line)
        self.take("[")
        high = int(self.take(kind="number")[1])
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take(kind="number")[1])
        self.take("]")
        if name not in self.vectors or self.vectors[name] is None:
            raise CheckError(f"{self.path}:{line}: {name} is not declared as a vector")
        msb, lsb = self.vectors[name]
        for bit in (high, low):
            if not min(msb, lsb) <= bit <= max(msb, lsb):
                raise CheckError(f"{self.path}:{line}: bit {bit} outside {name}[{msb}:{lsb}]")
        step = -1 if high >= low else 1
        return [("net", f"{name}[{bit}]") for bit in range(high, low + step, step)]


# Analysis

class Aliases:
    def __init__(self):
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def dead_registers(netlist, cells):
    aliases = Aliases()
    for left, right, line in netlist.assigns:
        for target, source in zip(left, right):
            if target[0] != "net":
                raise CheckError(f"{netlist.path}:{line}: assignment to a constant")
            if source[0] == "net":
                aliases.join(source, target)

    drivers = defaultdict(list)
    sinks = set()
    registers = []
    unknown = sorted({cell_type for cell_type, _, _, _ in netlist.instances if cell_type not in cells})
    if unknown:
        raise CheckError(f"{netlist.path}: no Liberty for {len(unknown)} cell types: {' '.join(unknown[:10])}")

    inputs_of = {}
    for number, (cell_type, name, pins, line) in enumerate(netlist.instances):
        cell = cells[cell_type]
        inputs = []
        for pin, bits in pins.items():
            direction = cell["pins"].get(pin)
            if direction is None:
                raise CheckError(f"{netlist.path}:{line}: {cell_type} has no pin {pin}")
            nets = [aliases.find(bit) for bit in bits if bit[0] == "net"]
            if direction in ("output", "inout"):
                for net in nets:
                    drivers[net].append(number)
            if direction in ("input", "inout"):
                inputs.extend(nets)
                if cell["macro"]:
                    sinks.update(nets)
        inputs_of[number] = inputs
        if cell["register"] and not cell["gate"]:
            registers.append(number)

    for port in netlist.outputs:
        sinks.update(aliases.find(bit) for bit in netlist.bits_of(port, 0))
    if not sinks:
        raise CheckError(f"{netlist.path}: module {netlist.module} has no output port and no macro")
    if not registers:
        raise CheckError(f"{netlist.path}: no register found; is this a mapped netlist?")

    # backward from the ports and macro inputs
    live = set()
    seen = set(sinks)
    work = list(sinks)
    while work:
        net = work.pop()
        for number in drivers.get(net, ()):
            if number in live:
                continue
            live.add(number)
            if cells[netlist.instances[number][0]]["macro"]:
                continue
            for source in inputs_of[number]:
                if source not in seen:
                    seen.add(source)
                    work.append(source)

    dead = [netlist.instances[number][1] for number in registers if number not in live]
    return len(registers), dead


BIT_NAME = re.compile(r"^(.*)\[(\d+)\]$")
# Yosys appends the type of the flop it inferred to the register's name
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")


def bit_ranges(bits):
    bits = sorted(set(bits), reverse=True)
    ranges = []
    start = end = bits[0]
    for bit in bits[1:]:
        if bit == end - 1:
            end = bit
        else:
            ranges.append((start, end))
            start = end = bit
    ranges.append((start, end))
    return ",".join(f"{high}" if high == low else f"{high}:{low}" for high, low in ranges)


def group(names):
    groups = defaultdict(list)
    for name in names:
        name = FLOP_SUFFIX.sub("", name)
        match = BIT_NAME.match(name)
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            groups[name].append(None)
    rows = []
    for register, bits in sorted(groups.items()):
        indexed = [bit for bit in bits if bit is not None]
        label = f"{register}[{bit_ranges(indexed)}]" if indexed else register
        rows.append((len(bits), label))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="flat mapped netlist, before scan insertion")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True, help="Liberty of the standard cells")
    parser.add_argument("--macro-liberty", type=Path, nargs="*", default=[], help="Liberty of the macros")
    parser.add_argument("--fail-on-dead", action="store_true", help="exit 1 when any register is dead")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells, macro=False)
        for path in args.macro_liberty:
            read_liberty(path, cells, macro=True)
        netlist = Netlist(args.netlist).parse()
        total, dead = dead_registers(netlist, cells)
    except CheckError as error:
        print(f"dead_registers: ERROR {error}")
        print("DEAD REGISTERS FAIL")
        return 2

    rows = group(dead)
    print(f"dead_registers: {args.netlist}, module {netlist.module}, {total} registers, "
          f"{len(dead)} dead in {len(rows)} groups")
    if rows:
        print(f"{'bits':>6}  register")
        for count, label in rows:
            print(f"{count:>6}  {label}")
    if dead and args.fail_on_dead:
        print("DEAD REGISTERS FAIL")
        return 1
    print("DEAD REGISTERS PASS" if not dead else "DEAD REGISTERS LISTED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
