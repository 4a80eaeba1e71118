#!/usr/bin/env python3
"""Where each unit's cells stand in a placed or routed DEF.

For each top-level unit (the instance name before its first dot), print the cell count, the cell
area, the box that holds the middle 90% of its cells in x and in y, and the centre of its cells. Physical cells (taps, fill, end caps) and the
macros are left out. Synthesis flattens the logic, so registers and kept cells carry their unit's
name, while most logic cells have generated names and are counted under "generated". The
floorplan document of the compact derivative uses it to place the eligibility array. Then, over a
grid of tiles on the die, print the standard-cell area whose centres fall in each tile over the
tile's area, north row first, so that an empty corner shows.

Usage: unit_regions.py --def FILE --lef FILE [--lef FILE ...] [--tiles COLUMNSxROWS]
"""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)", re.IGNORECASE)


def read_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        macro = None
        with open(name) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_die(def_file):
    with open(def_file) as handle:
        text = handle.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit("unit_regions: no units or die area in %s" % def_file)
    scale = float(units.group(1))
    return [int(value) / scale for value in die.groups()]


def read_components(def_file):
    units = 1000.0
    cells = []
    with open(def_file) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("unit_regions: no COMPONENTS section in %s" % def_file)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not place:
            sys.exit("unit_regions: unplaced component %s" % words[1])
        cells.append((words[1], words[2], int(place.group(2)) / units, int(place.group(3)) / units))
    return cells


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * (len(values) - 1) + 0.5))]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tiles", default="4x2", help="tiles over the die, columns x rows")
    arguments = parser.parse_args()
    sizes = read_sizes(arguments.lef)
    columns, rows = (int(value) for value in arguments.tiles.split("x"))
    die_lx, die_ly, die_ux, die_uy = read_die(arguments.def_file)
    tile_width = (die_ux - die_lx) / columns
    tile_height = (die_uy - die_ly) / rows
    tiles = [[0.0] * columns for _ in range(rows)]
    groups = {}
    for name, master, x, y in read_components(arguments.def_file):
        if PHYSICAL.match(master) or master.startswith("fakeram"):
            continue
        if master not in sizes:
            sys.exit("unit_regions: no size for master %s" % master)
        width, height = sizes[master]
        unit = name.replace("\\", "").split(".")[0] if "." in name else "generated"
        groups.setdefault(unit, []).append((x + width / 2, y + height / 2, width * height))
        column = min(columns - 1, int((x + width / 2 - die_lx) / tile_width))
        row = min(rows - 1, int((y + height / 2 - die_ly) / tile_height))
        tiles[row][column] += width * height
    total = sum(cell[2] for cells in groups.values() for cell in cells)
    print("unit_regions: %s, %.1f um2 of standard cells" % (arguments.def_file, total))
    for unit in sorted(groups, key=lambda key: -sum(cell[2] for cell in groups[key])):
        cells = groups[unit]
        xs = [cell[0] for cell in cells]
        ys = [cell[1] for cell in cells]
        area = sum(cell[2] for cell in cells)
        print("unit_regions: %-22s %6d cells %8.1f um2 (%4.1f%%), middle 90%% x %6.1f to %6.1f, "
              "y %6.1f to %6.1f um, centre (%.1f, %.1f)"
              % (unit, len(cells), area, 100 * area / total, percentile(xs, 0.05), percentile(xs, 0.95),
                 percentile(ys, 0.05), percentile(ys, 0.95), sum(xs) / len(xs), sum(ys) / len(ys)))
    print("unit_regions: standard-cell area over tile area, %d by %d tiles of %.1f x %.1f um, west to east"
          % (columns, rows, tile_width, tile_height))
    for row in reversed(range(rows)):
        print("unit_regions: y %6.1f to %6.1f um: %s" % (
            die_ly + row * tile_height, die_ly + (row + 1) * tile_height,
            " ".join("%5.1f%%" % (100 * area / (tile_width * tile_height)) for area in tiles[row])))


if __name__ == "__main__":
    main()
