"""Static IR drop maps of one mode as binned tables and PNG pictures."""

import csv
import math
import os
import struct
import sys
import zlib

BIN_UM = 20.0
PIXELS_PER_BIN = 4
SUPPLY_V = 1.08
GENERATOR = "scripts/ir_map.py"
TEXT_SCALE = 2
TICKS = 5
HEADER = 74
BAR = 24
LEGEND = 240

# 5 x 7 glyphs, one string of five bits a row
FONT = {
    " ": ["00000"] * 7,
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11111", "00010", "00100", "00010", "00001", "10001", "01110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "V": ["10001", "10001", "10001", "10001", "01010", "01010", "00100"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "c": ["00000", "00000", "01110", "10000", "10000", "10001", "01110"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10001", "01111"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
    "f": ["00110", "01001", "01000", "11100", "01000", "01000", "01000"],
    "h": ["10000", "10000", "10110", "11001", "10001", "10001", "10001"],
    "i": ["00100", "00000", "01100", "00100", "00100", "00100", "01110"],
    "l": ["01100", "00100", "00100", "00100", "00100", "00100", "01110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "n": ["00000", "00000", "10110", "11001", "10001", "10001", "10001"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "p": ["00000", "00000", "11110", "10001", "11110", "10000", "10000"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01110", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "w": ["00000", "00000", "10001", "10001", "10101", "10101", "01010"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
}


def die_size(def_file):
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(word) for word in line.replace("(", " ").replace(")", " ").split()[1:-1]]
                return max(values[2] - values[0], values[3] - values[1]) / units
    raise SystemExit(f"{def_file} has no DIEAREA")


def read_drops(voltage_file, net):
    drops = []
    with open(voltage_file) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if net == "VDD" else volts
            drops.append((float(row["X location"]), float(row["Y location"]), drop))
    return drops


def bin_worst(drops, bins):
    grid = [[None] * bins for _ in range(bins)]
    for x, y, drop in drops:
        column = min(int(x / BIN_UM), bins - 1)
        row = min(int(y / BIN_UM), bins - 1)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    return grid


def colour(fraction):
    # blue through green and yellow to red
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 190, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, text):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for rgb in line for value in rgb) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + b"".join(chunk(b"tEXt", key.encode() + b"\0" + value.encode()) for key, value in text)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def text_width(text):
    return len(text) * 6 * TEXT_SCALE - TEXT_SCALE


def draw_text(pixels, left, top, text, rgb=(0, 0, 0)):
    for index, char in enumerate(text):
        glyph = FONT[char]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(TEXT_SCALE):
                        for dx in range(TEXT_SCALE):
                            y = top + row * TEXT_SCALE + dy
                            x = left + (index * 6 + column) * TEXT_SCALE + dx
                            if 0 <= y < len(pixels) and 0 <= x < len(pixels[0]):
                                pixels[y][x] = rgb


def fill(pixels, left, top, width, height, rgb):
    for y in range(max(top, 0), min(top + height, len(pixels))):
        for x in range(max(left, 0), min(left + width, len(pixels[0]))):
            pixels[y][x] = rgb


def drop_label(millivolts):
    return f"{millivolts:.3f} mV {100 * millivolts / 1e3 / SUPPLY_V:.3f} %"


def picture(grid, scale_mv, sources, worst, title):
    bins = len(grid)
    size = bins * PIXELS_PER_BIN
    glyph_height = 7 * TEXT_SCALE
    pixels = [[(255, 255, 255)] * (size + 8 + BAR + LEGEND) for _ in range(HEADER + size)]
    for row in range(bins):
        for column in range(bins):
            value = grid[row][column]
            rgb = (225, 225, 225) if value is None else colour(value * 1e3 / scale_mv)
            fill(pixels, column * PIXELS_PER_BIN, HEADER + size - (row + 1) * PIXELS_PER_BIN,
                 PIXELS_PER_BIN, PIXELS_PER_BIN, rgb)

    # feed points as black squares
    for x, y in sources:
        cx = int(x / BIN_UM * PIXELS_PER_BIN)
        cy = HEADER + size - 1 - int(y / BIN_UM * PIXELS_PER_BIN)
        fill(pixels, cx - 4, cy - 4, 9, 9, (0, 0, 0))

    # title and worst node
    worst_x, worst_y, worst_mv = worst
    draw_text(pixels, 8, 8, title)
    worst_pct = 100 * worst_mv / 1e3 / SUPPLY_V
    draw_text(pixels, 8, 8 + glyph_height + 8, f"worst {worst_mv:.3f} mV, {worst_pct:.3f} % of {SUPPLY_V:.2f} V")
    fill(pixels, 8, 8 + 2 * (glyph_height + 8), glyph_height, glyph_height, (0, 0, 0))
    draw_text(pixels, 8 + glyph_height + 8, 8 + 2 * (glyph_height + 8), "feed points")

    # The worst node gets a ring and its value, on the side of the ring that stays inside the map.
    cx = int(worst_x / BIN_UM * PIXELS_PER_BIN)
    cy = HEADER + size - 1 - int(worst_y / BIN_UM * PIXELS_PER_BIN)
    for radius, rgb in ((10, (255, 255, 255)), (9, (0, 0, 0)), (8, (0, 0, 0)), (7, (255, 255, 255))):
        for step in range(360):
            angle = step * math.pi / 180
            x = cx + int(round(radius * math.cos(angle)))
            y = cy + int(round(radius * math.sin(angle)))
            if HEADER <= y < HEADER + size and 0 <= x < size:
                pixels[y][x] = rgb
    label = f"{worst_mv:.3f} mV"
    width = text_width(label)
    left = cx + 14 if cx + 14 + width + 4 < size else cx - 14 - width
    top = min(max(cy - glyph_height // 2, HEADER + 2), HEADER + size - glyph_height - 2)
    fill(pixels, left - 3, top - 3, width + 6, glyph_height + 6, (255, 255, 255))
    draw_text(pixels, left, top, label)

    # colour bar from no drop at the bottom to the scale at the top, with ticks in mV and percent
    bar_left = size + 8
    for line in range(size):
        fill(pixels, bar_left, HEADER + line, BAR, 1, colour(1.0 - line / (size - 1)))
    for tick in range(TICKS):
        fraction = tick / (TICKS - 1)
        y = HEADER + int(round((1.0 - fraction) * (size - 1)))
        fill(pixels, bar_left, min(y, HEADER + size - 2), BAR, 2, (0, 0, 0))
        top = min(max(y - glyph_height // 2, HEADER), HEADER + size - glyph_height)
        draw_text(pixels, bar_left + BAR + 8, top, drop_label(fraction * scale_mv))
    return pixels


def main(run_dir, sources_dir, handoff_dir, mode, def_file):
    os.makedirs(handoff_dir, exist_ok=True)
    bins = int(die_size(def_file) / BIN_UM) + 1
    layout = os.path.basename(def_file)
    with open(os.path.join(run_dir, "ir.tsv")) as stream:
        summary = {row["net"]: row for row in csv.DictReader(stream, delimiter="\t")}

    for net in ("VDD", "VSS"):
        drops = read_drops(os.path.join(run_dir, f"{net}.voltage.csv"), net)
        grid = bin_worst(drops, bins)
        worst_x, worst_y, worst_drop = max(drops, key=lambda node: node[2])
        worst_mv = worst_drop * 1e3
        scale_mv = max(worst_mv, 1e-3)
        with open(os.path.join(sources_dir, "sources.tsv")) as stream:
            sources = [(float(row["x_um"]), float(row["y_um"]))
                       for row in csv.DictReader(stream, delimiter="\t") if row["net"] == net]

        name = f"ir_{mode}_{net}"
        with open(os.path.join(handoff_dir, f"{name}.tsv"), "w") as table:
            table.write(f"# written by {GENERATOR} from {layout}: {mode} mode, net {net}, static drop at "
                        f"{summary[net]['scale']} times the mode's power, slow corner {SUPPLY_V} V\n")
            table.write(f"# worst drop {worst_mv:.3f} mV ({100 * worst_mv / 1e3 / SUPPLY_V:.3f} %), "
                        f"worst pin in each {BIN_UM:.0f} um bin, in mV\n")
            table.write("x_um\ty_um\tdrop_mv\n")
            for row in range(bins):
                for column in range(bins):
                    value = grid[row][column]
                    if value is not None:
                        table.write(f"{column * BIN_UM:.0f}\t{row * BIN_UM:.0f}\t{value * 1e3:.3f}\n")
        title = f"static IR drop of {net} in {mode} mode from {layout}, 0 to {scale_mv:.3f} mV"
        heading = f"{mode} {net}, {float(summary[net]['scale']):.2f} x power, slow corner"
        pixels = picture(grid, scale_mv, sources, (worst_x, worst_y, worst_mv), heading)
        write_png(os.path.join(handoff_dir, f"{name}.png"), pixels, [("Software", GENERATOR), ("Title", title)])
        print(f"{name}: worst {worst_mv:.3f} mV at ({worst_x:.1f}, {worst_y:.1f}), colour bar 0 to {scale_mv:.3f} mV, "
              f"black squares are the feed points")
    return 0


sys.exit(main(*sys.argv[1:6]))
