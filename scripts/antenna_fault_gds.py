#!/usr/bin/env python3
"""A GDS that breaks the antenna rules only where a diode is joined by a higher metal alone.

An inverter's input ends in 500 um of Metal1, and its antenna diode, 5 um to the east, is joined
to that input through Metal2 only.

Usage: antenna_fault_gds.py GDS

The planted input of the strict antenna check. Run in the Python that has the klayout module.
"""

import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    cells = os.path.join(platform, "gds", "sg13g2_stdcell.gds")
    if not os.path.isfile(cells):
        sys.exit(f"antenna_fault_gds: missing {cells}")
    layout = db.Layout()
    layout.read(cells)
    inverter = layout.cell("sg13g2_inv_1")
    top = layout.create_cell("antenna_fault")
    diode = layout.cell("sg13g2_antennanp")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    top.insert(db.CellInstArray(diode.cell_index(), db.Trans(5000, 0)))

    # Metal1 from the input pin (0.31 to 0.625 um, 1.52 to 1.85 um) 500 um to the west
    metal1 = layout.layer(8, 0)
    top.shapes(metal1).insert(db.Box(310 - 500000, 1520, 625, 1820))

    # Metal2 from the input pin to the diode's pin, with a Via1 at each end
    via1 = layout.layer(19, 0)
    metal2 = layout.layer(10, 0)
    top.shapes(via1).insert(db.Box(380, 1590, 570, 1780))
    top.shapes(via1).insert(db.Box(5410, 1590, 5600, 1780))
    top.shapes(metal2).insert(db.Box(300, 1500, 5700, 1870))

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(sys.argv[1], save)
    print(f"antenna_fault_gds: wrote {sys.argv[1]}")


main()
