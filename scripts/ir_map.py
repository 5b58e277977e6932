#!/usr/bin/env python3
"""Static IR drop map of one supply net"""

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy as np

# blue (no drop) through green and yellow to red (the limit and over)
COLOURS = np.array([[40, 40, 160], [40, 150, 220], [60, 190, 90], [240, 220, 40], [220, 40, 30]], dtype=float)
EMPTY = (200, 200, 200)
WORST = (0, 0, 0)


def colour(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(COLOURS) - 1)
    low = np.minimum(position.astype(int), len(COLOURS) - 2)
    weight = (position - low)[..., None]
    return (COLOURS[low] * (1 - weight) + COLOURS[low + 1] * weight).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off ir check")
    parser.add_argument("png")
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose die is drawn")
    parser.add_argument("--volts", type=float, required=True, help="supply voltage")
    parser.add_argument("--ground", action="store_true", help="the net is the ground")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop drawn in red, in % of the supply")
    parser.add_argument("--pixel", type=float, default=2.0, help="um a pixel")
    args = parser.parse_args()
    supply = 0.0 if args.ground else args.volts
    limit_mv = args.limit_pct / 100 * args.volts * 1e3

    # take the die from the DEF
    with open(args.def_file) as file:
        head = file.read(100000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
    if not units or not die:
        sys.exit(f"ir_map: no UNITS or DIEAREA in {args.def_file}")
    width_um = (int(die.group(3)) - int(die.group(1))) / int(units.group(1))
    height_um = (int(die.group(4)) - int(die.group(2))) / int(units.group(1))

    # read the pins and their drop
    xs, ys, drops = [], [], []
    with open(args.voltages, newline="") as file:
        for row in csv.DictReader(file):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(abs(supply - float(row["Voltage"])) * 1e3)
    if not drops:
        sys.exit(f"ir_map: no pins in {args.voltages}")
    xs, ys, drops = np.array(xs), np.array(ys), np.array(drops)

    # keep the largest drop in each pixel, north up
    width = int(np.ceil(width_um / args.pixel))
    height = int(np.ceil(height_um / args.pixel))
    columns = np.clip((xs / args.pixel).astype(int), 0, width - 1)
    rows = np.clip(height - 1 - (ys / args.pixel).astype(int), 0, height - 1)
    worst = np.full((height, width), -1.0)
    np.maximum.at(worst, (rows, columns), drops)

    # colour the pixels, grey where no pin lies, and mark the worst pin
    pixels = colour(worst / limit_mv)
    pixels[worst < 0] = EMPTY
    peak = int(np.argmax(drops))
    row, column = rows[peak], columns[peak]
    for step in range(-4, 5):
        pixels[np.clip(row + step, 0, height - 1), column] = WORST
        pixels[row, np.clip(column + step, 0, width - 1)] = WORST

    # add a scale bar from no drop to the limit under the map
    bar = colour(np.linspace(0.0, 1.0, width))[None, :, :].repeat(6, axis=0)
    gap = np.full((2, width, 3), 255, dtype=np.uint8)
    write_png(args.png, np.concatenate([pixels, gap, bar]))
    print(f"ir_map: {args.png}, worst {drops[peak]:.1f} mV at ({xs[peak]:.1f}, {ys[peak]:.1f}), "
          f"scale 0 to {limit_mv:g} mV")


if __name__ == "__main__":
    main()
