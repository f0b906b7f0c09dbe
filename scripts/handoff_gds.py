#!/usr/bin/env python3
"""Top-level GDS for the chip, with each hardened block's own layout merged in."""

import argparse
import fnmatch
import sys

import klayout.db as db


def own_shapes(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            counts[str(layout.get_info(index))] = size
    return counts


def same_cell(first_layout, first, second_layout, second):
    return (own_shapes(first_layout, first) == own_shapes(second_layout, second)
            and first.child_instances() == second.child_instances())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's GDS from the flow")
    parser.add_argument("--block", action="append", default=[], help="a hardened block's GDS")
    parser.add_argument("--allow-empty", action="append", default=[], help="cells that may have no layout")
    parser.add_argument("--empty-list", help="file for the names of the cells without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.top)
    top = layout.top_cell()
    print(f"handoff_gds: {args.top}: top cell {top.name}, {layout.cells()} cells")

    # The flow reads every block's GDS on top of the cell library, and both
    # hold the same standard cells and via cells, so each of those ends up with
    # its shapes twice. Every cell that a block's GDS holds is emptied and read
    # again from that file alone.
    failed = []
    for path in args.block:
        block = db.Layout()
        block.read(path)
        block_top = block.top_cell()
        found = layout.cell(block_top.name)
        if found is None:
            print(f"handoff_gds: {block_top.name} is not instantiated in {args.top}")
            failed.append(block_top.name)
            continue
        if not found.child_instances() and not own_shapes(layout, found):
            state = "empty in the flow's GDS"
        elif same_cell(layout, found, block, block_top):
            state = "as in its own GDS"
        else:
            state = "different from its own GDS"
        doubled = 0
        for cell in block.each_cell():
            mine = layout.cell(cell.name)
            if mine is None:
                continue
            counts, theirs = own_shapes(layout, mine), own_shapes(block, cell)
            if theirs and counts == {layer: 2 * size for layer, size in theirs.items()}:
                doubled += 1
            mine.clear()
        print(f"handoff_gds: {block_top.name}: {state}; {doubled} of its {block.cells()} cells had their shapes twice")

        layout.read(path)
        for cell in block.each_cell():
            if not same_cell(layout, layout.cell(cell.name), block, cell):
                print(f"handoff_gds: {cell.name} differs from {path} after the merge")
                failed.append(cell.name)

    used = {layout.cell(index).name for index in top.called_cells()} | {top.name}
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.name in used and cell.bbox().empty())
    for name in empty:
        allowed = any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty)
        print(f"handoff_gds: {name} has no layout" + ("" if allowed else ", and is not allowed to be empty"))
        if not allowed:
            failed.append(name)
    if args.empty_list:
        with open(args.empty_list, "w") as handle:
            handle.writelines(f"{name}\n" for name in empty)

    if failed:
        print(f"handoff_gds: FAIL: {', '.join(sorted(set(failed)))}")
        return 1
    # No time stamp, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"handoff_gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
