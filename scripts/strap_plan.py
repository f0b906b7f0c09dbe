#!/usr/bin/env python3
"""Bump, strap, via and feed point table of krg_top for the package design."""

import argparse
import csv
import json
import sys
import tomllib
from collections import defaultdict

COLUMNS = ["item", "kind", "net", "layer", "instance", "x_um", "y_um",
           "x_min_um", "y_min_um", "x_max_um", "y_max_um", "width_um",
           "cuts", "stacks", "related"]
KINDS = ["bump", "strap", "via", "feed", "pin"]


def natural(item):
    return [int(part) if part.isdigit() else part for part in item.split(".")]


def um(value):
    return f"{value:.3f}"


class Shape:
    def __init__(self, net, layer, box, cuts=0, bottom=None, top=None):
        self.net = net
        self.layer = layer
        self.box = box
        self.cuts = cuts
        self.bottom = bottom
        self.top = top
        self.name = ""
        self.instance = ""

    @property
    def width(self):
        return min(self.box[2] - self.box[0], self.box[3] - self.box[1])

    @property
    def centre(self):
        return ((self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2)

    @property
    def vertical(self):
        return self.box[3] - self.box[1] > self.box[2] - self.box[0]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def covers(strap, pin):
    """The strap lies over the pin across the pin's narrow side."""
    if not overlaps(strap, pin):
        return False
    if pin[2] - pin[0] >= pin[3] - pin[1]:
        return strap[1] <= pin[1] and strap[3] >= pin[3]
    return strap[0] <= pin[0] and strap[2] >= pin[2]


# Routed database
KEEP = []


def read_block(def_path, lefs):
    # Only OpenROAD's own Python has these: openroad -python -exit -no_init
    from openroad import Design, Tech

    # The block lives only as long as these two objects
    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_path)
    KEEP.extend((tech, design))
    return design.getBlock()


def via_cuts(via):
    if hasattr(via, "hasParams") and via.hasParams():
        params = via.getViaParams()
        return params.getNumCutRows() * params.getNumCutCols(), params.getCutLayer().getName()
    cuts = [box for box in via.getBoxes() if box.getTechLayer().getType() == "CUT"]
    return len(cuts), cuts[0].getTechLayer().getName() if cuts else "?"


