#!/usr/bin/env python3
"""Placed pin ranges of krg_top by group, as rows of the pin map in the integration notes."""

import argparse
import re
import sys

BIT = re.compile(r"^(\w+)\[(\d+)\]$")
UNREAD_AXI = ("axi_wstrb", "axi_awprot", "axi_arprot")
NOC_LANE_WIDTH = {"noc_data": 128, "noc_lane_valid": 1, "noc_lane_slot": 2, "noc_credit": 4}
MAC_LANE_WIDTH = {"mac_valid": 1, "mac_ready": 1, "mac_error": 1, "mac_slot": 2, "mac_limb": 8,
                  "mac_index": 16, "mac_regen": 128, "mac_stored": 128}


def read_pins(path):
    """Signal pins of a DEF as {name: (layer, x, y, width, height)}, centres in um."""
    pins, die = {}, None
    name = layer = box = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[i]) / scale for i in (2, 3, 6, 7)]
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif not in_pins:
                continue
            elif words[0] == "-":
                name = words[1] if "SIGNAL" in words else None
            elif name and words[:2] == ["+", "LAYER"]:
                layer = words[2]
                box = [int(words[i]) for i in (4, 5, 8, 9)]
            elif name and words[1] in ("PLACED", "FIXED"):
                if words[6] != "N":
                    sys.exit(f"{name}: orientation {words[6]} is not handled")
                x, y = int(words[3]), int(words[4])
                pins[name] = (layer, (x + (box[0] + box[2]) / 2) / scale, (y + (box[1] + box[3]) / 2) / scale,
                              (box[2] - box[0]) / scale, (box[3] - box[1]) / scale)
                name = None
    return pins, die


def lane(name, widths):
    match = BIT.match(name)
    if match and match[1] in widths:
        return int(match[2]) // widths[match[1]]
    return None


def base(name):
    match = BIT.match(name)
    return match[1] if match else name


def groups():
    for number in range(4):
        yield f"NoC lane {number}", lambda name, n=number: lane(name, NOC_LANE_WIDTH) == n, ()
    yield "clock entry", lambda name: name in ("core_clk", "core_rst_n", "noc_valid", "noc_ready"), ("core_clk",)
    yield "job port", lambda name: base(name) in ("job_valid", "job_ready", "job_desc"), ()
    for number in range(4):
        yield f"MAC lane {number}", lambda name, n=number: lane(name, MAC_LANE_WIDTH) == n, ()
    yield "AXI4-Lite", lambda name: name.startswith("axi_") and base(name) not in UNREAD_AXI, ("axi_clk",)
    yield "AXI4-Lite, unread", lambda name: base(name) in UNREAD_AXI, ()
    yield "test controls", lambda name: base(name) in ("scan_en", "test_mode", "scan_in", "scan_out"), \
        ("test_mode", "scan_en")


def edge_of(pin, die):
    layer, x, y, width, height = pin
    if x - width / 2 <= die[0]:
        return "west"
    if x + width / 2 >= die[2]:
        return "east"
    if y - height / 2 <= die[1]:
        return "south"
    return "north"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed top, such as build/krg_top/6_final.def")
    args = parser.parse_args()

    pins, die = read_pins(args.def_file)
    placed = set()

    # Rows of the table
    for label, member, marked in groups():
        names = [name for name in pins if member(name)]
        if not names:
            sys.exit(f"no pins for {label}")
        placed.update(names)
        edges = {edge_of(pins[name], die) for name in names}
        layers = {pins[name][0] for name in names}
        axis = 1 if edges <= {"north", "south"} else 2
        along = sorted(pins[name][axis] for name in names)
        coordinate = "x" if axis == 1 else "y"
        text = f"{coordinate} {along[0]:.3f} to {along[-1]:.3f}"
        if marked:
            text += " (" + ", ".join(f"``{name}`` at {pins[name][axis]:.3f}" for name in marked) + ")"
        print(f"{label:18s} {'/'.join(sorted(edges)):6s} {'/'.join(sorted(layers)):3s} {len(names):4d}  {text}")

    rest = sorted(set(pins) - placed)
    if rest:
        sys.exit(f"{len(rest)} pins in no group: {' '.join(rest[:8])}")

    # Shapes and spacing by edge
    print()
    for edge in ("west", "east", "north", "south"):
        names = [name for name in pins if edge_of(pins[name], die) == edge]
        axis = 1 if edge in ("north", "south") else 2
        along = sorted(pins[name][axis] for name in names)
        low, high = (die[0], die[2]) if axis == 1 else (die[1], die[3])
        shapes = {f"{pins[name][3]:.3f} x {pins[name][4]:.3f}" for name in names}
        layers = {pins[name][0] for name in names}
        closest = min(b - a for a, b in zip(along, along[1:]))
        print(f"{edge:6s} {len(names):4d} pins on {', '.join(sorted(layers))}, shapes {', '.join(sorted(shapes))}, "
              f"closest {closest:.3f} um apart, {min(along[0] - low, high - along[-1]):.3f} um from a corner")


if __name__ == "__main__":
    main()
