#!/usr/bin/env python3
# Abstract comparison with a reference

import argparse
import collections
import decimal
import hashlib
import re
import sys

PROGRAM = "flow/checks/compare_abstract.py"


class LefError(Exception):
    pass


# Give microns to the nanometre, the abstract's database unit, or in full where a value is finer
def number(text):
    try:
        value = decimal.Decimal(text)
    except decimal.InvalidOperation:
        raise LefError(f"'{text}' is not a number")
    nanometre = value.quantize(decimal.Decimal("0.001"))
    return f"{nanometre}" if nanometre == value else f"{value}"


def statement(tokens, index):
    end = tokens.index(";", index)
    return tokens[index:end], end + 1


def read_facts(path):
    with open(path) as file:
        tokens = re.sub(r"#[^\n]*", "", file.read()).replace(";", " ; ").split()

    # Find the one macro
    starts = [index for index, token in enumerate(tokens) if token == "MACRO"]
    if len(starts) != 1:
        raise LefError(f"{len(starts)} macros, wanted one")
    macro = tokens[starts[0] + 1]
    index = starts[0] + 2

    # LEF leaves ORIGIN at 0 0 and USE at SIGNAL when they are not written.
    size = None
    origin = ("0.000", "0.000")
    facts = []
    pins = 0
    while True:
        if index >= len(tokens):
            raise LefError(f"no END {macro}")
        keyword = tokens[index]
        if keyword == "END":
            if tokens[index + 1] != macro:
                raise LefError(f"macro {macro} ends as {tokens[index + 1]}")
            break
        if keyword == "SIZE":
            words, index = statement(tokens, index)
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"SIZE statement '{' '.join(words)}'")
            size = (number(words[1]), number(words[3]))
        elif keyword == "ORIGIN":
            words, index = statement(tokens, index)
            origin = tuple(number(word) for word in words[1:3])
        elif keyword == "OBS":
            index = tokens.index("END", index) + 1
        elif keyword == "PIN":
            index = read_pin(tokens, index, facts)
            pins += 1
        else:
            index = statement(tokens, index)[1]
    if size is None:
        raise LefError(f"macro {macro} has no SIZE")
    facts.append(f"macro {macro} size {size[0]} {size[1]}")
    facts.append(f"macro {macro} origin {origin[0]} {origin[1]}")
    return macro, pins, sorted(facts)


def read_pin(tokens, index, facts):
    name = tokens[index + 1]
    index += 2
    direction = "unset"
    use = "SIGNAL"
    shapes = 0
    while tokens[index] != "END":
        keyword = tokens[index]
        if keyword == "DIRECTION":
            words, index = statement(tokens, index)
            direction = " ".join(words[1:])
        elif keyword == "USE":
            words, index = statement(tokens, index)
            use = words[1]
        elif keyword == "PORT":
            index += 1
            layer = None
            while tokens[index] != "END":
                words, index = statement(tokens, index)
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON"):
                    if layer is None:
                        raise LefError(f"pin {name} has a shape before its LAYER")
                    points = [number(word) for word in words[1:] if word != "MASK"]
                    if words[1:2] == ["MASK"]:
                        points = points[1:]
                    if words[0] == "RECT":
                        if len(points) != 4:
                            raise LefError(f"pin {name} RECT '{' '.join(words)}'")
                        xs = sorted(points[0::2], key=decimal.Decimal)
                        ys = sorted(points[1::2], key=decimal.Decimal)
                        points = [xs[0], ys[0], xs[1], ys[1]]
                    facts.append(f"shape {name} {layer} {words[0].lower()} {' '.join(points)}")
                    shapes += 1
                elif words[0] != "CLASS":
                    raise LefError(f"pin {name} has a port shape of kind {words[0]}, which is not compared")
            index += 1
        else:
            index = statement(tokens, index)[1]
    if tokens[index + 1] != name:
        raise LefError(f"pin {name} ends as {tokens[index + 1]}")
    if shapes == 0:
        raise LefError(f"pin {name} has no port shape")
    facts.append(f"pin {name} direction {direction} use {use}")
    return index + 2


class InputError(Exception):
    pass


EDGES = ("west", "east", "south", "north")
SUPPLIES = ("POWER", "GROUND")


def microns(value):
    return number(str(value))


# Read the die of a DEF in microns, which sits in the header ahead of the components
def read_outline(path):
    units = None
    text = ""
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                try:
                    units = decimal.Decimal(words[3])
                except (IndexError, decimal.InvalidOperation):
                    raise InputError(f"UNITS line '{line.strip()}' holds no number")
            if words[:1] == ["DIEAREA"] or text:
                text += line
                if ";" in line:
                    break
            if words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                break
    if units is None:
        raise InputError("no UNITS DISTANCE MICRONS line ahead of the die")
    if not text or ";" not in text:
        raise InputError("no DIEAREA statement")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise InputError(f"DIEAREA '{' '.join(text.split())}' is not a rectangle")
    return tuple(decimal.Decimal(value) / units for value in (xs[0], ys[0], xs[1], ys[1]))