def supply_nets(block):
    return sorted((net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")),
                  key=lambda net: (net.getSigType() != "POWER", net.getName()))


def grid_shapes(block):
    """Wires and via arrays of every supply net, in um."""
    scale = block.getDbUnitsPerMicron()
    wires, vias = [], []
    for net in supply_nets(block):
        for swire in net.getSWires():
            for box in swire.getWires():
                rect = tuple(v / scale for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    cuts, cut_layer = via_cuts(via)
                    vias.append(Shape(net.getName(), cut_layer, rect, cuts,
                                      via.getBottomLayer().getName(), via.getTopLayer().getName()))
                else:
                    wires.append(Shape(net.getName(), box.getTechLayer().getName(), rect))
    return wires, vias


def partition_pins(block, master=None):
    """Supply pin shapes of every hardened block instance."""
    scale = block.getDbUnitsPerMicron()
    pins = []
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if inst.getMaster().getType() != "BLOCK":
            continue
        if master and inst.getMaster().getName() != master:
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            for layer, rect in iterm.getGeometries():
                box = tuple(v / scale for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                pin = Shape(iterm.getNet().getName(), layer.getName(), box)
                pin.instance = inst.getName()
                pins.append(pin)
    return pins


# Plan and sources
def read_plan(path):
    with open(path) as handle:
        return json.load(handle)


def read_feeds(path):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    return [(net, layer, float(x), float(y)) for net, points in sources.items() for layer, x, y in points]


# Table
def name_shapes(shapes, prefix_of):
    groups = defaultdict(list)
    for shape in shapes:
        groups[prefix_of(shape)].append(shape)
    for prefix, group in groups.items():
        group.sort(key=lambda s: (s.box[0], s.box[1]) if s.vertical else (s.box[1], s.box[0]))
        for index, shape in enumerate(group, 1):
            shape.name = f"{prefix}.{index}"


def via_stacks(pin, by_bottom, top_layer):
    """Via chains from a pin up to the strap layer above it."""
    layers = by_bottom[pin.net]
    stacks = 0
    cuts = 0
    for first in layers.get(pin.layer, []):
        if not overlaps(first.box, pin.box):
            continue
        cuts += first.cuts
        chain = first
        while chain is not None and chain.top != top_layer:
            chain = next((via for via in layers.get(chain.top, []) if overlaps(via.box, chain.box)), None)
        if chain is not None:
            stacks += 1
    return cuts, stacks


def build_rows(block, plan, feeds, strap_layers, via_layers, master=None):
    wires, vias = grid_shapes(block)
    straps = [wire for wire in wires if wire.layer in strap_layers]
    name_shapes(straps, lambda s: f"{s.layer}.{s.net}")
    arrays = [via for via in vias if via.bottom in via_layers and via.top in via_layers]
    name_shapes(arrays, lambda s: f"{s.layer}.{s.net}")
    lowest = strap_layers[0]
    pins = partition_pins(block, master)
    name_shapes(pins, lambda s: f"{s.instance}.{s.net}")

    def on_straps(net, test, layers=strap_layers):
        return " ".join(s.name for s in straps if s.net == net and s.layer in layers and test(s.box))

    rows = []
    pad = plan["bumps"]["pad"]
    bumps = []
    for site in plan["bumps"]["sites"]:
        x, y = site["x"], site["y"]
        box = (x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)
        item = f"bump.{site['column']}.{site['row']}"
        bumps.append((item, site["net"], box))
        rows.append({"item": item, "kind": "bump", "net": site["net"], "layer": "bump",
                     "x_um": um(x), "y_um": um(y), "width_um": um(pad),
                     "related": on_straps(site["net"], lambda b: overlaps(b, box), strap_layers[-1:]),
                     **dict(zip(COLUMNS[7:11], map(um, box)))})

    for strap in straps:
        x, y = strap.centre
        rows.append({"item": strap.name, "kind": "strap", "net": strap.net, "layer": strap.layer,
                     "x_um": um(x), "y_um": um(y), "width_um": um(strap.width),
                     **dict(zip(COLUMNS[7:11], map(um, strap.box)))})

    for via in arrays:
        x, y = via.centre
        rows.append({"item": via.name, "kind": "via", "net": via.net, "layer": f"{via.bottom}-{via.top}",
                     "x_um": um(x), "y_um": um(y), "cuts": str(via.cuts),
                     "related": on_straps(via.net, lambda b: contains(b, x, y), (via.bottom, via.top)),
                     **dict(zip(COLUMNS[7:11], map(um, via.box)))})

    by_bottom = defaultdict(lambda: defaultdict(list))
    for via in vias:
        by_bottom[via.net][via.bottom].append(via)

    counters = defaultdict(int)
    for net, layer, x, y in feeds:
        counters[net] += 1
        bump = " ".join(item for item, bump_net, box in bumps if bump_net == net and contains(box, x, y))
        strap = on_straps(net, lambda b: contains(b, x, y), (layer,))
        rows.append({"item": f"feed.{net}.{counters[net]}", "kind": "feed", "net": net, "layer": layer,
                     "x_um": um(x), "y_um": um(y), "related": " ".join(filter(None, (bump, strap)))})

    for pin in pins:
        x, y = pin.centre
        cuts, stacks = via_stacks(pin, by_bottom, lowest)
        rows.append({"item": pin.name, "kind": "pin", "net": pin.net, "layer": pin.layer,
                     "instance": pin.instance, "x_um": um(x), "y_um": um(y), "width_um": um(pin.width),
                     "cuts": str(cuts), "stacks": str(stacks),
                     "related": on_straps(pin.net, lambda b: covers(b, pin.box), (lowest,)),
                     **dict(zip(COLUMNS[7:11], map(um, pin.box)))})

    rows.sort(key=lambda row: (KINDS.index(row["kind"]), natural(row["item"])))
    return [{column: row.get(column, "") for column in COLUMNS} for row in rows]


def write_rows(rows, path):
    with open(path, "w", newline="") as handle:
        handle.write("# Generated by scripts/strap_plan.py from the routed DEF, the plan and the sign-off sources\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def read_rows(path):
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines))


def arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of krg_top")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--plan", required=True, help="JSON written by top_plan.py --json")
    parser.add_argument("--sources", required=True, help="sign-off feed points (TOML)")
    parser.add_argument("--strap-layers", nargs="+", default=["M8", "M9"], help="lowest first")
    parser.add_argument("--via-layers", nargs="+", default=["M7", "M8", "M9"])
    parser.add_argument("--partition", default="krg_partition", help="master of the hardened partitions")
    return parser


def collect(args):
    block = read_block(args.def_path, args.lef)
    plan = read_plan(args.plan)
    feeds = read_feeds(args.sources)
    return build_rows(block, plan, feeds, args.strap_layers, args.via_layers, args.partition), plan


def main():
    parser = arguments(__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows, _ = collect(args)
    write_rows(rows, args.out)
    counts = defaultdict(int)
    for row in rows:
        counts[(row["kind"], row["layer"] if row["kind"] in ("strap", "via") else "")] += 1
    summary = ", ".join(f"{kind}{' ' + layer if layer else ''} {count}" for (kind, layer), count in sorted(counts.items()))
    print(f"strap plan: {summary} -> {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
