#!/usr/bin/env python3
"""Digest of a final layout's base layers: every instance with its master, place and orientation."""

import argparse
import hashlib
import re
import sys
from collections import Counter

KINDS = [
    ("spare", lambda name, master: name.startswith("spare_")),
    ("tap", lambda name, master: master.startswith("TAPCELL")),
    ("fill", lambda name, master: master.startswith("FILLER")),
    ("decap", lambda name, master: master.startswith("DECAP")),
    ("macro", lambda name, master: not master.endswith("_ASAP7_75t_R")
     and not master.endswith("_ASAP7_75t_L") and not master.endswith("_ASAP7_75t_SL")),
]


def kind_of(name, master):
    for kind, test in KINDS:
        if test(name, master):
            return kind
    return "logic"


def read_components(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise ValueError(f"{path}: no units, die area or COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"{path}: unparsed component: {' '.join(words)[:80]}")
        place = None
        for key in ("PLACED", "FIXED", "COVER"):
            if key in words:
                at = words.index(key)
                place = (words[at + 2], words[at + 3], words[at + 5])
        if place is None:
            raise ValueError(f"{path}: {words[1]} is not placed")
        components.append((words[1], words[2]) + place)
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return units.group(1), " ".join(die.group(1).split()), components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        units, die, components = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"base digest: FAIL: {error}")
        return 1

    listing = "".join(f"{name} {master} {x} {y} {orient}\n"
                      for name, master, x, y, orient in sorted(components))
    kinds = Counter(kind_of(name, master) for name, master, *_ in components)
    lines = [
        f"# Base layers of {args.design}, written by scripts/base_digest.py from its final DEF",
        "# sha256 over the sorted lines 'instance master x y orientation', in DEF units",
        f"design {args.design}",
        f"units {units}",
        f"die {die}",
        f"instances {len(components)}",
    ]
    lines += [f"instances.{kind} {kinds[kind]}" for kind in sorted(kinds)]
    lines.append(f"sha256 {hashlib.sha256(listing.encode()).hexdigest()}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"base digest: {args.design}: {len(components)} instances, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
