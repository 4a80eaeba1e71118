#!/usr/bin/env python3
"""Coyote-TXS map of a late change's new cells"""

import argparse
import re
import subprocess
import sys

COLOURS = {
    "patch": (220, 40, 40),
    "tap": (40, 90, 230),
    "repair": (240, 150, 20),
    "register": (20, 170, 60),
}


def kind(name):
    if name.startswith("eco_cell_") or name == "eco_reset_inverter":
        return "patch"
    if name.startswith("eco_tap"):
        return "tap"
    if "$" in name:
        return "register"
    return "repair"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF of the late change")
    parser.add_argument("--changes", required=True, help="the change's list of added and removed cells")
    parser.add_argument("--macro-lef", required=True, help="the SRAM's LEF, for its size")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--out", required=True, help="PNG to write")
    arguments = parser.parse_args()

    # Read the die and the SRAMs
    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = [(int(x) / units, int(y) / units)
              for x, y in re.findall(r"^\s*- \S+ fakeram_\w+ \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text, re.M)]
    if not macros:
        sys.exit("change_map: no SRAM found in the DEF")

    # Read the new cells, fill left out
    cells = []
    for line in open(arguments.changes):
        words = line.split()
        if words and words[0] == "added" and not re.match(r"(FILLER|DECAP)", words[2]):
            cells.append((kind(words[1]), float(words[3]), float(words[4])))
    if not cells:
        sys.exit("change_map: the change list names no new cell")

    # Draw the die, the SRAMs and the cells
    scale = arguments.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)
    pixels = [[(250, 250, 250)] * arguments.width for _ in range(height)]

    def box(x0, y0, x1, y1, colour):
        for row in range(max(0, int(height - y1 * scale)), min(height, int(height - y0 * scale) + 1)):
            for column in range(max(0, int(x0 * scale)), min(arguments.width, int(x1 * scale) + 1)):
                pixels[row][column] = colour

    macro_size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(arguments.macro_lef).read())
    if not macro_size:
        sys.exit(f"change_map: no SIZE in {arguments.macro_lef}")
    macro_width, macro_height = float(macro_size.group(1)), float(macro_size.group(2))
    for x, y in macros:
        box(x, y, x + macro_width, y + macro_height, (200, 200, 200))
    counts = {}
    for order in ("repair", "tap", "patch", "register"):
        for cell_kind, x, y in cells:
            if cell_kind == order:
                size = 2.5 if cell_kind == "register" else 0.9
                box(x - size, y - size, x + size, y + size, COLOURS[cell_kind])
                counts[cell_kind] = counts.get(cell_kind, 0) + 1
    box(0, 0, die[2], 0.3, (0, 0, 0))
    box(0, die[3] - 0.3, die[2], die[3], (0, 0, 0))
    box(0, 0, 0.3, die[3], (0, 0, 0))
    box(die[2] - 0.3, 0, die[2], die[3], (0, 0, 0))

    # Write the picture through ImageMagick
    header = f"P6 {arguments.width} {height} 255\n".encode()
    data = header + bytes(value for row in pixels for pixel in row for value in pixel)
    subprocess.run(["convert", "ppm:-", arguments.out], input=data, check=True)
    print("change_map: " + ", ".join(f"{counts[k]} {k}" for k in sorted(counts)) + f" cells drawn into {arguments.out}")


if __name__ == "__main__":
    main()
