"""TopMetal2 layouts for the TM2.bR check: one with lines that keep the rule, one with three that break it."""
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: tm2_spacing_cases.py GOOD.gds BAD.gds")


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


# Each case sits in its own 400 um column, so that a marker tells which one it came from.
good_cases = {
    "exact_space": [box(0, 0, 8, 200), box(13, 0, 21, 200)],
    "short_run": [box(400, 0, 408, 40), box(412, 0, 420, 40)],
    "narrow_lines": [box(800, 0, 804, 200), box(806.5, 0, 810.5, 200)],
    "width_at_limit": [box(1200, 0, 1205, 100), box(1208, 0, 1213, 100)],
    "line_end": [box(1600, 0, 1612, 200), box(1615, 100, 1715, 102)],
}
bad_cases = {
    "straps": [box(2000, 0, 2008, 100), box(2012, 0, 2020, 100)],
    "ring_and_line": [box(2400, 0, 2412, 60.5), box(2415, 0, 2417, 60.5)],
    "notch": [box(2800, 0, 2808, 80), box(2812, 0, 2820, 80), box(2800, 80, 2820, 88)],
}


def write(path, cases):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("zsr_chip")
    metal = layout.layer(134, 0)
    for shapes in cases.values():
        for shape in shapes:
            top.shapes(metal).insert(shape)
    layout.write(path)


write(sys.argv[1], good_cases)
write(sys.argv[2], {**good_cases, **bad_cases})
