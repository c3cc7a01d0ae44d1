"""Rows of the kit's pads for the pad ring deck check: one kept apart by I/O fillers, one abutting, and
the first again with a wire of the top too close to a pad."""
import os
import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: ring_decks_cases.py GOOD.gds BAD.gds NEAR.gds")

PADS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_io", "gds", "sg13g2_io.gds")

# The good row has a via landing on Metal3 that reaches 0.025 um into a filler at its core side, with its
# wire starting just outside the filler, named by its net as the router writes it. Cut alone, the
# landing breaks the minimum area rule (M3.d).
METAL3 = (30, 0)

# The near row is the good row with a Metal3 wire of the top 0.1 um below the first pad, touching no
# ring cell, where the pad's own Metal3 reaches its outer edge (M3.b, 0.21 um).

# The bad row puts a VDD pad against an IOVDD pad (TV2.b) and the IOVDD pad against a VSS pad (Cnt.b).
rows = {
    sys.argv[1]: ["sg13g2_IOPadVdd", "sg13g2_Filler200", "sg13g2_IOPadIOVdd", "sg13g2_Filler200", "sg13g2_IOPadVss"],
    sys.argv[2]: ["sg13g2_IOPadVdd", "sg13g2_IOPadIOVdd", "sg13g2_IOPadVss"],
    sys.argv[3]: ["sg13g2_IOPadVdd", "sg13g2_Filler200", "sg13g2_IOPadIOVdd", "sg13g2_Filler200", "sg13g2_IOPadVss"],
}

for path, row in rows.items():
    library = db.Layout()
    library.read(PADS)
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell("zsr_chip")
    x = 0.0
    for name in row:
        cell = layout.create_cell(name)
        cell.copy_tree(library.cell(name))
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0.0)))
        x += library.cell(name).dbbox().width() - 1.24 if name.startswith("sg13g2_IOPad") else 1.0
    if path != sys.argv[2]:
        metal3 = top.shapes(layout.layer(*METAL3))
        metal3.insert(db.DBox(80.4, -0.265, 80.61, 0.025))
        metal3.insert(db.DBox(80.405, -20.0, 80.605, -0.02), layout.properties_id({1: "net_a"}))
    if path == sys.argv[3]:
        top.shapes(layout.layer(*METAL3)).insert(db.DBox(10.0, -0.6, 20.0, -0.1))
    layout.write(path)
