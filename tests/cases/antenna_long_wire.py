"""Writes a small layout whose one antenna the strict deck must flag.

Two sg13g2_inv_1 cells (by reference to the kit's cell library, read at run
time) 400 um apart: the driver's output reaches the load's input over a
400 um Metal2 wire that joins the driver only through a short Metal3 bridge.
At Metal2 the load's gate (0.24 um2) then sees about 80 um2 of Metal2 and no
diffusion, a ratio of about 330 against 200; the kit's own deck counts the
driver and passes it. Usage: python antenna_long_wire.py OUT.gds (with the
klayout module, e.g. $PYTHON_EXE).
"""

import os
import sys

import klayout.db as db

METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)
LENGTH = 400.0


def main():
    out = sys.argv[1]
    library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(library)
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        sys.exit(f"no sg13g2_inv_1 in {library}")
    top = layout.create_cell("antenna_long_wire")
    load_x, driver_x = 0.0, LENGTH
    for x in (load_x, driver_x):
        top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(x, 0.0)))

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    # Load input A (Metal1 0.31..0.625 x 1.52..1.85) up to the long Metal2 wire.
    box(VIA1, load_x + 0.37, 1.59, load_x + 0.56, 1.78)
    box(METAL2, load_x + 0.30, 1.585, driver_x - 2.0, 1.785)
    # Driver output Y (Metal1 0.855..1.085 x 0.61..3.175) to a Metal2 stub of
    # its own, apart from the long wire.
    box(VIA1, driver_x + 0.875, 2.70, driver_x + 1.065, 2.89)
    box(METAL2, driver_x + 0.82, 2.60, driver_x + 1.12, 3.00)
    # The Metal3 bridge joins the stub and the wire's end.
    box(VIA2, driver_x - 2.30, 1.59, driver_x - 2.11, 1.78)
    box(VIA2, driver_x + 0.875, 2.70, driver_x + 1.065, 2.89)
    box(METAL3, driver_x - 2.40, 1.50, driver_x - 2.00, 3.00)
    box(METAL3, driver_x - 2.40, 2.60, driver_x + 1.12, 3.00)

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(out, options)


if __name__ == "__main__":
    main()
