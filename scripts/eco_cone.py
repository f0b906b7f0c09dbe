#!/usr/bin/env python3
"""Fan-in cone of one register's D pin in two netlists, and the nets of the
first that decode one register address exactly.

A metal-only fix of a read register needs the select of the address that it
reads, from nets that the base already has. Each net of the base's read data
cone whose value depends only on the read address register is evaluated at
every address, from the cells' Liberty functions, and the nets that are true
at the wanted address alone (or false there alone) are listed, with the
cell and place of their driver.
"""

import argparse
import glob
import gzip
import re
import sys

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")


def read_cells(pattern):
    """Pin directions and output functions of every cell in the Liberty files."""
    cells = {}
    for path in glob.glob(pattern):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\((\S+?)\)", line)
                if match:
                    cell, pin = match.group(1), None
                    cells[cell] = {}
                    continue
                match = re.match(r"\s*pin\s*\((\S+?)\)", line)
                if match and cell:
                    pin = match.group(1)
                    cells[cell][pin] = ["input", None]
                    continue
                if cell and pin in cells.get(cell, {}):
                    match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                    if match:
                        cells[cell][pin][0] = match.group(1)
                    match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                    if match:
                        cells[cell][pin][1] = match.group(1)
    return cells


def read_netlist(path, top, cells):
    text = open(path).read()
    start = text.find(f"module {top}")
    if start < 0:
        sys.exit(f"eco cone: FAIL: no module {top} in {path}")
    text = text[start:text.find("endmodule", start)]
    instances, drivers = {}, {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:\s*\.\w+\([^;]*?\)\s*,?)+)\s*\);", text, re.M):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        name = name.lstrip("\\")
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if cells.get(cell, {}).get(pin, ["input"])[0] == "output":
                drivers[net] = (name, pin)
    return instances, drivers


def cone(instances, drivers, cells, net):
    """Gates and leaves (registers, ports, macros) behind a net."""
    gates, leaves, seen, stack = set(), set(), set(), [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            leaves.add(net)
            continue
        name, _ = drivers[net]
        cell, pins = instances[name]
        if cell.startswith(SEQUENTIAL) or cell not in cells or cell.startswith("TIE"):
            leaves.add(re.sub(r"\$.*", "", name))
            continue
        gates.add(name)
        stack.extend(n for p, n in pins.items() if cells[cell].get(p, ["input"])[0] == "input")
    return gates, leaves, seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's final netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesis")
    parser.add_argument("--liberty", required=True, help="glob of the cells' Liberty files")
    parser.add_argument("--top", default="krg_top")
    parser.add_argument("--register", required=True, help="register whose D cone is compared, as u_axi_slave.rdata_q[3]")
    parser.add_argument("--address-register", required=True, help="as u_axi_slave.read_address_q")
    parser.add_argument("--address", required=True, type=lambda text: int(text, 0))
    parser.add_argument("--bits", type=int, default=12)
    args = parser.parse_args()

    cells = read_cells(args.liberty)
    results = {}
    for label, path in (("base", args.base), ("patched", args.patched)):
        instances, drivers = read_netlist(path, args.top, cells)
        flops = [n for n in instances if n.startswith(args.register + "$")]
        if len(flops) != 1:
            sys.exit(f"eco cone: FAIL: {label}: {len(flops)} instances named {args.register}")
        d_net = instances[flops[0]][1]["D"]
        gates, leaves, nets = cone(instances, drivers, cells, d_net)
        results[label] = (instances, drivers, gates, leaves, nets)
        print(f"{label}: {args.register} D cone of {len(gates)} gates and {len(leaves)} leaves")
    base_leaves, patched_leaves = results["base"][3], results["patched"][3]
    print(f"leaves only in the patched cone: {' '.join(sorted(patched_leaves - base_leaves)) or 'none'}")
    print(f"leaves only in the base cone: {' '.join(sorted(base_leaves - patched_leaves)) or 'none'}")

    # Exact decodes of the address among the base's read cone: every net that
    # the address register alone decides, at each of its 2**bits values
    instances, drivers, _, _, _ = results["base"]
    size = 1 << args.bits
    everything = (1 << size) - 1
    variables = {}
    for name, (cell, pins) in instances.items():
        match = re.match(re.escape(args.address_register) + r"\[(\d+)\]\$", name)
        if match:
            output = "QN" if "QN" in pins else "Q"
            column = sum(1 << value for value in range(size) if (value >> int(match.group(1))) & 1)
            variables[pins[output]] = everything ^ column if output == "QN" else column
    if len(variables) != args.bits:
        sys.exit(f"eco cone: FAIL: {len(variables)} address register outputs, {args.bits} expected")

    memo = {}

    def value(net, depth=0):
        if net in memo:
            return memo[net]
        memo[net] = None
        result = variables.get(net)
        if result is None and net in drivers and depth < 80:
            name, pin = drivers[net]
            cell, pins = instances[name]
            function = cells.get(cell, {}).get(pin, [None, None])[1]
            if cell.startswith("TIEHI"):
                result = everything
            elif cell.startswith("TIELO"):
                result = 0
            elif function and not cell.startswith(SEQUENTIAL):
                inputs = {}
                for input_pin, (direction, _) in cells[cell].items():
                    if direction == "input":
                        inputs[input_pin] = value(pins.get(input_pin), depth + 1)
                        if inputs[input_pin] is None:
                            break
                else:
                    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b([A-Z]\w*)\b", lambda m: f"inputs['{m.group(1)}']", expression)
                    result = eval(expression) & everything
        memo[net] = result
        return result

    wanted = 1 << args.address
    read_nets = set()
    for name, (cell, pins) in instances.items():
        if name.startswith(args.register.split("[")[0] + "["):
            read_nets |= cone(instances, drivers, cells, pins["D"])[2]
    exact = []
    for net in sorted(read_nets):
        result = value(net)
        if result in (wanted, everything ^ wanted):
            name, _ = drivers[net]
            exact.append((net, "true" if result == wanted else "false", name, instances[name][0]))
    print(f"base nets of the {args.register.split('[')[0]} cones that decode address {args.address:#05x} alone: {len(exact)}")
    for net, polarity, name, cell in exact:
        print(f"  {net}: {polarity} at {args.address:#05x} only, driven by {name} ({cell})")
    return 0 if exact else 1


if __name__ == "__main__":
    sys.exit(main())
