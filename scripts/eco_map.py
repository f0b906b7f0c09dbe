#!/usr/bin/env python3
"""Picture of a metal-only fix: the cells in a window of the final DEF, the
spares and cells that the fix joins, and the wires of its nets by layer."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_check import read_def, read_lefs  # noqa: E402

BACKGROUND = (15, 15, 25)
CELL = (70, 70, 80)
SPARE = (150, 40, 40)
JOINED = (60, 200, 90)
LAYERS = {"M1": (200, 200, 200), "M2": (80, 140, 255), "M3": (255, 80, 200), "M4": (255, 200, 40),
          "M5": (60, 230, 230), "M6": (255, 120, 40), "M7": (180, 120, 255)}
FILL = ("FILLER", "DECAP", "TAPCELL")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def routing(path, names):
    """Segments (layer, x1, y1, x2, y2) and vias (x, y) of the named nets, in DEF units."""
    text = open(path).read()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S).group(1)
    segments, vias = [], []
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match or match.group(1).replace("\\", "") not in names:
            continue
        for piece in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            words = piece.split()
            if not words or words[0] not in LAYERS:
                continue
            layer = words[0]
            body = piece.split("RECT")[0]
            points = POINT.findall(body)
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    segments.append((layer, last[0], last[1], x, y))
                last = (x, y)
            if last is not None and re.search(r"\)\s+VIA\w*|\)\s+\S*via\S*", body, re.I):
                vias.append(last)
    return segments, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", required=True, help="file with the fix's nets, one a line")
    parser.add_argument("--joined", nargs="*", default=[], help="cells that the fix joins")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--um-per-px", type=float, default=0.1)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    sizes, _ = read_lefs(args.lef)
    components, _ = read_def(args.def_file)
    names = set(open(args.nets).read().split())
    x0, y0, x1, y1 = args.window
    scale = 1 / args.um_per_px
    width, height = int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1
    image = [[BACKGROUND] * width for _ in range(height)]

    def fill(left, bottom, right, top, colour):
        for j in range(max(0, int((bottom - y0) * scale)), min(height, int((top - y0) * scale) + 1)):
            for i in range(max(0, int((left - x0) * scale)), min(width, int((right - x0) * scale) + 1)):
                image[j][i] = colour

    # Cells in the window, a pixel's margin between neighbours
    joined = set(args.joined)
    for name, (master, _, place) in components.items():
        if not place or master not in sizes:
            continue
        w, h = sizes[master]
        x, y = place
        if x + w < x0 or x > x1 or y + h < y0 or y > y1 or w * h > 50 or master.startswith(FILL):
            continue
        colour = JOINED if name in joined else SPARE if name.startswith("spare_") else CELL
        fill(x + 0.03, y + 0.03, x + w - 0.03, y + h - 0.03, colour)

    # The fix's wires and vias
    segments, vias = routing(args.def_file, names)
    for layer, ax, ay, bx, by in segments:
        half = 0.018
        fill(min(ax, bx) / 1000 - half, min(ay, by) / 1000 - half, max(ax, bx) / 1000 + half,
             max(ay, by) / 1000 + half, LAYERS[layer])
    for vx, vy in vias:
        fill(vx / 1000 - 0.05, vy / 1000 - 0.05, vx / 1000 + 0.05, vy / 1000 + 0.05, (255, 255, 255))

    with tempfile.TemporaryDirectory() as folder:
        ppm = os.path.join(folder, "map.ppm")
        with open(ppm, "wb") as out:
            out.write(f"P6 {width} {height} 255\n".encode())
            for row in reversed(image):
                out.write(b"".join(bytes(rgb) for rgb in row))
        command = ["convert", ppm]
        if args.title:
            command += ["-background", "white", "(", "-size", f"{width}x", "-font", "DejaVu-Sans",
                        "-pointsize", "14", "-gravity", "center", f"caption:{args.title}", ")",
                        "+swap", "-gravity", "center", "-append"]
        subprocess.run(command + [args.output], check=True)
    print(f"eco map: {len(segments)} wire segments and {len(vias)} vias of {len(names)} nets in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
