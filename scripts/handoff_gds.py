#!/usr/bin/env python3
"""GDS of a level that streams alone: every cell placed in the top is present and drawn."""
# Runs in KLayout's Python (the klayout module). With --merge, the listed
# layouts are read into the level's own, in order, to supply missing cells.
import argparse
import shutil
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--merge", nargs="*", default=[])
args = parser.parse_args()


def problems(layout):
    found = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        return [f"top cells {tops}, {args.top} alone expected"]
    top = layout.cell(args.top)
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell():
            found.append(f"{cell.name} is placed in {args.top} but missing")
        elif cell.bbox().empty():
            found.append(f"{cell.name} is placed in {args.top} but empty")
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() and index not in top.each_child_cell():
            found.append(f"{cell.name} is referenced but missing")
    return found


# The kit's SRAM layouts hold a few empty cells of their own (for example
# RM_IHPSG13_1P_BITKIT_16x2_TAP), so an empty cell deeper down is reported, not
# refused.
def empty_below(layout):
    top = layout.cell(args.top)
    direct = set(top.each_child_cell())
    return sorted(layout.cell(index).name for index in top.called_cells()
                  if index not in direct and layout.cell(index).bbox().empty())


def children(layout):
    top = layout.cell(args.top)
    return sorted(layout.cell(index).name for index in top.called_cells())


layout = db.Layout()
layout.read(args.source)
found = problems(layout)
if not found:
    shutil.copyfile(args.source, args.output)
    print(f"handoff_gds: {args.source} already holds all {len(children(layout))} cells under {args.top}, copied")
    print(f"handoff_gds: {len(empty_below(layout))} empty cells below the top's children: {' '.join(empty_below(layout))}")
    sys.exit(0)

for problem in found:
    print(f"handoff_gds: before merging, {problem}")
if not args.merge:
    sys.exit(f"FAIL {args.source}: {len(found)} cells missing or empty, and nothing to merge")

# Missing cells from the other layouts
for path in args.merge:
    other = db.Layout()
    other.read(path)
    for cell in other.top_cells():
        target = layout.cell(cell.name)
        if target is None:
            continue
        if target.is_ghost_cell() or target.bbox().empty():
            target.clear()
            mapping = db.CellMapping()
            mapping.for_single_cell_full(layout, target.cell_index(), other, cell.cell_index())
            layout.copy_tree_shapes(other, mapping)
            target.ghost_cell = False
            print(f"handoff_gds: {cell.name} from {path}")
found = problems(layout)
for problem in found:
    print(f"FAIL {problem}")
if found:
    sys.exit(f"FAIL {args.output}: {len(found)} cells still missing or empty after merging")
layout.write(args.output)
print(f"handoff_gds: {args.output} merged, all {len(children(layout))} cells under {args.top} present")
print(f"handoff_gds: {len(empty_below(layout))} empty cells below the top's children: {' '.join(empty_below(layout))}")
