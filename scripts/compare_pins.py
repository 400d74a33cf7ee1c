#!/usr/bin/env python3
# ==============================================================================
# compare_pins.py            North and west pins of revisions A and B
# ==============================================================================

import argparse
import re
import sys


def read_pins(path):
    with open(path) as source:
        text = source.read()

    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    units = int(match.group(1)) if match else 1000

    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise SystemExit(f"{path}: no DIEAREA")
    die = tuple(int(value) for value in match.groups())

    match = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS\b", text, re.S | re.M)
    if not match:
        raise SystemExit(f"{path}: no PINS section")

    pins = {}
    for statement in match.group(1).split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        shapes = []
        place = None
        use = "SIGNAL"
        for index, word in enumerate(words):
            if word == "USE":
                use = words[index + 1]
            elif word == "LAYER":
                corners = [int(value) for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)]
                shapes.append((words[index + 1], tuple(corners[:4])))
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        if use in ("POWER", "GROUND"):
            continue
        pins[name] = {"place": place, "shapes": sorted(shapes)}
    return units, die, pins


def edge(pin, die):
    if pin["place"] is None:
        return None
    x, y, _ = pin["place"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description="Fail when a north or west pin of revision A differs in revision B.")
    parser.add_argument("revision_a", metavar="A_DEF")
    parser.add_argument("revision_b", metavar="B_DEF")
    arguments = parser.parse_args()

    units_a, die_a, pins_a = read_pins(arguments.revision_a)
    units_b, die_b, pins_b = read_pins(arguments.revision_b)
    if units_a != units_b:
        print(f"FAIL  database units differ: {units_a} and {units_b} per micron")
        return 1

    compared = sorted(name for name, pin in pins_a.items() if edge(pin, die_a) in ("north", "west"))
    if not compared:
        print(f"FAIL  {arguments.revision_a} has no placed north or west pin")
        return 1

    differences = []
    for name in compared:
        pin_a = pins_a[name]
        pin_b = pins_b.get(name)
        if pin_b is None:
            differences.append(f"{name}: missing in revision B")
        elif pin_b["place"] != pin_a["place"]:
            differences.append(f"{name}: placed at {pin_a['place']} in A and {pin_b['place']} in B")
        elif pin_b["shapes"] != pin_a["shapes"]:
            differences.append(f"{name}: shapes {pin_a['shapes']} in A and {pin_b['shapes']} in B")

    for line in differences:
        print(f"FAIL  {line}")
    north = sum(1 for name in compared if edge(pins_a[name], die_a) == "north")
    if differences:
        print(f"PIN COMPARISON FAILED: {len(differences)} of {len(compared)} north and west pins differ")
        return 1
    print(f"PIN COMPARISON PASSED: {north} north and {len(compared) - north} west pins equal in place, orientation, layer and shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
