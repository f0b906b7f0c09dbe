#!/usr/bin/env python3
"""Clock arrivals of krg_top by strip, partition clock pin and port register, at each corner."""

import argparse
import re
import statistics
import sys
from pathlib import Path

STRIPS = ("west", "north", "east", "south", "channel")


def read_plan(path):
    plan = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set ::top_plan\((\S+)\) \{?([^}]*)\}?$", line.strip())
        # Numbers only: the plan also holds words, such as the net a grid starts with
        if match and re.fullmatch(r"[-0-9.eE ]+", match[2]):
            plan[match[1]] = [float(word) for word in match[2].split()]
    return plan


def strip_of(plan, x, y):
    halo = plan["partition.halo"][0]
    west = plan["partition.x"][0] - halo
    east = plan["partition.x"][0] + plan["partition.width"][0] + halo
    bottom = min(plan["partition.y"]) - halo
    top = max(plan["partition.y"]) + plan["partition.height"][0] + halo
    if y > top:
        return "north"
    if y < bottom:
        return "south"
    if x < west:
        return "west"
    if x > east:
        return "east"
    return "channel"


def tree_latency(lib_path, pin="core_clk"):
    """Midway between the view's min and max clock tree path of the pin, as a function of slew."""
    text = Path(lib_path).read_text()
    templates = {name: [float(v) for v in index.split(",")]
                 for name, index in re.findall(r"lu_table_template\((\w+)\)\s*\{[^}]*?index_1\(\"([^\"]+)\"\)", text)}
    start = text.index(f'pin("{pin}")')
    body = text[start:text.index("pin(", start + 5)]
    tables = {}
    for kind, template, values in re.findall(
            r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\)", body):
        tables[kind] = (templates[template], [float(v) for v in values.split(",")])

    def at(slew):
        found = []
        for index, values in tables.values():
            slew = min(max(slew, index[0]), index[-1])
            for low in range(len(index) - 1):
                if index[low] <= slew <= index[low + 1]:
                    share = (slew - index[low]) / (index[low + 1] - index[low])
                    found.append(values[low] + share * (values[low + 1] - values[low]))
                    break
        return sum(found) / len(found)
    return at


def read_corner(path):
    periods, rows = {}, []
    lines = Path(path).read_text().splitlines()
    for line in lines[1:]:
        kind, clock, name, x, y, arrival, slew, port = line.split("\t")
        if kind == "clock":
            periods[clock] = float(arrival)
        else:
            rows.append(dict(kind=kind, clock=clock, name=name, x=float(x), y=float(y),
                             arrival=float(arrival), slew=float(slew), port=port == "1"))
    return periods, rows


def spread(values):
    return f"{len(values):6d} {min(values):8.1f} {statistics.mean(values):8.1f} {max(values):8.1f} {max(values) - min(values):8.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "TABLE", "PARTITION_LIB"),
                        help="corner name, the table of top_clock_report.tcl and the partition's view at that corner")
    parser.add_argument("--plan", required=True, help="plan.tcl of top_plan.py")
    parser.add_argument("--port-share", type=float, default=0.05,
                        help="how far a port register may lie from its clock's mean, as a share of the period")
    parser.add_argument("--max-slew", type=float, default=60.0, help="clock pin slew limit, ps")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    failures = []
    for corner, table, lib in args.corner:
        periods, rows = read_corner(table)
        insertion = tree_latency(lib)
        registers = [row for row in rows if row["kind"] == "register"]
        print(f"Corner {corner}")
        print(f"  {'clock':10s} {'group':18s} {'count':>6s} {'min':>8s} {'mean':>8s} {'max':>8s} {'spread':>8s}  (ps)")
        means = {}
        for clock in sorted({row["clock"] for row in registers}):
            mine = [row for row in registers if row["clock"] == clock]
            means[clock] = statistics.mean(row["arrival"] for row in mine)
            for strip in STRIPS:
                times = [row["arrival"] for row in mine if strip_of(plan, row["x"], row["y"]) == strip]
                if times:
                    print(f"  {clock:10s} {strip:18s} {spread(times)}")
            ports = [row["arrival"] for row in mine if row["port"]]
            if ports:
                print(f"  {clock:10s} {'port registers':18s} {spread(ports)}")
            print(f"  {clock:10s} {'all registers':18s} {spread([row['arrival'] for row in mine])}")

        print(f"  {'macro pin':32s} {'arrival':>8s} {'slew':>6s} {'view':>8s} {'inside':>8s} {'to mean':>8s}")
        for row in sorted(rows, key=lambda row: row["name"]):
            if row["kind"] == "register":
                continue
            line = f"  {row['name']:32s} {row['arrival']:8.1f} {row['slew']:6.1f}"
            if row["kind"] == "krg_partition":
                inside = row["arrival"] + insertion(row["slew"])
                line += f" {insertion(row['slew']):8.1f} {inside:8.1f} {inside - means[row['clock']]:+8.1f}"
            print(line)

        for clock in sorted(means):
            limit = args.port_share * periods[clock]
            ports = [row for row in registers if row["clock"] == clock and row["port"]]
            if not ports:
                continue
            worst = max(ports, key=lambda row: abs(row["arrival"] - means[clock]))
            off = abs(worst["arrival"] - means[clock])
            over = sum(abs(row["arrival"] - means[clock]) > limit for row in ports)
            verdict = "PASS" if off <= limit else "FAIL"
            message = (f"{verdict}  port_skew/{corner}/{clock}: {off:.1f} ps (at most {limit:.1f}), "
                       f"{worst['name']} ({strip_of(plan, worst['x'], worst['y'])}) at {worst['arrival']:.1f}, "
                       f"mean {means[clock]:.1f}; {over} of {len(ports)} port registers over")
            print(message)
            if off > limit:
                failures.append(message)

        pins = registers + [row for row in rows if row["kind"] == "krg_partition"]
        worst = max(pins, key=lambda row: row["slew"])
        over = sum(row["slew"] > args.max_slew for row in pins)
        verdict = "PASS" if worst["slew"] <= args.max_slew else "FAIL"
        message = (f"{verdict}  slew/{corner}: {worst['slew']:.1f} ps (at most {args.max_slew:.1f}), "
                   f"{worst['name']}; {over} of {len(pins)} clock pins over")
        print(message)
        if over:
            failures.append(message)
        print()

    print(f"clock report: {'FAIL' if failures else 'PASS'} ({len(failures)} items fail)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
