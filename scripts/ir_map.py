"""Static IR drop maps of one mode as binned tables and PNG pictures."""

import csv
import os
import struct
import sys
import zlib

BIN_UM = 20.0
PIXELS_PER_BIN = 4
SUPPLY_V = 1.08
GENERATOR = "scripts/ir_map.py"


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


def picture(grid, scale_mv, sources):
    bins = len(grid)
    size = bins * PIXELS_PER_BIN
    bar = 24
    pixels = [[(255, 255, 255)] * (size + bar + 8) for _ in range(size)]
    for row in range(bins):
        for column in range(bins):
            value = grid[row][column]
            rgb = (225, 225, 225) if value is None else colour(value * 1e3 / scale_mv)
            for dy in range(PIXELS_PER_BIN):
                line = pixels[size - 1 - (row * PIXELS_PER_BIN + dy)]
                for dx in range(PIXELS_PER_BIN):
                    line[column * PIXELS_PER_BIN + dx] = rgb

    # feed points as black squares
    for x, y in sources:
        cx = int(x / BIN_UM * PIXELS_PER_BIN)
        cy = size - 1 - int(y / BIN_UM * PIXELS_PER_BIN)
        for dy in range(-4, 5):
            for dx in range(-4, 5):
                if 0 <= cy + dy < size and 0 <= cx + dx < size:
                    pixels[cy + dy][cx + dx] = (0, 0, 0)

    # colour bar from no drop at the bottom to the scale at the top
    for line in range(size):
        rgb = colour(1.0 - line / (size - 1))
        for dx in range(bar):
            pixels[line][size + 8 + dx] = rgb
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
        worst_mv = max(drop for _, _, drop in drops) * 1e3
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
        write_png(os.path.join(handoff_dir, f"{name}.png"), picture(grid, scale_mv, sources),
                  [("Software", GENERATOR), ("Title", title)])
        print(f"{name}: worst {worst_mv:.3f} mV, colour bar 0 to {scale_mv:.3f} mV, black squares are the feed points")
    return 0


sys.exit(main(*sys.argv[1:6]))
