#!/usr/bin/env python3
# Static drop map

import argparse
import csv
import os
import subprocess
import sys

import numpy

BIN_UM = 1.08
SCALE = 3
FONT = "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf"


def read_drop(path, supply):
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            points.append((x, y, abs(supply - volts)))
    if not points:
        sys.exit("ir_map: no pins in %s" % path)
    return points


def colour(fraction):
    # Blue through green and yellow to red
    stops = [(0.0, (20, 30, 140)), (0.33, (20, 170, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description="Draw the worst static drop over the die from the drop analysis' pin voltages.")
    parser.add_argument("--voltages", required=True, help="CSV of pin voltages (Instance, Terminal, Layer, X, Y, Voltage)")
    parser.add_argument("--supply", type=float, required=True, help="the rail's own voltage: the supply for VDD, 0 for VSS")
    parser.add_argument("--reference", type=float, required=True, help="the supply that percentages count from")
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print("ir_map: reading %s" % args.voltages)
    points = read_drop(args.voltages, args.supply)
    columns = int(args.width / BIN_UM) + 1
    rows = int(args.height / BIN_UM) + 1
    grid = numpy.full((rows, columns), -1.0)
    for x, y, drop in points:
        column = min(max(int(x / BIN_UM), 0), columns - 1)
        row = min(max(int(y / BIN_UM), 0), rows - 1)
        grid[row, column] = max(grid[row, column], drop)
    worst = grid.max()
    worst_row, worst_column = numpy.unravel_index(grid.argmax(), grid.shape)
    print("ir_map: %d pins, worst drop %.2f mV (%.2f%%) near x %.0f um, y %.0f um" % (
        len(points), 1000 * worst, 100 * worst / args.reference, worst_column * BIN_UM, worst_row * BIN_UM))

    # Write the map as a PPM, north up, then turn it into a PNG with a scale
    image = bytearray()
    for row in range(rows - 1, -1, -1):
        for _ in range(SCALE):
            for column in range(columns):
                value = grid[row, column]
                rgb = (235, 235, 235) if value < 0 else colour(value / worst if worst > 0 else 0.0)
                image.extend(bytes(rgb) * SCALE)
    ppm = args.out + ".ppm"
    with open(ppm, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (columns * SCALE, rows * SCALE))
        handle.write(image)
    label = "%s: worst %.2f mV (%.2f%% of %.2f V), blue 0, red %.2f mV" % (
        args.title, 1000 * worst, 100 * worst / args.reference, args.reference, 1000 * worst)
    font = ["-font", FONT] if os.path.exists(FONT) else []
    subprocess.run(["convert", ppm, "-gravity", "south", "-background", "white", "-splice", "0x22", *font,
                    "-pointsize", "13", "-annotate", "+0+3", label, args.out], check=True)
    os.remove(ppm)
    print("ir_map: wrote %s" % args.out)


if __name__ == "__main__":
    main()