# Rebuild macro, pins and shapes from the fact lines of either side
def read_layout(facts, where):
    layout = {"macro": None, "size": None, "origin": None, "pins": {}}
    for line in facts:
        words = line.split()
        try:
            if words[0] == "macro" and len(words) == 5 and words[2] in ("size", "origin"):
                layout["macro"] = words[1]
                layout[words[2]] = (decimal.Decimal(words[3]), decimal.Decimal(words[4]))
            elif words[0] == "pin" and len(words) >= 6 and words[2] == "direction" and words[-2] == "use":
                pin = layout["pins"].setdefault(words[1], {"shapes": []})
                pin["direction"] = " ".join(words[3:-2])
                pin["use"] = words[-1]
            elif words[0] == "shape" and len(words) >= 8 and words[3] in ("rect", "polygon"):
                points = [decimal.Decimal(word) for word in words[4:]]
                if len(points) % 2:
                    raise decimal.InvalidOperation
                pin = layout["pins"].setdefault(words[1], {"shapes": []})
                xs, ys = points[0::2], points[1::2]
                pin["shapes"].append((words[2], min(xs), min(ys), max(xs), max(ys)))
            else:
                raise InputError(f"{where}: fact '{line}' is not understood")
        except decimal.InvalidOperation:
            raise InputError(f"{where}: fact '{line}' holds a value that is not a number")
    if layout["size"] is None or layout["origin"] is None:
        raise InputError(f"{where}: no macro size or origin")
    for name, pin in layout["pins"].items():
        if "direction" not in pin:
            raise InputError(f"{where}: pin {name} has shapes but no direction")
    return layout


# Find the edge of each pin shape and the signal pin's place along it
# Edges are tested in the order of the views' pin list, so a corner shape counts as west or east.
# The box of the abstract starts at the negated ORIGIN.
def place_pins(layout, where, failures):
    left, bottom = (-value for value in layout["origin"])
    right, top = left + layout["size"][0], bottom + layout["size"][1]
    for name, pin in sorted(layout["pins"].items()):
        edges = set()
        positions = []
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if x1 < left or y1 < bottom or x2 > right or y2 > top:
                failures.append(f"{where}: pin {name} has a {layer} shape outside the abstract's box")
            if (y1 <= bottom and y2 >= top) or (x1 <= left and x2 >= right):
                edges.add("across")
            elif x1 <= left or x2 >= right:
                edges.add("west" if x1 <= left else "east")
                positions.append((y1 + y2) / 2)
            elif y1 <= bottom or y2 >= top:
                edges.add("south" if y1 <= bottom else "north")
                positions.append((x1 + x2) / 2)
            else:
                edges.add("inside")
        pin["layers"] = " ".join(sorted({shape[0] for shape in pin["shapes"]}))
        pin["edge"] = None
        if pin["use"] in SUPPLIES:
            continue
        if len(edges) != 1 or not edges <= set(EDGES):
            found = ", ".join(sorted(edges)) or "no shape"
            failures.append(f"{where}: signal pin {name} is not on one edge ({found})")
            continue
        pin["edge"] = edges.pop()
        pin["position"] = min(positions)


