#!/usr/bin/env python3
"""Small layouts for the GDS check: a good top, one with an empty child and one with a missing child."""
# Runs in KLayout's Python.
import os
import sys

import klayout.db as db

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)


def layout_with(children):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    metal = layout.layer(8, 0)
    for index, (name, drawn) in enumerate(children):
        child = layout.create_cell(name)
        if drawn:
            child.shapes(metal).insert(db.Box(0, 0, 1000, 1000))
        top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Point(2000 * index, 0))))
    return layout


layout_with([("macro", True), ("cell", True)]).write(os.path.join(folder, "good.gds"))
layout_with([("macro", False), ("cell", True)]).write(os.path.join(folder, "empty_child.gds"))

# A child that is only referenced, as a GDS streamed without the macro's layout
layout = layout_with([("cell", True)])
ghost = layout.create_cell("macro")
ghost.ghost_cell = True
layout.cell("block").insert(db.CellInstArray(ghost.cell_index(), db.Trans(db.Point(4000, 0))))
layout.write(os.path.join(folder, "missing_child.gds"))

# The macro's own layout, to merge
macro = db.Layout()
macro.dbu = 0.001
cell = macro.create_cell("macro")
cell.shapes(macro.layer(8, 0)).insert(db.Box(0, 0, 1000, 1000))
macro.write(os.path.join(folder, "macro.gds"))
