"""Small GDS cases for scripts/antenna_gds, written into the folder given.

Each case holds one transistor gate whose poly reaches a 40 x 40 um Metal1
plate through one contact:
  bare        no diffusion joins the plate: fails on Metal1 by any count
  late_diode  a diffusion joins the plate only through Via1 and Metal2: the
              kit's deck passes it, the stricter copy fails it on Metal1
  diode       a diffusion joins the plate through Metal1: passes
Layers are the kit's GDS numbers (Activ 1, GatPoly 5, Cont 6, Metal1 8,
Metal2 10, Via1 19).
"""
import sys

import klayout.db as kdb

ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1 = 1, 5, 6, 8, 10, 19


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(layer, 0)).insert(kdb.DBox(x1, y1, x2, y2))


def write(folder, name):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    # Transistor: gate 0.13 um by 1 um, poly out to a contacted pad
    box(cell, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, GATPOLY, 0.935, -0.3, 1.065, 1.6)
    box(cell, layout, GATPOLY, 0.7, 1.5, 1.3, 2.1)
    box(cell, layout, CONT, 0.92, 1.72, 1.08, 1.88)
    # The plate over the contact
    box(cell, layout, METAL1, 0.0, 1.5, 40.0, 41.5)
    if name == "diode":
        box(cell, layout, ACTIV, 10.0, -4.0, 11.0, -3.0)
        box(cell, layout, CONT, 10.42, -3.58, 10.58, -3.42)
        box(cell, layout, METAL1, 10.0, -4.0, 11.0, 1.5)
    if name == "late_diode":
        box(cell, layout, ACTIV, 10.0, -4.0, 11.0, -3.0)
        box(cell, layout, CONT, 10.42, -3.58, 10.58, -3.42)
        box(cell, layout, METAL1, 10.0, -4.0, 11.0, -3.0)
        box(cell, layout, VIA1, 10.4, -3.6, 10.6, -3.4)
        box(cell, layout, METAL2, 10.2, -4.0, 10.8, 3.0)
        box(cell, layout, VIA1, 10.4, 2.4, 10.6, 2.6)
    layout.write(f"{folder}/{name}.gds")


if __name__ == "__main__":
    for case in ("bare", "late_diode", "diode"):
        write(sys.argv[1], case)