def compare_order(args, facts, reference):
    failures = []

    # Read the outline and both sides
    try:
        x1, y1, x2, y2 = read_outline(args.def_file)
        abstract = read_layout(facts, "abstract")
        wanted = read_layout(reference, "reference")
    except OSError as error:
        print(f"compare_abstract: FAIL, {args.def_file} cannot be read: {error}")
        return 1
    except InputError as error:
        print(f"compare_abstract: FAIL, {error}")
        return 1
    print(f"compare_abstract: outline of {args.def_file}: {microns(x2 - x1)} by {microns(y2 - y1)}, "
          f"corner {microns(x1)} {microns(y1)}")

    # Hold the size and origin to the outline
    if abstract["macro"] != wanted["macro"]:
        failures.append(f"macro: {abstract['macro']}, reference {wanted['macro']}")
    width, height = abstract["size"]
    if (width, height) != (x2 - x1, y2 - y1):
        failures.append(f"size: {microns(width)} by {microns(height)}, "
                        f"outline {microns(x2 - x1)} by {microns(y2 - y1)}")
    if abstract["origin"] != (0 - x1, 0 - y1):
        failures.append(f"origin: {' '.join(microns(value) for value in abstract['origin'])}, "
                        f"outline wants {microns(0 - x1)} {microns(0 - y1)}")
    place_pins(abstract, "abstract", failures)
    place_pins(wanted, "reference", failures)

    # Compare the pins by name
    found = abstract["pins"]
    expected = wanted["pins"]
    for name in sorted(set(expected) - set(found)):
        failures.append(f"missing pin: {name}")
    for name in sorted(set(found) - set(expected)):
        failures.append(f"extra pin: {name}")
    for name in sorted(set(found) & set(expected)):
        for key in ("direction", "use", "layers", "edge"):
            if found[name][key] != expected[name][key]:
                failures.append(f"{key} of {name}: {found[name][key]}, reference {expected[name][key]}")

    # Compare the order along each edge
    # West and east run by y, south and north by x, each from its low end.
    for edge in EDGES:
        sides = []
        for pins in (found, expected):
            placed = [(pin["position"], name) for name, pin in pins.items() if pin["edge"] == edge]
            sides.append([name for _, name in sorted(placed)])
        order, reference_order = sides
        print(f"compare_abstract: {edge} edge: {len(order)} pins, reference {len(reference_order)}")
        for place, (name, reference_name) in enumerate(zip(order + [None] * len(reference_order),
                                                            reference_order + [None] * len(order)), 1):
            if name != reference_name:
                failures.append(f"{edge} order: place {place} of {len(order)} holds {name or 'no pin'}, "
                                f"reference {reference_name or 'no pin'}")
                break

    # Report the supply pins, whose stripes follow the die and are not ordered
    for name in sorted(set(found) & set(expected)):
        if expected[name]["use"] in SUPPLIES:
            print(f"compare_abstract: supply {name}: {len(found[name]['shapes'])} shapes on {found[name]['layers']}, "
                  f"reference {len(expected[name]['shapes'])}")

    # Print every difference
    for line in failures:
        print(f"compare_abstract: FAIL  {line}")
    if failures:
        print(f"compare_abstract: FAIL, {len(failures)} differences from {args.reference} in pin order")
        return 1
    signals = sum(pin["use"] not in SUPPLIES for pin in found.values())
    print(f"compare_abstract: PASS, size and origin fit the outline and all {signals} signal pins keep "
          f"{args.reference}'s edges, layers, directions and order")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare a LEF abstract's size, origin and pins with a reference.")
    parser.add_argument("action", choices=["facts", "compare", "compare-order"])
    parser.add_argument("lef")
    parser.add_argument("reference", nargs="?", help="facts file to compare with")
    parser.add_argument("--source", help="words naming the LEF in the facts file's first line")
    parser.add_argument("--def", dest="def_file", help="final DEF whose die holds the abstract, for compare-order")
    args = parser.parse_args()

    # Read the LEF
    try:
        macro, pins, facts = read_facts(args.lef)
    except (OSError, LefError) as error:
        print(f"compare_abstract: FAIL, {args.lef} cannot be read: {error}")
        return 1
    except (ValueError, IndexError):
        print(f"compare_abstract: FAIL, {args.lef} cannot be read: it ends inside a statement")
        return 1

    # Write the facts, led by where they came from
    if args.action == "facts":
        with open(args.lef, "rb") as file:
            digest = hashlib.sha256(file.read()).hexdigest()
        print(f"# Generated by {PROGRAM} from {args.source or args.lef}, sha256 {digest}")
        print("\n".join(facts))
        return 0

    # Read the reference
    if not args.reference:
        parser.error(f"{args.action} needs a reference")
    if args.action == "compare-order" and not args.def_file:
        parser.error("compare-order needs --def")
    try:
        with open(args.reference) as file:
            lines = file.read().splitlines()
    except OSError as error:
        print(f"compare_abstract: FAIL, the reference cannot be read: {error}")
        return 1
    reference = [line for line in lines if line and not line.startswith("#")]
    if not reference:
        print(f"compare_abstract: FAIL, {args.reference} holds no facts")
        return 1
    print(f"compare_abstract: {args.lef}: macro {macro}, {pins} pins, {len(facts)} facts")
    print(f"compare_abstract: {args.reference}: {len(reference)} facts, {lines[0].lstrip('# ')}")
    if args.action == "compare-order":
        return compare_order(args, facts, reference)

    # Print every fact that only one side has
    wanted = collections.Counter(reference)
    found = collections.Counter(facts)
    missing = sorted((wanted - found).elements())
    extra = sorted((found - wanted).elements())
    for line in missing:
        print(f"compare_abstract: FAIL  missing: {line}")
    for line in extra:
        print(f"compare_abstract: FAIL  extra: {line}")
    if missing or extra:
        print(f"compare_abstract: FAIL, {len(missing) + len(extra)} differences from {args.reference}")
        return 1
    print(f"compare_abstract: PASS, size, origin and all {pins} pins equal to {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
