#!/usr/bin/env python3
"""Copy the routing of some nets from one DEF into another.

The scratch routing session of a metal-only fix holds every other net as
special wiring, so its DEF is not the design. Only the fix's nets come back
from it, into the edited DEF, whose other nets keep their wires untouched.
"""
import argparse
import re
import sys


def net_entries(lines):
    """Map each regular net's name to the (start, end) line span of its entry."""
    spans = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match and start is None:
            start = index
            name = match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            spans[name] = (start, index + 1)
            start = None
    return spans


def vias(lines):
    names = set()
    inside = False
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    args = parser.parse_args()

    edited = open(args.edited).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    wanted = [name for name in open(args.nets).read().split() if name]

    # Vias that the router made must already be defined in the edited DEF
    missing = vias(routed) - vias(edited)
    if missing:
        sys.exit("splice: FAIL: vias not in the edited DEF: " + " ".join(sorted(missing)))

    edited_spans = net_entries(edited)
    routed_spans = net_entries(routed)
    replacements = []
    for name in wanted:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = escaped if escaped in edited_spans else name
        if key not in edited_spans or key not in routed_spans:
            sys.exit(f"splice: FAIL: net {name} missing from one DEF")
        start, end = routed_spans[key]
        entry = routed[start:end]
        pins = re.findall(r"\( (\S+) (\S+) \)", "".join(edited[slice(*edited_spans[key])]).split("+")[0])
        routed_pins = re.findall(r"\( (\S+) (\S+) \)", "".join(entry).split("+")[0])
        if sorted(pins) != sorted(routed_pins):
            sys.exit(f"splice: FAIL: net {name} has other pins in the routed DEF")
        replacements.append((edited_spans[key], entry))

    for (start, end), entry in sorted(replacements, reverse=True):
        edited[start:end] = entry
    with open(args.output, "w") as stream:
        stream.writelines(edited)
    print(f"splice: {len(replacements)} nets copied into {args.output}")


if __name__ == "__main__":
    main()
