#!/usr/bin/env python3
"""Drop map of both supply rails from the IR check's voltage files, limit in red, over it white.

Usage: ir_map.py OUTPUT.png VDD.voltage.csv VSS.voltage.csv [SUPPLY_V [LIMIT_PCT]]
"""
import csv
import struct
import sys
import zlib

BIN_X_UM = 2.0
BIN_Y_UM = 1.0
SCALE_X = 2
SCALE_Y = 4
GAP = 4
BAR = 6


def read_rail(path, supply, ground):
    drops = {}
    width = height = 0.0
    with open(path) as handle:
        for row in csv.DictReader(handle):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            key = (int(x // BIN_X_UM), int(y // BIN_Y_UM))
            drops[key] = max(drops.get(key, 0.0), drop)
            width = max(width, x)
            height = max(height, y)
    if not drops:
        sys.exit("no pins in %s" % path)
    return drops, int(width // BIN_X_UM) + 1, int(height // BIN_Y_UM) + 1


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 150, 200)), (0.6, (60, 190, 80)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5, 6):
        sys.exit(__doc__)
    output, vdd_file, vss_file = sys.argv[1:4]
    supply = float(sys.argv[4]) if len(sys.argv) > 4 else 0.7
    limit = float(sys.argv[5]) if len(sys.argv) > 5 else 2.0
    limit_volts = supply * limit / 100

    rails = [read_rail(vdd_file, supply, False), read_rail(vss_file, supply, True)]
    columns = max(rail[1] for rail in rails)

    # rows of standard cells only: a macro's pins stand alone and would leave the panel empty
    filled = {}
    for drops, _, _ in rails:
        for column, row in drops:
            filled[row] = filled.get(row, 0) + 1
    kept = [row for row, count in filled.items() if count > columns / 10]
    bottom, top = min(kept), max(kept)

    pixels = []
    for index, (drops, _, _) in enumerate(rails):
        if index:
            pixels += [[(128, 128, 128)] * ((columns + BAR + 1) * SCALE_X)] * GAP
        for row in range(top, bottom - 1, -1):
            line = []
            for column in range(columns):
                drop = drops.get((column, row))
                line.append((0, 0, 0) if drop is None else colour(drop / limit_volts))
            line.append((128, 128, 128))
            line += [colour((row - bottom) / max(1, top - bottom))] * BAR
            pixels += [[pixel for pixel in line for _ in range(SCALE_X)]] * SCALE_Y
    write_png(output, pixels)

    print("rows %.0f to %.0f um" % (bottom * BIN_Y_UM, (top + 1) * BIN_Y_UM))
    for name, (drops, _, _) in zip(("VDD", "VSS"), rails):
        worst = max(drops.values())
        print("%s worst %.1f mV, %.2f%% of %.2f V" % (name, worst * 1000, worst / supply * 100, supply))


main()
