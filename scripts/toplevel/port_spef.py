#!/usr/bin/env python3
"""Copy the port nets of a block SPEF as nets of the top that instantiates it.

OpenSTA's read_spef -path binds a block's port net to the hierarchical pin,
not to the top's port that drives or loads it, and then leaves the net
partially unannotated. The top-level check reads the block SPEF with -path
for every inner net and this copy for the port nets. The wrapper must connect
every block port to a top port of the same name. Coupling capacitance to
other nets is grounded, as read_spef does by default.
"""

import argparse
import sys


def fail(message):
    print(f"port_spef: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True, help="block SPEF")
    parser.add_argument("--instance", required=True, help="block instance in the top")
    parser.add_argument("--design", required=True, help="top module")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        source = open(args.spef)
    except OSError as error:
        fail(f"cannot read {args.spef}: {error.strerror}")

    header = []
    names = {}
    ports = []
    nets = []
    section = "header"
    net = None
    divider = "/"
    delimiter = ":"

    def resolve(token):
        if token.startswith("*"):
            key, _, rest = token.partition(delimiter)
            if key not in names:
                fail(f"{token} is not in the name map")
            return names[key] + (delimiter + rest if rest else "")
        return token

    with source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("*NAME_MAP"):
                section = "names"
                continue
            if text.startswith("*PORTS"):
                section = "ports"
                continue
            if text.startswith("*D_NET"):
                section = "net"
                fields = text.split()
                if len(fields) != 3:
                    fail(f"line {number}: cannot read '{text}'")
                net = {"name": resolve(fields[1]), "cap": fields[2], "part": None,
                       "ports": [], "pins": [], "caps": [], "resistors": []}
                continue

            if section == "header":
                header.append(text)
                if text.startswith("*DIVIDER"):
                    divider = text.split()[1]
                if text.startswith("*DELIMITER"):
                    delimiter = text.split()[1]
            elif section == "names":
                key, _, name = text.partition(" ")
                names[key] = name
            elif section == "ports":
                fields = text.split()
                if len(fields) < 2 or fields[1] not in ("I", "O", "B"):
                    fail(f"line {number}: cannot read port '{text}'")
                ports.append((resolve(fields[0]), fields[1]))
            elif section == "net":
                if text in ("*CONN", "*CAP", "*RES"):
                    net["part"] = text
                elif text == "*END":
                    if net["ports"]:
                        nets.append(net)
                    net = None
                    section = "between"
                elif net["part"] == "*CONN":
                    fields = text.split()
                    if fields[0] == "*P":
                        net["ports"].append((resolve(fields[1]), fields[2:]))
                    elif fields[0] == "*I":
                        net["pins"].append((resolve(fields[1]), fields[2:]))
                    else:
                        fail(f"line {number}: cannot read connection '{text}'")
                elif net["part"] == "*CAP":
                    fields = text.split()
                    if len(fields) not in (3, 4):
                        fail(f"line {number}: cannot read capacitance '{text}'")
                    net["caps"].append([resolve(field) for field in fields[1:]])
                elif net["part"] == "*RES":
                    fields = text.split()
                    if len(fields) != 4:
                        fail(f"line {number}: cannot read resistance '{text}'")
                    net["resistors"].append([resolve(field) for field in fields[1:]])
                else:
                    fail(f"line {number}: '{text}' outside a section of its net")

    if not ports:
        fail(f"{args.spef} lists no ports")
    if not nets:
        fail(f"{args.spef} has no port net")

    # node names of the block, as seen from the top
    prefix = args.instance + divider
    port_names = {name for name, _ in ports}

    def top_node(node, net_name, port_name):
        if node == port_name:
            return port_name
        if node.startswith(net_name + delimiter):
            return port_name + node[len(net_name):]
        if node in port_names:
            fail(f"net {net_name} reaches port {node} as well as {port_name}")
        return prefix + node

    out = open(args.out, "w")
    out.write(f'*SPEF "ieee 1481-1999"\n*DESIGN "{args.design}"\n')
    for line in header:
        if line.split()[0] not in ("*SPEF", "*DESIGN"):
            out.write(line + "\n")
    out.write("\n*PORTS\n")
    for name, direction in ports:
        out.write(f"{name} {direction}\n")

    written = 0
    for net in nets:
        if len(net["ports"]) != 1:
            fail(f"net {net['name']} connects {len(net['ports'])} ports")
        port_name = net["ports"][0][0]
        own = {port_name} | {pin for pin, _ in net["pins"]}

        def is_own(node):
            return node in own or node.startswith(net["name"] + delimiter)

        out.write(f"\n*D_NET {port_name} {net['cap']}\n*CONN\n")
        out.write(f"*P {port_name} {' '.join(net['ports'][0][1])}\n")
        for pin, rest in net["pins"]:
            out.write(f"*I {prefix}{pin} {' '.join(rest)}\n")

        grounded = {}
        order = []
        for entry in net["caps"]:
            if len(entry) == 2:
                node, value = entry
            else:
                first, second, value = entry
                node = first if is_own(first) else second
                if not is_own(node):
                    fail(f"coupling {first} {second} touches no node of net {net['name']}")
            if node not in grounded:
                order.append(node)
                grounded[node] = 0.0
            grounded[node] += float(value)
        out.write("*CAP\n")
        for index, node in enumerate(order, 1):
            out.write(f"{index} {top_node(node, net['name'], port_name)} {grounded[node]:.6g}\n")
        out.write("*RES\n")
        for index, (first, second, value) in enumerate(net["resistors"], 1):
            out.write(f"{index} {top_node(first, net['name'], port_name)} "
                      f"{top_node(second, net['name'], port_name)} {value}\n")
        out.write("*END\n")
        written += 1
    out.close()

    connected = {net["ports"][0][0] for net in nets}
    print(f"port_spef: {written} port nets of {len(ports)} ports written to {args.out}; "
          f"without a net: {' '.join(sorted(port_names - connected)) or 'none'}")


if __name__ == "__main__":
    main()
