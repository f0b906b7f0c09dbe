#!/usr/bin/env python3
"""README of build/handoff, from the views that stand there."""

import argparse
import os
import re
import sys

CORNERS = {"slow": "SS", "typ": "TT", "fast": "FF"}


def describe(folder, name):
    level, rest = re.match(r"(krg_[a-z]+)_?(\w*?)\.", name).groups()
    if folder == "gds":
        return "layout, with the partition's own merged in" if level == "krg_top" else "layout"
    if folder == "netlist":
        return "netlist with supply pins, taps, decaps and fill, for LVS" if name.endswith(".pg.v") else "final netlist"
    if folder == "lef":
        return "abstract, supply pins on the M9 straps" if level == "krg_top" else "abstract"
    if folder == "lib":
        return f"timing view at {CORNERS[rest]}"
    if folder == "spef":
        return f"parasitics at {rest}"
    if folder == "sdc":
        return f"constraints of the {rest} mode"
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--source", required=True, help="the build folder that the layouts came from")
    parser.add_argument("--empty", action="append", default=[], help="LEVEL=FILE with the cells that have no layout")
    args = parser.parse_args()

    rows = []
    for folder in ("gds", "netlist", "lef", "lib", "spef", "sdc"):
        path = os.path.join(args.handoff, folder)
        if not os.path.isdir(path):
            sys.exit(f"handoff_readme: {path} is missing")
        for name in sorted(os.listdir(path)):
            rows.append((f"{folder}/{name}", describe(folder, name)))
    rows.append(("grid_plan.csv", "M8 and M9 straps and M8-M9 vias of krg_top, for the package"))

    empty = []
    for entry in args.empty:
        level, path = entry.split("=", 1)
        with open(path) as handle:
            cells = [line.strip() for line in handle if line.strip()]
        empty.append(f"  {level}: {', '.join(cells) if cells else 'none'}")

    width = max(len(path) for path, _ in rows)
    lines = [
        "Duvetyn-KRG hand-off views",
        "==========================",
        "",
        "Written by make handoff (flow/handoff.mk) from the routed krg_top and",
        f"krg_partition in {args.source}. doc/integration.rst, Hand-off views,",
        "tells how each view is made.",
        "",
    ]
    lines += [f"  {path:<{width}}  {what}" for path, what in rows]
    lines += [
        "",
        "Macros without layout",
        "---------------------",
        "",
        "The kit's fake memories come with LEF, Liberty and a model but no layout,",
        "so their cells in the GDS are empty:",
        "",
    ]
    lines += empty
    lines += [
        "",
        "Corners and units",
        "-----------------",
        "",
        "The kit has one set of extraction rules, so the SS, TT and FF parasitics",
        "of a level are one extraction. Times are in ps and capacitances in fF, as",
        "in the kit's Liberty.",
        "",
        "The port delays of the SDC files count from the clock pin of one register",
        "of the level (-reference_pin), the one nearest the mean clock arrival at",
        "all three corners, so they are meant for the final netlist with its",
        "parasitics. The Liberty views already hold the clock latency.",
    ]
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
