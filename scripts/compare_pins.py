#!/usr/bin/env python3
# Pin comparison of two revisions

import argparse
import sys


# Read the unit, the die and the signal pins of a DEF, up to the end of its pins
def read_def(path):
    unit = None
    die = None
    pins = {}
    supplies = 0
    statement = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    unit = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(numbers) != 4:
                        raise ValueError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                    die = tuple(numbers)
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[0] == "END" and words[1:2] == ["PINS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            pin = parse_pin(path, statement)
            statement = []
            if pin is None:
                supplies += 1
                continue
            pins[pin["name"]] = pin
    if unit is None or die is None or not in_pins:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    if statement:
        raise ValueError(f"{path}: unfinished pin statement: {' '.join(statement[:6])}")
    return unit, die, pins, supplies


# Return a signal pin's layer and shape in die coordinates, or None for a supply pin
def parse_pin(path, words):
    if words[0] != "-":
        raise ValueError(f"{path}: unreadable pin statement: {' '.join(words[:6])}")
    name = words[1]
    if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
        return None
    layers = [index for index, word in enumerate(words) if word == "LAYER"]
    places = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
    if len(layers) != 1 or len(places) != 1:
        raise ValueError(f"{path}: pin {name} has {len(layers)} shapes and {len(places)} places, one of each expected")
    at = layers[0]
    layer = words[at + 1]
    x1, y1, x2, y2 = (int(words[at + offset]) for offset in (3, 4, 7, 8))
    at = places[0]
    px, py = int(words[at + 2]), int(words[at + 3])
    orient = words[at + 5]
    corners = [rotate(x, y, orient) for x, y in ((x1, y1), (x2, y2))]
    xs = [px + x for x, _ in corners]
    ys = [py + y for _, y in corners]
    return {"name": name, "layer": layer, "box": (min(xs), min(ys), max(xs), max(ys))}


def rotate(x, y, orient):
    turns = {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
             "FN": (-x, y), "FW": (y, x), "FS": (x, -y), "FE": (-y, -x)}
    if orient not in turns:
        raise ValueError(f"unknown orientation {orient}")
    return turns[orient]


def edge_of(box, die):
    x1, y1, x2, y2 = box
    touches = []
    if x1 == die[0]:
        touches.append("west")
    if x2 == die[2]:
        touches.append("east")
    if y2 == die[3]:
        touches.append("north")
    if y1 == die[1]:
        touches.append("south")
    return touches[0] if len(touches) == 1 else "none"


def microns(value, unit):
    return f"{value / unit:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of a revised DEF with those of a reference DEF.")
    parser.add_argument("reference", help="DEF of the reference revision (A)")
    parser.add_argument("revised", help="DEF of the revised revision (B)")
    parser.add_argument("--east-trim", type=float, default=None,
                        help="fraction of the reference die width by which the east edge moves in")
    args = parser.parse_args()

    faults = []
    print(f"compare_pins: reading {args.reference}", flush=True)
    unit, die_a, pins_a, supplies_a = read_def(args.reference)
    print(f"compare_pins: reading {args.revised}", flush=True)
    unit_b, die_b, pins_b, supplies_b = read_def(args.revised)
    if unit_b != unit:
        print(f"compare_pins: FAIL, units differ ({unit} and {unit_b} per um)")
        return 1

    # Outline: same west, south and north edges, east edge moved in
    for side, index in (("west", 0), ("south", 1), ("north", 3)):
        same = die_a[index] == die_b[index]
        print(f"outline  {side:6s} edge at {microns(die_a[index], unit)} and {microns(die_b[index], unit)} um"
              f"  {'ok' if same else 'FAIL'}")
        if not same:
            faults.append(f"the {side} die edge moved")
    width_a = die_a[2] - die_a[0]
    moved = die_a[2] - die_b[2]
    line = f"outline  east   edge at {microns(die_a[2], unit)} and {microns(die_b[2], unit)} um," \
           f" moved in by {microns(moved, unit)} um ({100.0 * moved / width_a:.3f}% of the reference width)"
    if args.east_trim is not None:
        expected = args.east_trim * width_a
        grid = 0.005 * unit
        good = abs(moved - expected) < grid
        line += f", {args.east_trim * 100:g}% is {expected / unit:.3f} um  {'ok' if good else 'FAIL'}"
        if not good:
            faults.append(f"the east edge moved by {microns(moved, unit)} um, not {expected / unit:.3f}")
    print(line)
    print(f"compare_pins: {len(pins_a)} and {len(pins_b)} signal pins; "
          f"{supplies_a} and {supplies_b} supply pins, which span the die, are not compared")

    # Pin sets
    missing = sorted(set(pins_a) - set(pins_b))
    extra = sorted(set(pins_b) - set(pins_a))
    for name in missing:
        faults.append(f"{name} is missing from the revised DEF")
    for name in extra:
        faults.append(f"{name} is not in the reference DEF")

    # Sort the common pins by their reference edge
    sides = {"west": [], "north": [], "south": [], "east": [], "none": []}
    for name in sorted(set(pins_a) & set(pins_b)):
        pin_a = pins_a[name]
        pin_b = pins_b[name]
        side_a = edge_of(pin_a["box"], die_a)
        side_b = edge_of(pin_b["box"], die_b)
        if side_a == "none":
            faults.append(f"{name} touches no single die edge in the reference DEF")
        if side_b != side_a:
            faults.append(f"{name} is on the {side_b} edge, not the {side_a} edge")
            continue
        if pin_b["layer"] != pin_a["layer"]:
            faults.append(f"{name} is on {pin_b['layer']}, not {pin_a['layer']}")
        sides[side_a].append(name)

    # Kept edges: every shape exactly where it was
    for side in ("west", "north", "south"):
        moved_pins = [name for name in sides[side] if pins_a[name]["box"] != pins_b[name]["box"]]
        for name in moved_pins:
            box_a = ", ".join(microns(value, unit) for value in pins_a[name]["box"])
            box_b = ", ".join(microns(value, unit) for value in pins_b[name]["box"])
            faults.append(f"{side} pin {name} moved from ({box_a}) to ({box_b}) um")
        print(f"{side:6s} {len(sides[side]):4d} pins compared by shape, {len(moved_pins)} moved"
              f"  {'ok' if not moved_pins else 'FAIL'}")

    # East edge: order and north-south position kept, and the same depth from the moved edge
    east = sides["east"]
    order_a = sorted(east, key=lambda name: (pins_a[name]["box"][1], name))
    order_b = sorted(east, key=lambda name: (pins_b[name]["box"][1], name))
    reordered = [(first, second) for first, second in zip(order_a, order_b) if first != second]
    shifted = []
    for name in east:
        x1a, y1a, x2a, y2a = pins_a[name]["box"]
        x1b, y1b, x2b, y2b = pins_b[name]["box"]
        if (y1a, y2a) != (y1b, y2b) or (die_a[2] - x1a, die_a[2] - x2a) != (die_b[2] - x1b, die_b[2] - x2b):
            shifted.append(name)
            faults.append(f"east pin {name} spans y {microns(y1b, unit)} to {microns(y2b, unit)} um at"
                          f" {microns(die_b[2] - x1b, unit)} um from the edge, against {microns(y1a, unit)} to"
                          f" {microns(y2a, unit)} um at {microns(die_a[2] - x1a, unit)} um")
    if reordered:
        first, second = reordered[0]
        faults.append(f"east pin order differs at {len(reordered)} places, first {second} where {first} was")
    if east:
        span = f"{order_a[0]} at the south end to {order_a[-1]} at the north end"
    else:
        span = "none"
    print(f"east   {len(east):4d} pins compared by order and north-south position, {len(reordered)} out of"
          f" order, {len(shifted)} shifted  {'ok' if not reordered and not shifted else 'FAIL'} ({span})")

    if faults:
        for fault in faults[:40]:
            print(f"compare_pins: {fault}")
        if len(faults) > 40:
            print(f"compare_pins: and {len(faults) - 40} more")
        print(f"compare_pins: FAIL, {len(faults)} faults")
        return 1
    print("compare_pins: PASS, no pin moved on the kept edges, and the east pins keep their order and positions")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"compare_pins: FAIL, {error}")
        sys.exit(2)
