#!/usr/bin/env python3
"""Check a placed DEF of krg_partition against its floorplan and scan targets.

Checks: core utilization overall and per region, every region member inside
its region, macro orientation and keep-out, pin sides and layers, the top
routing layer of the flow settings, the scan chains once they are stitched,
and the spare cells, which must touch no net but their own cluster's ties.
"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

PIN_SIDES = [
    (r"dispatch_|stored_|core_clk$|core_rst_n$|core_squeezes", "west"),
    (r"beat_", "east"),
    (r"scan_|test_mode$", "south"),
]
SIDE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5"}, "north": {"M5"}}
MACRO = "fakeregfile_128x64"


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_def(path):
    design = {"components": {}, "pins": {}, "regions": {}, "groups": {}, "nets": []}
    section = None
    text = open(path).read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] == "END":
            section = None
            words = words[2:]
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "REGIONS", "GROUPS", "NETS", "SPECIALNETS"):
            section = words[0]
            words = words[2:]
            if not words:
                continue
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            place = None
            for key in ("PLACED", "FIXED", "FIRM"):
                if key in words:
                    at = words.index(key)
                    place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
            design["components"][name] = (master, place)
        elif section == "PINS":
            name = words[1]
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            place = None
            for key in ("PLACED", "FIXED"):
                if key in words:
                    at = words.index(key)
                    place = (int(words[at + 2]), int(words[at + 3]))
            design["pins"][name] = (layer, place)
        elif section == "REGIONS":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            design["regions"][words[1]] = numbers[:4]
        elif section == "GROUPS":
            region = words[words.index("REGION") + 1] if "REGION" in words else None
            members = [w for w in words[2:] if w not in ("+", "REGION", region)]
            design["groups"][words[1]] = (members, region)
        elif section == "NETS":
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
            design["nets"].append((words[1], connections))
    return design


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/partition/config.mk")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--max-util", type=float, default=62.0, help="overall, percent")
    parser.add_argument("--max-region-util", type=float, default=75.0)
    # The rows stop 1 um short of the register files, past the last core M5
    # strap, so that the row ends beside them are fed from both sides
    parser.add_argument("--halo", type=float, default=1.0, help="keep-out around macros, um")
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    failures = []

    def check(condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    try:
        settings = read_config(args.config)
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = args.lef or sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
            os.path.join(platform, MACRO + ".lef")]
        sizes = read_lef_sizes(lefs)
        design = read_def(args.def_file)
    except (OSError, KeyError, AttributeError, ValueError, IndexError) as error:
        print(f"check_floorplan: cannot read the inputs: {error!r}")
        return 2
    if not design["components"]:
        print(f"check_floorplan: no components in {args.def_file}")
        return 2

    dbu = design["dbu"]
    x1, y1, x2, y2 = design["die"]
    width, height = (x2 - x1) / dbu, (y2 - y1) / dbu
    core = [float(v) for v in settings.get("CORE_AREA", "").split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) if len(core) == 4 else width * height

    # Sizes and utilization
    check(abs(width / height - 1.5) < 0.02, f"die {width:.1f} x {height:.1f} um is 3:2")
    area = 0.0
    unplaced = []
    for name, (master, place) in design["components"].items():
        if master not in sizes:
            failures.append(f"no LEF size for {master}")
            continue
        w, h = sizes[master]
        area += w * h
        if place is None:
            unplaced.append(name)
    check(not unplaced, f"every instance placed ({len(unplaced)} not)")
    util = 100.0 * area / core_area
    check(util <= args.max_util, f"utilization {util:.1f}% of the core (at most {args.max_util}%)")

    # Regions
    check(len(design["regions"]) == 4, f"{len(design['regions'])} regions (4 slots)")
    for group, (members, region) in sorted(design["groups"].items()):
        box = design["regions"].get(region)
        if not box:
            check(False, f"group {group} has no region")
            continue
        rx1, ry1, rx2, ry2 = box
        member_area = 0.0
        outside = 0
        for member in members:
            master, place = design["components"].get(member, (None, None))
            if master is None:
                continue
            w, h = sizes.get(master, (0.0, 0.0))
            member_area += w * h
            if place and not (rx1 <= place[0] and place[0] + w * dbu <= rx2 + 1
                              and ry1 <= place[1] and place[1] + h * dbu <= ry2 + 1):
                outside += 1
        box_area = (rx2 - rx1) * (ry2 - ry1) / dbu / dbu
        region_util = 100.0 * member_area / box_area
        check(len(members) > 0 and outside == 0,
              f"region {region}: {len(members)} cells, {outside} outside the box")
        check(region_util <= args.max_region_util,
              f"region {region}: utilization {region_util:.1f}% (at most {args.max_region_util}%)")

    # Macros: R0 so the pins face west, and no cell in the keep-out
    macros = [(n, p) for n, (m, p) in design["components"].items() if m == MACRO]
    check(len(macros) == 2, f"{len(macros)} {MACRO} macros")
    halo = args.halo * dbu
    for name, place in macros:
        check(place is not None and place[2] == "N", f"{unescape(name)} in R0 (pins face west)")
        if place is None:
            continue
        mw, mh = (v * dbu for v in sizes[MACRO])
        intruders = 0
        for other, (master, where) in design["components"].items():
            if master == MACRO or where is None or master not in sizes:
                continue
            w, h = (v * dbu for v in sizes[master])
            if (where[0] < place[0] + mw + halo and where[0] + w > place[0] - halo
                    and where[1] < place[1] + mh + halo and where[1] + h > place[1] - halo):
                intruders += 1
        check(intruders == 0, f"{unescape(name)}: {intruders} cells within {args.halo} um")

    # Pins: side and layer
    wrong_side, wrong_layer, unplaced_pins = [], [], []
    for name, (layer, place) in design["pins"].items():
        name = unescape(name)
        if name in ("VDD", "VSS"):
            continue
        if place is None:
            unplaced_pins.append(name)
            continue
        distances = {"west": place[0] - x1, "east": x2 - place[0], "south": place[1] - y1, "north": y2 - place[1]}
        side = min(distances, key=distances.get)
        for pattern, wanted in PIN_SIDES:
            if re.match(pattern, name):
                if side != wanted:
                    wrong_side.append(name)
                break
        if layer not in SIDE_LAYERS[side]:
            wrong_layer.append(name)
    check(not unplaced_pins, f"every pin placed ({len(unplaced_pins)} not)")
    check(not wrong_side, f"pins on their sides ({len(wrong_side)} not: {wrong_side[:4]})")
    check(not wrong_layer, f"pins on M4/M6 east-west and M5 north-south ({len(wrong_layer)} not: {wrong_layer[:4]})")

    # Routing layers of the flow
    check(settings.get("MAX_ROUTING_LAYER") == "M6", f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} is M6")

    # Spare cells: pins on spare_cNNN_lo or spare_cNNN_hi of their own cluster
    spares = {n for n in design["components"] if unescape(n).startswith("spare_")}
    strays = []
    for net, connections in design["nets"]:
        for instance, pin in connections:
            if instance not in spares:
                continue
            cluster = re.match(r"spare_(c\d+)_", unescape(instance))
            if not cluster or unescape(net) not in (f"spare_{cluster.group(1)}_lo", f"spare_{cluster.group(1)}_hi"):
                strays.append(f"{unescape(instance)}/{pin} on {unescape(net)}")
    check(len(spares) > 0, f"{len(spares)} spare cells")
    check(not strays, f"spare cells on their own cluster's tie nets only ({len(strays)} not: {strays[:4]})")

    # Scan chains, when stitched: scan_in[i] to scan_out[i] through SI and QN
    flops = {n for n, (m, p) in design["components"].items()
             if m.startswith("SDF") and not unescape(n).startswith("spare_")}
    si_on = {}
    qn_net = {}
    out_on = {}
    in_net = {}
    buffers = {n for n, (m, p) in design["components"].items() if re.match(r"(BUF|HB|INV|CKINV)", m)}
    buffer_in = {}
    buffer_out = {}
    for net, connections in design["nets"]:
        for instance, pin in connections:
            if instance in buffers:
                (buffer_in if pin == "A" else buffer_out)[instance] = net
    through = defaultdict(list)
    for instance, net in buffer_in.items():
        if instance in buffer_out:
            through[net].append(buffer_out[instance])

    def reach(net):
        # Nets that a net reaches through repeaters, itself included
        found = [net]
        for item in found:
            found.extend(n for n in through.get(item, []) if n not in found)
        return found

    for net, connections in design["nets"]:
        for instance, pin in connections:
            if instance == "PIN":
                port = unescape(pin)
                if port.startswith("scan_in["):
                    in_net[port] = net
                elif port.startswith("scan_out["):
                    out_on[net] = port
            elif pin == "SI":
                si_on.setdefault(net, []).append(instance)
            elif pin == "QN" and instance in flops:
                qn_net[instance] = net
    stitched = [f for f in flops if any(f in v for v in si_on.values())]
    if not stitched:
        print("note  scan chains not stitched yet")
    else:
        seen = set()
        lengths = []
        for chain in range(args.chains):
            net = in_net.get(f"scan_in[{chain}]")
            length = 0
            ended = False
            while net is not None and length <= len(flops):
                nets = reach(net)
                if any(out_on.get(n) == f"scan_out[{chain}]" for n in nets):
                    ended = True
                    break
                loads = [flop for n in nets for flop in si_on.get(n, [])]
                if len(loads) != 1:
                    break
                flop = loads[0]
                seen.add(flop)
                length += 1
                net = qn_net.get(flop)
            lengths.append(length)
            check(ended, f"chain {chain}: {length} flops from scan_in[{chain}] to scan_out[{chain}]")
        check(len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flops on a chain")
        if lengths and min(lengths) > 0:
            check(max(lengths) - min(lengths) <= 1 + max(lengths) // 100,
                  f"chains balanced ({min(lengths)} to {max(lengths)})")

    if failures:
        print(f"FAIL: {len(failures)} checks")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
