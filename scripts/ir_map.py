#!/usr/bin/env python3
"""Static IR drop map from a sign-off voltage table, as a PPM or a titled PNG."""
import argparse
import csv
import os
import subprocess
import sys
import tempfile


def colour(fraction):
    # blue, green, yellow, red
    stops = [(0.0, (20, 40, 160)), (0.33, (30, 170, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_ppm(path, worst, full_scale):
    with open(path, "wb") as out:
        out.write(f"P6 {len(worst[0])} {len(worst)} 255\n".encode())
        for line in worst:
            for drop in line:
                rgb = (0, 0, 0) if drop is None else colour(min(drop / full_scale, 1.0))
                out.write(bytes(rgb))


def write_png(path, worst, full_scale, title, max_px):
    """Enlarged by a whole factor to fit max_px, with the title above the map."""
    height, width = len(worst), len(worst[0])
    factor = max(1, (max_px - 60) // max(width, height))
    with tempfile.TemporaryDirectory() as folder:
        ppm = os.path.join(folder, "map.ppm")
        write_ppm(ppm, worst, full_scale)
        command = ["convert", ppm, "-filter", "point", "-resize", f"{factor * 100}%"]
        if title:
            command += ["-background", "white", "(", "-size", f"{max(width * factor, 240)}x",
                        "-font", "DejaVu-Sans", "-pointsize", "12", "-gravity", "center",
                        f"caption:{title}", ")",
                        "+swap", "-gravity", "center", "-append"]
        subprocess.run(command + [path], check=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("output", help="a .png gets the title and is enlarged, anything else is a PPM")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply, V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the voltage itself")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop that maps to full red")
    parser.add_argument("--bin-um", type=float, default=1.0)
    parser.add_argument("--scale", type=float, default=1.0,
                        help="factor on every drop: static drop scales with the current")
    parser.add_argument("--title", default="")
    parser.add_argument("--max-px", type=int, default=800, help="long side of a PNG at most")
    args = parser.parse_args()

    points = []
    with open(args.voltage_csv) as handle:
        for row in csv.DictReader(handle):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, ValueError):
                sys.exit(f"ir_map: unreadable row in {args.voltage_csv}: {row}")
            drop = volts if args.ground else args.supply - volts
            points.append((x, y, drop * args.scale))
    if not points:
        sys.exit(f"ir_map: no points in {args.voltage_csv}")

    width = int(max(p[0] for p in points) / args.bin_um) + 1
    height = int(max(p[1] for p in points) / args.bin_um) + 1
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column = int(x / args.bin_um)
        row = height - 1 - int(y / args.bin_um)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    full_scale = args.supply * args.limit_pct / 100
    if args.output.endswith(".png"):
        write_png(args.output, worst, full_scale, args.title, args.max_px)
    else:
        write_ppm(args.output, worst, full_scale)
    peak = max(points, key=lambda p: p[2])
    scaled = f" at {args.scale:g} times the table" if args.scale != 1.0 else ""
    print(f"{len(points)} points, worst drop{scaled} {peak[2] * 1000:.2f} mV "
          f"({100 * peak[2] / args.supply:.3f}%) at ({peak[0]:.2f}, {peak[1]:.2f}), full red at {args.limit_pct}%")


if __name__ == "__main__":
    main()
