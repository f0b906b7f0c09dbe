#!/usr/bin/env python3
"""Spare cells of one level's final DEF: count, area, reach and ties."""

import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"(SDF|DFF)")
CLUSTER = re.compile(r"spare_(c\d+)_")


class Unparsed(Exception):
    pass


def read_lefs(paths):
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro, pin = words[1], None
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    pins[macro][pin] = None
                elif macro and pin and words[0] == "DIRECTION" and len(words) >= 2:
                    pins[macro][pin] = words[1]
                elif macro and pin and words[0] == "USE" and len(words) >= 2 and words[1] in ("POWER", "GROUND"):
                    pins[macro].pop(pin, None)
                    pin = None
    return sizes, pins


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Unparsed("no UNITS line")
    dbu = int(units.group(1))
    components = {}
    nets = {}
    section = None
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] == "END":
            section = None
            words = words[2:]
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
            words = words[2:]
            if not words:
                continue
        elif words[0] in ("PINS", "SPECIALNETS", "REGIONS", "GROUPS", "BLOCKAGES", "VIAS",
                          "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SCANCHAINS", "FILLS"):
            section = "other"
            continue
        if section == "COMPONENTS":
            if words[0] != "-" or len(words) < 3:
                raise Unparsed(f"component statement: {' '.join(words[:6])}")
            name = words[1].replace("\\", "")
            status = place = None
            for key in ("PLACED", "FIXED", "FIRM", "COVER"):
                if key in words:
                    at = words.index(key)
                    try:
                        place = (int(words[at + 2]) / dbu, int(words[at + 3]) / dbu)
                    except (IndexError, ValueError):
                        raise Unparsed(f"component {name}: placement {' '.join(words[at:at + 6])}")
                    status = key
            components[name] = (words[2], status, place)
        elif section == "NETS":
            if words[0] != "-" or len(words) < 2:
                raise Unparsed(f"net statement: {' '.join(words[:6])}")
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            nets[words[1].replace("\\", "")] = [(i.replace("\\", ""), p) for i, p in connections]
    if not components:
        raise Unparsed("no components")
    return components, nets


