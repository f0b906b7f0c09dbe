#!/usr/bin/env python3
"""Clock arrival map of one clock's registers from a clock report table, as a titled PNG."""
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_map import write_png  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="register arrivals written by flow/scripts/top_clock_report.tcl")
    parser.add_argument("output")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--limit-ps", type=float, default=33.3, help="distance from the mean that maps to full red")
    parser.add_argument("--bin-um", type=float, default=2.0)
    parser.add_argument("--die", type=float, nargs=2, default=[239.544, 625.86], metavar=("X", "Y"))
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    registers = []
    with open(args.table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["kind"] == "register" and row["clock"] == args.clock:
                registers.append((float(row["x"]), float(row["y"]), float(row["arrival"])))
    if not registers:
        sys.exit(f"clock map: no {args.clock} registers in {args.table}")
    mean = sum(arrival for _, _, arrival in registers) / len(registers)

    # Worst distance from the mean in each bin, north up
    columns = int(args.die[0] / args.bin_um) + 1
    rows = int(args.die[1] / args.bin_um) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, arrival in registers:
        row, column = rows - 1 - int(y / args.bin_um), int(x / args.bin_um)
        distance = abs(arrival - mean)
        if worst[row][column] is None or distance > worst[row][column]:
            worst[row][column] = distance
    largest = max(abs(arrival - mean) for _, _, arrival in registers)
    write_png(args.output, worst, args.limit_ps, args.title, 800)
    print(f"clock map: {len(registers)} {args.clock} registers, mean {mean:.1f} ps, "
          f"farthest {largest:.1f} ps from it, full red at {args.limit_ps} ps")


if __name__ == "__main__":
    main()
