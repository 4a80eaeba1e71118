#!/usr/bin/env python3
# Supply feed points of the drop analysis

import argparse

# M9 straps of the power grid
STRAP_PITCH = 10.8
STRAP_COUNT = 24
STRAP_START = {"VDD": 15.56, "VSS": 12.96}

# Pad-layer straps of the chip, VDD and VSS alternating
FEED_PITCH = 54.0
FEED_START = {"VDD": 47.25, "VSS": 20.25}

# Points along each crossing, each fed over a square as wide as the M9 strap
CROSSING_POINTS = (-4.8, -2.4, 0.0, 2.4, 4.8)

DIE_HEIGHT = 137.7


def feed_points(net):
    rows = []
    row = FEED_START[net] % FEED_PITCH
    while row < DIE_HEIGHT:
        rows.append(row)
        row += FEED_PITCH
    points = []
    for row in rows:
        for strap in range(STRAP_COUNT):
            x = STRAP_START[net] + strap * STRAP_PITCH
            for step in CROSSING_POINTS:
                y = row + step
                if 0.8 <= y <= DIE_HEIGHT - 0.8:
                    points.append((round(x, 2), round(y, 2)))
    return points


def main():
    parser = argparse.ArgumentParser(description="Print the [power] sources of the sign-off configuration.")
    parser.parse_args()
    print("# Written by flow/write_feed.py")
    for net in ("VDD", "VSS"):
        points = feed_points(net)
        items = ['["M9", %.2f, %.2f]' % point for point in points]
        lines = [", ".join(items[start:start + 4]) for start in range(0, len(items), 4)]
        print("sources.%s = [\n    %s\n]" % (net, ",\n    ".join(lines)))


if __name__ == "__main__":
    main()
