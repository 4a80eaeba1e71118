#!/usr/bin/env python3
# Supply feed points of the drop analysis

import argparse

# M9 straps of the power grid
STRAP_PITCH = 10.8
STRAP_START = {"VDD": 15.56, "VSS": 12.96}

# Pad-layer straps of the chip, VDD and VSS alternating
FEED_PITCH = 54.0
FEED_START = {"VDD": 47.25, "VSS": 20.25}

# Points along each crossing, each fed over a square as wide as the M9 strap
CROSSING_POINTS = (-4.8, -2.4, 0.0, 2.4, 4.8)


def feed_points(net, die_height, strap_count):
    rows = []
    row = FEED_START[net] % FEED_PITCH
    while row < die_height:
        rows.append(row)
        row += FEED_PITCH
    points = []
    for row in rows:
        for strap in range(strap_count):
            x = STRAP_START[net] + strap * STRAP_PITCH
            for step in CROSSING_POINTS:
                y = row + step
                if 0.8 <= y <= die_height - 0.8:
                    points.append((round(x, 2), round(y, 2)))
    return points


def main():
    parser = argparse.ArgumentParser(description="Print the [power] sources of the sign-off configuration.")
    parser.add_argument("--die-height", type=float, default=137.7, help="die height in um")
    parser.add_argument("--straps", type=int, default=24, help="M9 straps of each rail")
    arguments = parser.parse_args()
    command = "flow/write_feed.py"
    if arguments.die_height != 137.7 or arguments.straps != 24:
        command += " --die-height %g --straps %d" % (arguments.die_height, arguments.straps)
    print("# Written by " + command)
    for net in ("VDD", "VSS"):
        points = feed_points(net, arguments.die_height, arguments.straps)
        items = ['["M9", %.2f, %.2f]' % point for point in points]
        lines = [", ".join(items[start:start + 4]) for start in range(0, len(items), 4)]
        print("sources.%s = [\n    %s\n]" % (net, ",\n    ".join(lines)))


if __name__ == "__main__":
    main()
