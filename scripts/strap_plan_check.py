#!/usr/bin/env python3
"""Check the package table of krg_top against the routed grid and the plan."""

import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import strap_plan  # noqa: E402

# Half a database unit
TOLERANCE = 0.0005


def box_of(row):
    return tuple(float(row[column]) for column in ("x_min_um", "y_min_um", "x_max_um", "y_max_um"))


def compare_table(table, built):
    """Rows of the table against rows rebuilt from the database."""
    problems = []
    by_item = {row["item"]: row for row in built}
    seen = set()
    for row in table:
        item = row.get("item", "")
        if item in seen:
            problems.append(f"{item}: listed twice in the table")
        seen.add(item)
        expected = by_item.get(item)
        if expected is None:
            problems.append(f"{item}: in the table but not in the grid")
            continue
        for column in strap_plan.COLUMNS:
            if row.get(column, "") != expected[column]:
                problems.append(f"{item}: {column} is {row.get(column, '')!r} in the table, "
                                f"{expected[column]!r} in the grid")
    for item in by_item:
        if item not in seen:
            problems.append(f"{item}: in the grid but not in the table")
    return problems


def check_bumps(rows, plan):
    problems = []
    bumps = [row for row in rows if row["kind"] == "bump"]
    sites = plan["bumps"]["sites"]
    if len(bumps) != len(sites):
        problems.append(f"{len(bumps)} bumps in the table, {len(sites)} in the plan")
    top_layer = None
    fed = defaultdict(int)
    for row in rows:
        if row["kind"] != "feed":
            continue
        related = row["related"].split()
        on_bump = [item for item in related if item.startswith("bump.")]
        on_strap = [item for item in related if not item.startswith("bump.")]
        if not on_bump:
            problems.append(f"{row['item']} at ({row['x_um']}, {row['y_um']}) lies under no {row['net']} bump")
        if not on_strap:
            problems.append(f"{row['item']} at ({row['x_um']}, {row['y_um']}) lies on no {row['net']} "
                            f"{row['layer']} strap")
        for item in on_bump:
            fed[item] += 1
        top_layer = row["layer"]
    for bump in bumps:
        if not bump["related"]:
            problems.append(f"{bump['item']} ({bump['net']}) has no {top_layer or 'top'} strap of its net under it")
        if fed[bump["item"]] == 0:
            problems.append(f"{bump['item']} ({bump['net']}) has no feed point")
    return problems


def check_straps(rows, plan, strap_layers):
    """Widths and pitch of every strap layer that the plan gives."""
    problems = []
    core = plan.get("core", plan["die"])
    for layer in strap_layers:
        spec = plan["grid"].get(layer.lower())
        if spec is None:
            problems.append(f"the plan has no {layer} entry")
            continue
        straps = [row for row in rows if row["kind"] == "strap" and row["layer"] == layer]
        if not straps:
            problems.append(f"no {layer} strap in the grid")
            continue
        widths = spec["width"] if isinstance(spec["width"], list) else [spec["width"]]
        if "fill_width" in spec:
            widths = widths + [spec["fill_width"]]
        for row in straps:
            if all(abs(float(row["width_um"]) - width) > TOLERANCE for width in widths):
                problems.append(f"{row['item']} is {row['width_um']} um wide, the plan gives {widths}")

        # Every strap repeats at the plan's pitch up to the edges of the core
        pitch = spec["pitch"]
        for net in sorted({row["net"] for row in straps}):
            own = [row for row in straps if row["net"] == net]
            vertical = all(box_of(row)[3] - box_of(row)[1] > box_of(row)[2] - box_of(row)[0] for row in own)
            axis, low, high = ("x_um", core[0], core[2]) if vertical else ("y_um", core[1], core[3])
            centres = sorted(float(row[axis]) for row in own)
            half = max(float(row["width_um"]) for row in own) / 2
            for centre in centres:
                for step in (pitch, -pitch):
                    neighbour = centre + step
                    if not (low <= neighbour - half and neighbour + half <= high):
                        continue
                    if all(abs(neighbour - other) > TOLERANCE for other in centres):
                        problems.append(f"{layer} {net}: no strap at {neighbour:.3f} um, "
                                        f"one pitch ({pitch} um) from the strap at {centre:.3f} um")
            # The offset places the first strap of the net the grid starts with
            first = "VSS" if spec.get("starts_with") == "GROUND" else "VDD"
            if "offset" in spec and net == first:
                anchor = (low + spec["offset"]) % pitch
                if not any(abs((centre - anchor + pitch / 2) % pitch - pitch / 2) <= half for centre in centres):
                    problems.append(f"{layer} {net}: no strap at the plan's offset ({spec['offset']} um)")
    return problems


def check_crossings(rows, strap_layers):
    """A via array at every crossing of two straps of one net."""
    problems = []
    straps = [row for row in rows if row["kind"] == "strap"]
    joined = defaultdict(int)
    for row in rows:
        if row["kind"] == "via":
            names = row["related"].split()
            if len(names) == 2:
                joined[tuple(sorted(names))] += 1
    for lower, upper in zip(strap_layers, strap_layers[1:]):
        for a in (row for row in straps if row["layer"] == lower):
            for b in (row for row in straps if row["layer"] == upper and row["net"] == a["net"]):
                if strap_plan.overlaps(box_of(a), box_of(b)) and not joined[tuple(sorted((a["item"], b["item"])))]:
                    problems.append(f"{a['item']} crosses {b['item']} with no via array")
    return problems


def check_pins(rows):
    problems = []
    pins = [row for row in rows if row["kind"] == "pin"]
    if not pins:
        problems.append("no partition supply pin in the grid")
    for row in pins:
        if not row["related"]:
            problems.append(f"{row['item']} ({row['layer']}, y {row['y_um']}) has no {row['net']} strap over it")
        if int(row["stacks"] or 0) == 0:
            problems.append(f"{row['item']} has no via stack up to the strap over it")
    return problems


def main():
    parser = strap_plan.arguments(__doc__.splitlines()[0])
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        table = strap_plan.read_rows(args.table)
    except OSError as error:
        print(f"strap plan check: FAIL: cannot read {args.table}: {error}")
        return 2
    built, plan = strap_plan.collect(args)

    checks = [
        ("table against the grid", compare_table(table, built)),
        ("bumps and feed points", check_bumps(built, plan)),
        ("strap widths and pitch", check_straps(built, plan, args.strap_layers)),
        ("via arrays at strap crossings", check_crossings(built, args.strap_layers)),
        ("partition supply pins", check_pins(built)),
    ]
    failed = 0
    for title, problems in checks:
        print(f"{'FAIL' if problems else 'PASS'}  {title}" + (f": {len(problems)}" if problems else ""))
        for problem in problems[:20]:
            print(f"      {problem}")
        if len(problems) > 20:
            print(f"      and {len(problems) - 20} more")
        failed += bool(problems)

    kinds = defaultdict(int)
    for row in built:
        kinds[row["kind"]] += 1
    summary = ", ".join(f"{count} {kind}s" for kind, count in kinds.items())
    if failed:
        print(f"strap plan check: FAIL: {args.table} ({summary})")
        return 1
    print(f"strap plan check: PASS: {args.table} agrees with {args.def_path} and the plan ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
