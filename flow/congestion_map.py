#!/usr/bin/env python3
"""Coyote-TXS congestion map"""

import argparse
import re
import subprocess
import sys

# Colour of a gcell by its summed congestion, the last step standing for that value and above
SCALE = [
    (1, (250, 225, 90)),
    (2, (250, 170, 40)),
    (3, (240, 110, 30)),
    (4, (215, 50, 30)),
    (5, (160, 20, 50)),
    (6, (90, 0, 70)),
]
LEGEND_HEIGHT = 34
TITLE_HEIGHT = 28

HEADER = re.compile(r"violation type: (Horizontal|Vertical) congestion$")
SOURCES = re.compile(r"srcs:( net:\S+)*$")
COMMENT = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
BOX = re.compile(r"bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer -$")


class MapError(Exception):
    pass


def colour(congestion):
    for step, rgb in reversed(SCALE):
        if congestion >= step:
            return rgb
    return SCALE[0][1]


# Read the die and the SRAM placements, which come ahead of the nets
def read_def(path):
    units = None
    die = None
    macros = []
    with open(path) as file:
        for line in file:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                if not found:
                    raise MapError(f"{path}: DIEAREA '{line.strip()}' is not a rectangle")
                die = [int(value) for value in found.groups()]
            else:
                found = re.match(r"\s*- (\S+) fakeram_\w+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    macros.append((found.group(1), int(found.group(2)), int(found.group(3))))
            if line.startswith("NETS") or line.startswith("SPECIALNETS"):
                break
    if units is None or die is None:
        raise MapError(f"{path}: no UNITS or DIEAREA line")
    if not macros:
        raise MapError(f"{path}: no SRAM among the components")
    die = [value / units for value in die]
    macros = [(name, x / units, y / units) for name, x, y in macros]
    return die, macros


# Read the listed gcells, four lines each
# Every line must match its place in the block, so a cut or edited report stops the map.
def read_report(path):
    gcells = []
    with open(path) as file:
        lines = [(number, line.strip()) for number, line in enumerate(file, 1) if line.strip()]
    for start in range(0, len(lines), 4):
        block = lines[start:start + 4]
        patterns = (HEADER, SOURCES, COMMENT, BOX)
        kinds = ("header", "srcs", "comment", "bbox")
        matches = []
        for index, pattern in enumerate(patterns):
            if index >= len(block):
                raise MapError(f"{path}: the block from line {block[0][0]} ends after {len(block)} of its 4 lines")
            number, text = block[index]
            found = pattern.match(text)
            if not found:
                raise MapError(f"{path} line {number}: '{text[:80]}' is not a {kinds[index]} line")
            matches.append(found)
        capacity, usage, congestion = (int(value) for value in matches[2].groups())
        x1, y1, x2, y2 = (float(value) for value in matches[3].groups())
        if x2 <= x1 or y2 <= y1:
            raise MapError(f"{path} line {block[3][0]}: empty bbox")
        gcells.append({
            "direction": matches[0].group(1),
            "capacity": capacity,
            "usage": usage,
            "congestion": congestion,
            "box": (x1, y1, x2, y2),
        })
    return gcells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout, for the die and SRAMs")
    parser.add_argument("--report", required=True, help="congestion report of global routing")
    parser.add_argument("--macro-lef", required=True, help="the SRAM's LEF, for its size")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--title", help="line above the map, the report's name if not given")
    parser.add_argument("--font", default="DejaVu-Sans", help="ImageMagick font of the title and legend")
    arguments = parser.parse_args()

    # Read the layout and the report
    try:
        die, macros = read_def(arguments.def_file)
        gcells = read_report(arguments.report)
        macro_size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(arguments.macro_lef).read())
        if not macro_size:
            raise MapError(f"no SIZE in {arguments.macro_lef}")
    except (OSError, MapError) as error:
        print(f"congestion_map: FAIL, {error}")
        return 1
    macro_width, macro_height = float(macro_size.group(1)), float(macro_size.group(2))
    print(f"congestion_map: die {die[2] - die[0]:.3f} by {die[3] - die[1]:.3f} um, {len(macros)} SRAMs, "
          f"{len(gcells)} listed gcells in {arguments.report}")

    # Sum horizontal and vertical congestion per gcell
    summed = {}
    for gcell in gcells:
        x1, y1, x2, y2 = gcell["box"]
        if x1 < die[0] - 0.01 or y1 < die[1] - 0.01 or x2 > die[2] + 0.01 or y2 > die[3] + 0.01:
            print(f"congestion_map: FAIL, gcell {gcell['box']} lies outside the die of {arguments.def_file}")
            return 1
        entry = summed.setdefault(gcell["box"], {"Horizontal": 0, "Vertical": 0})
        entry[gcell["direction"]] += gcell["congestion"]

    # Print the summary
    if not gcells:
        print("congestion_map: no listed gcell, every gcell is within the adjusted capacity")
    else:
        for direction in ("Horizontal", "Vertical"):
            listed = [gcell for gcell in gcells if gcell["direction"] == direction]
            print(f"congestion_map: {direction.lower()}: {len(listed)} listed gcells, "
                  f"congestion {sum(gcell['congestion'] for gcell in listed)}")
        both = sum(1 for entry in summed.values() if entry["Horizontal"] and entry["Vertical"])
        print(f"congestion_map: {len(summed)} gcells in all, {both} of them listed in both directions")
        worst = max(sum(entry.values()) for entry in summed.values())
        tops = sorted(cell_box for cell_box, entry in summed.items() if sum(entry.values()) == worst)
        for cell_box in tops[:5]:
            entry = summed[cell_box]
            x1, y1, x2, y2 = cell_box
            print(f"congestion_map: worst gcell ({x1:.2f}, {y1:.2f}) - ({x2:.2f}, {y2:.2f}): "
                  f"congestion {worst}, horizontal {entry['Horizontal']}, vertical {entry['Vertical']}")
        if len(tops) > 5:
            print(f"congestion_map: and {len(tops) - 5} more gcells at congestion {worst}")

        # Share the gcells among the quadrants by their centres
        middle_x, middle_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
        quadrants = {name: [0, 0] for name in ("north-west", "north-east", "south-west", "south-east")}
        for (x1, y1, x2, y2), entry in summed.items():
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            name = ("north" if y >= middle_y else "south") + "-" + ("east" if x >= middle_x else "west")
            quadrants[name][0] += 1
            quadrants[name][1] += sum(entry.values())
        total = sum(sum(entry.values()) for entry in summed.values())
        print(f"congestion_map: {'quadrant':<11} {'gcells':>7} {'share':>6} {'congestion':>11} {'share':>6}")
        for name, (count, congestion) in quadrants.items():
            print(f"congestion_map: {name:<11} {count:>7} {100 * count / len(summed):>5.1f}% "
                  f"{congestion:>11} {100 * congestion / max(total, 1):>5.1f}%")
        print(f"congestion_map: total capacity excess {total} tracks over {len(summed)} gcells")

        # Compare the congestion figure with usage less capacity
        # The figure was seen above that difference at some gcells, never below it, which would mean a misread.
        above = [gcell for gcell in gcells if gcell["congestion"] > gcell["usage"] - gcell["capacity"]]
        under = [gcell for gcell in gcells if gcell["usage"] <= gcell["capacity"]]
        if above:
            print(f"congestion_map: note that {len(above)} listed gcells report a congestion above usage less "
                  f"capacity, {len(under)} of them with usage at or below capacity")
        below = [gcell for gcell in gcells if gcell["congestion"] < gcell["usage"] - gcell["capacity"]]
        if below:
            print(f"congestion_map: FAIL, {len(below)} listed gcells report a congestion below usage less capacity")
            return 1

    # Draw the die, the SRAMs and the gcells
    scale = arguments.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)
    pixels = [[(250, 250, 250)] * arguments.width for _ in range(height)]
    pixels += [[(255, 255, 255)] * arguments.width for _ in range(LEGEND_HEIGHT)]

    def box(x0, y0, x1, y1, rgb):
        top, bottom = int(height - (y1 - die[1]) * scale), int(height - (y0 - die[1]) * scale)
        left, right = int((x0 - die[0]) * scale), int((x1 - die[0]) * scale)
        for row in range(max(0, top), min(height, bottom + 1)):
            for column in range(max(0, left), min(arguments.width, right + 1)):
                pixels[row][column] = rgb

    # Outline each SRAM, since pairs of them abut
    border = 1.5 / scale
    for _, x, y in macros:
        box(x, y, x + macro_width, y + macro_height, (150, 150, 150))
        box(x + border, y + border, x + macro_width - border, y + macro_height - border, (205, 205, 205))
    for cell_box, entry in sorted(summed.items(), key=lambda item: sum(item[1].values())):
        box(*cell_box, colour(sum(entry.values())))
    edge = 0.3
    box(die[0], die[1], die[2], die[1] + edge, (0, 0, 0))
    box(die[0], die[3] - edge, die[2], die[3], (0, 0, 0))
    box(die[0], die[1], die[0] + edge, die[3], (0, 0, 0))
    box(die[2] - edge, die[1], die[2], die[3], (0, 0, 0))

    # Draw the legend swatches below the die
    swatch = 28
    labels = []
    for index, (step, rgb) in enumerate(SCALE):
        left = 10 + index * (swatch + 22)
        for row in range(height + 8, height + 8 + 14):
            for column in range(left, left + swatch):
                pixels[row][column] = rgb
        labels.append((left + swatch + 3, height + 6, f"{step}+" if index == len(SCALE) - 1 else f"{step}"))
    labels.append((10 + len(SCALE) * (swatch + 22) + 10, height + 6,
                   "congestion per gcell, horizontal and vertical summed; SRAMs grey"))

    # Write the picture through ImageMagick, with the title and labels
    # The font is named, since ImageMagick's default font could not be read on this machine.
    header = f"P6 {arguments.width} {height + LEGEND_HEIGHT} 255\n".encode()
    data = header + bytes(value for row in pixels for pixel in row for value in pixel)
    title = arguments.title or f"Congestion, {arguments.report}"
    command = ["convert", "ppm:-", "-font", arguments.font, "-pointsize", "12", "-fill", "black"]
    for x, y, text in labels:
        command += ["-annotate", f"+{x}+{y + 12}", text]
    command += ["-background", "white", "-gravity", "north", "-splice", f"0x{TITLE_HEIGHT}",
                "-pointsize", "15", "-annotate", "+0+6", title, arguments.out]
    result = subprocess.run(command, input=data, capture_output=True)
    if result.returncode != 0:
        print(f"congestion_map: FAIL, convert ended with {result.returncode}: {result.stderr.decode().strip()}")
        return 1
    print(f"congestion_map: wrote {arguments.out}, {arguments.width} by "
          f"{height + LEGEND_HEIGHT + TITLE_HEIGHT} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
