#!/usr/bin/env python3
# Hold endpoints by path class

import argparse
import collections
import os
import statistics
import sys

WINDOWS = (10, 15, 20)


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def path_class(start, end, macros):
    end_pin = end.rsplit("/", 1)[1] if "/" in end else ""
    if instance(end) in macros:
        return "register to SRAM input"
    if instance(start) in macros:
        return "SRAM output to register"
    if "/" not in end:
        return "register to output port"
    if "/" not in start:
        return "scan_in port to first flop" if start.startswith("scan_in") else "input port to register"
    if end_pin == "SI":
        return "scan shift, QN to SI"
    if end_pin == "SE":
        return "scan enable"
    if ".meta" in start:
        return "synchronizer, first to second stage"
    return "register to register, D"


def read_table(path):
    # Every line of the table must be of a known kind, or the report is not trusted
    macros, sinks, references, ends = set(), {}, {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "macro_pin":
                macros.add(instance(fields[1]))
            elif kind == "sink":
                sinks[instance(fields[2])] = float(fields[3]) * 1000
            elif kind == "reference":
                references[fields[1]] = float(fields[3]) * 1000
            elif kind == "slack" and fields[1] == "min":
                if len(fields) < 7:
                    sys.exit("hold_classes: %s line %d has too few fields" % (path, number))
                ends.append((float(fields[4]) * 1000, fields[5], fields[6]))
    if not ends:
        sys.exit("hold_classes: no hold endpoint in %s" % path)
    return macros, sinks, references, ends


def main():
    parser = argparse.ArgumentParser(description="Sort the sign-off's hold endpoints at one corner into path classes.")
    parser.add_argument("--timing", required=True, help="the sign-off run's timing folder")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    for mode in args.modes:
        path = os.path.join(args.timing, mode, args.corner, "sta.tsv")
        if not os.path.exists(path):
            sys.exit("hold_classes: %s is missing" % path)
        macros, sinks, references, ends = read_table(path)
        ends.sort()
        print("hold_classes: %s at %s, %d hold endpoints, worst %+.1f ps" % (mode, args.corner, len(ends), ends[0][0]))
        print("hold_classes: within %s ps: %s" % (
            ", ".join(str(window) for window in WINDOWS),
            ", ".join(str(sum(slack <= window for slack, _, _ in ends)) for window in WINDOWS)))
        groups = collections.defaultdict(list)
        for slack, end, start in ends:
            if slack <= WINDOWS[-1]:
                groups[path_class(start, end, macros)].append((slack, start, end))
        for name, members in sorted(groups.items(), key=lambda item: item[1][0][0]):
            skews = []
            for slack, start, end in members:
                capture = sinks.get(instance(end))
                launch = sinks.get(instance(start)) if "/" in start else None
                if capture is not None and launch is not None:
                    skews.append(capture - launch)
            counts = " ".join("%5d" % sum(slack <= window for slack, _, _ in members) for window in WINDOWS)
            if skews:
                skew = "capture minus launch %+.1f ps median, %+.1f to %+.1f" % (
                    statistics.median(skews), min(skews), max(skews))
            elif "/" not in members[0][1]:
                skew = "launched at a port"
            else:
                skew = "captured at an SRAM clock pin"
            print("  %-36s %s  worst %+6.1f ps  %s" % (name, counts, members[0][0], skew))
            print("  %-36s worst path %s -> %s" % ("", members[0][1], members[0][2]))


if __name__ == "__main__":
    main()