def centre(components, sizes, name):
    master, _, place = components[name]
    width, height = sizes[master]
    return place[0] + width / 2, place[1] + height / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--radius", type=float, required=True, help="largest register to cluster distance, um")
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fix", help="a fix's spare plan (instance pin net lines): those pins may leave the ties")
    args = parser.parse_args()

    failures = []
    lines = [f"# scripts/spare_check.py on {args.def_file}"]

    def note(text):
        print(text)
        lines.append(text)

    def check(condition, text):
        note(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    try:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = args.lef or sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
        if not lefs:
            raise OSError("no cell LEFs")
        sizes, pins = read_lefs(lefs)
        components, nets = read_def(args.def_file)
    except (OSError, Unparsed) as error:
        print(f"spare check: FAIL: cannot read the inputs: {error}")
        return 2

    spares = {n for n in components if n.startswith("spare_")}
    registers = [n for n, (m, _, _) in components.items() if REGISTER.match(m) and n not in spares]
    unknown = sorted({components[n][0] for n in spares | set(registers) if components[n][0] not in sizes})
    if unknown:
        print(f"spare check: FAIL: no LEF size for {unknown[:4]}")
        return 2
    unplaced = [n for n in spares | set(registers) if components[n][2] is None]
    if unplaced:
        print(f"spare check: FAIL: unplaced: {unplaced[:4]}")
        return 2

    # Clusters
    clusters = defaultdict(list)
    for name in spares:
        match = CLUSTER.match(name)
        if match:
            clusters[match.group(1)].append(name)
        else:
            check(False, f"{name} named spare_cNNN_*")
    area = sum(sizes[components[n][0]][0] * sizes[components[n][0]][1] for n in spares)
    note(f"level {args.level}: {len(clusters)} clusters, {len(spares)} cells, {area:.2f} um2, "
         f"{len(registers)} registers")
    check(len(clusters) > 0, "spare clusters present")
    for cluster, names in sorted(clusters.items()):
        masters = [components[n][0] for n in names]
        kinds = ("TIELO", "TIEHI", "DFF")
        missing = [k for k in kinds if not any(m.startswith(k) for m in masters)]
        if missing:
            check(False, f"cluster {cluster} lacks {missing}")

    # Reach: each register to the nearest cluster centre and spare flop
    centres = {}
    for cluster, names in clusters.items():
        points = [centre(components, sizes, n) for n in names]
        centres[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    flops = [centre(components, sizes, n) for n in spares if components[n][0].startswith("DFF")]
    worst_cluster = worst_flop = 0.0
    beyond = []
    for name in registers:
        x, y = centre(components, sizes, name)
        to_cluster = min((math.hypot(x - cx, y - cy) for cx, cy in centres.values()), default=math.inf)
        to_flop = min((math.hypot(x - fx, y - fy) for fx, fy in flops), default=math.inf)
        worst_cluster = max(worst_cluster, to_cluster)
        worst_flop = max(worst_flop, to_flop)
        if to_cluster > args.radius or to_flop > args.radius:
            beyond.append((name, x, y, to_cluster, to_flop))
    note(f"largest register distance: {worst_cluster:.1f} um to a cluster centre, {worst_flop:.1f} um to a spare flop")
    check(not beyond, f"every register within {args.radius:.0f} um of a cluster and a spare flop ({len(beyond)} not)")
    for name, x, y, to_cluster, to_flop in sorted(beyond, key=lambda item: -item[3])[:50]:
        note(f"      beyond: {name} at {x:.1f} {y:.1f}, {to_cluster:.1f} um to a cluster, {to_flop:.1f} um to a flop")

    # Ties and open outputs
    on_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in spares:
                on_net[(instance, pin)] = net
    used = {}
    if args.fix:
        with open(args.fix) as handle:
            listed = re.findall(r"^\s*(spare_c\d+_\w+)\s+(\w+)\s+(\S+)\s*$", handle.read(), re.M)
        used = {(name, pin): net for name, pin, net in listed}
        check(bool(used), f"spare pins listed by the fix in {args.fix}")
    bad_inputs, bad_outputs, bad_used = [], [], []
    for name in sorted(spares):
        master = components[name][0]
        cluster = CLUSTER.match(name)
        ties = {f"spare_{cluster.group(1)}_lo", f"spare_{cluster.group(1)}_hi"} if cluster else set()
        tie_cell = master.startswith("TIE")
        for pin, direction in pins.get(master, {}).items():
            net = on_net.get((name, pin))
            if (name, pin) in used:
                planned = used[(name, pin)]
                # A pin that the fix ties to its own cluster's high tie names that net
                if net is None or (net != planned if planned in ties else net in ties):
                    bad_used.append(f"{name}/{pin} on {net}")
                continue
            if direction == "OUTPUT" and not tie_cell:
                if net is not None:
                    bad_outputs.append(f"{name}/{pin} on {net}")
            elif net not in ties:
                bad_inputs.append(f"{name}/{pin} on {net}")
    check(not bad_inputs, f"spare inputs and tie outputs on their cluster's tie nets ({len(bad_inputs)} not: {bad_inputs[:4]})")
    check(not bad_outputs, f"spare outputs open ({len(bad_outputs)} not: {bad_outputs[:4]})")
    if args.fix:
        note(f"spare pins used by the fix: {len(used)}")
        check(not bad_used, f"every pin that the fix lists on a net of the fix ({len(bad_used)} not: {bad_used[:4]})")
    loose = sorted(n for n in spares if components[n][1] != "FIXED")
    check(not loose, f"every spare FIXED ({len(loose)} not: {loose[:4]})")

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if failures:
        print(f"spare check: FAIL: {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
        return 1
    print("spare check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
