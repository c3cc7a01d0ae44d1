"""Copies of a chip GDS with planted changes, for the layer comparison's test."""
import sys

import klayout.db as db

source, work = sys.argv[1], sys.argv[2]
top_name = "zsr_chip"


def read():
    layout = db.Layout()
    layout.read(source)
    return layout, layout.cell(top_name)


def um(layout, value):
    return int(round(value / layout.dbu))


def box_at(layout, x, y, width, height):
    return db.Box(um(layout, x), um(layout, y), um(layout, x + width), um(layout, y + height))


# one Metal3 shape more and one Via2 shape less
layout, top = read()
top.shapes(layout.layer(30, 0)).insert(box_at(layout, 1000.0, 1000.0, 2.0, 0.2))
via2 = top.shapes(layout.layer(29, 0))
if via2.is_empty():
    sys.exit(f"{source} has no Via2 shape in {top_name}")
via2.erase(next(iter(via2.each())))
layout.write(f"{work}/metal.gds")

# one Activ shape in the top
layout, top = read()
top.shapes(layout.layer(1, 0)).insert(box_at(layout, 1000.0, 1000.0, 1.0, 1.0))
layout.write(f"{work}/activ.gds")

# one inverter moved by a site
layout, top = read()
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    sys.exit(f"{source} has no sg13g2_inv_1")
instance = next(each for each in top.each_inst() if each.cell_index == inverter.cell_index())
instance.transform(db.Trans(um(layout, 0.48), 0))
layout.write(f"{work}/moved.gds")

# a GatPoly shape more in the inverter's own cell
layout, top = read()
layout.cell("sg13g2_inv_1").shapes(layout.layer(5, 0)).insert(box_at(layout, 0.2, 1.0, 0.13, 0.5))
layout.write(f"{work}/cell.gds")
