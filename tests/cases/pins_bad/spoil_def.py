#!/usr/bin/env python3
# Spoiled copies of a DEF's pins

import re
import sys

PLACE = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def main():
    source, target, mode = sys.argv[1:4]
    with open(source) as handle:
        lines = handle.readlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("PINS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END PINS"))
    die = [int(value) for value in re.findall(r"-?\d+", next(line for line in lines if line.startswith("DIEAREA")))]

    # Find each signal pin's place line and point
    places = {}
    name = None
    for index in range(start, end):
        match = re.match(r"\s*- (\S+) ", lines[index])
        if match:
            name = match.group(1)
        found = PLACE.search(lines[index])
        if found and name is not None:
            places[name] = (index, int(found.group(2)), int(found.group(3)))

    if mode == "north":
        # Move the first north pin by one met2 track to the east
        step = next(int(line.split()[6]) for line in lines
                    if line.startswith("TRACKS X") and line.split()[-2] == "met2")
        north = sorted(pin for pin, (_, _, y) in places.items() if y >= die[3] - 1000 and pin not in ("VDD", "VSS"))
        pin = north[0]
        index, x, y = places[pin]
        lines[index] = PLACE.sub(lambda match: f"+ {match.group(1)} ( {x + step} {y} )", lines[index])
        print(f"spoil_def: moved north pin {pin} from x {x} to {x + step}")
    elif mode == "east":
        # Swap the places of the two southernmost east pins
        east = sorted((y, pin) for pin, (_, x, y) in places.items() if x >= die[2] - 1000 and pin not in ("VDD", "VSS"))
        (_, first), (_, second) = east[0], east[1]
        first_index, first_x, first_y = places[first]
        second_index, second_x, second_y = places[second]
        lines[first_index] = PLACE.sub(lambda match: f"+ {match.group(1)} ( {second_x} {second_y} )", lines[first_index])
        lines[second_index] = PLACE.sub(lambda match: f"+ {match.group(1)} ( {first_x} {first_y} )", lines[second_index])
        print(f"spoil_def: swapped east pins {first} and {second}")
    else:
        sys.exit(f"spoil_def: unknown mode {mode}")

    with open(target, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
