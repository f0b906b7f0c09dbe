#!/usr/bin/env python3
"""Map of one level's spare clusters over its cells, as a titled PNG."""

import argparse
import math
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_check import CLUSTER, read_def, read_lefs  # noqa: E402

BACKGROUND = (15, 15, 25)
MACRO = (60, 70, 110)
REACH = (200, 180, 40)
SPARE = (240, 30, 30)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--radius", type=float, required=True, help="reach drawn round each cluster, um")
    parser.add_argument("--um-per-px", type=float, default=0.5)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    sizes, _ = read_lefs(args.lef)
    components, _ = read_def(args.def_file)
    placed = [(n, m, p) for n, (m, _, p) in components.items() if p and m in sizes]
    width_um = max(p[0] + sizes[m][0] for _, m, p in placed)
    height_um = max(p[1] + sizes[m][1] for _, m, p in placed)
    scale = 1 / args.um_per_px
    width, height = int(width_um * scale) + 1, int(height_um * scale) + 1
    cover = [[0.0] * width for _ in range(height)]
    image = [[BACKGROUND] * width for _ in range(height)]

    # Cells as grey by the share of each pixel they cover, macros flat
    clusters = {}
    for name, master, (x, y) in placed:
        w, h = sizes[master]
        match = CLUSTER.match(name)
        if match:
            clusters.setdefault(match.group(1), []).append((x + w / 2, y + h / 2))
            continue
        if w * h > 50:
            for j in range(int(y * scale), min(height, int((y + h) * scale) + 1)):
                for i in range(int(x * scale), min(width, int((x + w) * scale) + 1)):
                    image[j][i] = MACRO
            continue
        i, j = min(width - 1, int((x + w / 2) * scale)), min(height - 1, int((y + h / 2) * scale))
        cover[j][i] += w * h * scale * scale
    for j in range(height):
        for i in range(width):
            if image[j][i] == BACKGROUND and cover[j][i] > 0:
                level = int(40 + 120 * min(cover[j][i], 1.0))
                image[j][i] = (level, level, level)

    # Each cluster's reach as a ring, the cluster as a red square
    for points in clusters.values():
        cx = sum(p[0] for p in points) / len(points) * scale
        cy = sum(p[1] for p in points) / len(points) * scale
        ring = args.radius * scale
        for step in range(int(2 * math.pi * ring) + 1):
            angle = step / ring
            i, j = int(cx + ring * math.cos(angle)), int(cy + ring * math.sin(angle))
            if 0 <= i < width and 0 <= j < height:
                image[j][i] = REACH
        for j in range(int(cy) - 3, int(cy) + 4):
            for i in range(int(cx) - 3, int(cx) + 4):
                if 0 <= i < width and 0 <= j < height:
                    image[j][i] = SPARE

    with tempfile.TemporaryDirectory() as folder:
        ppm = os.path.join(folder, "map.ppm")
        with open(ppm, "wb") as out:
            out.write(f"P6 {width} {height} 255\n".encode())
            for row in reversed(image):
                out.write(b"".join(bytes(rgb) for rgb in row))
        command = ["convert", ppm]
        if args.title:
            command += ["-background", "white", "(", "-size", f"{width}x", "-font", "DejaVu-Sans",
                        "-pointsize", "12", "-gravity", "center", f"caption:{args.title}", ")",
                        "+swap", "-gravity", "center", "-append"]
        subprocess.run(command + [args.output], check=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
