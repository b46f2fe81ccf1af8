#!/usr/bin/env python3
"""Pin comparison of two layouts"""

import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_pins(path):
    """Return the die box and, for each pin, its shapes as (layer, x1, y1, x2, y2) in database units."""
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        raise SystemExit(f"{path}: no DIEAREA")
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"{path}: no PINS section")
    count = int(section.group(1))
    pins = {}
    for entry in section.group(2).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("-"):
            if entry:
                raise SystemExit(f"{path}: unread line in PINS: {entry[:60]}")
            continue
        name = entry.split()[1]
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        shapes = []
        for port in re.split(r"\+ PORT", entry):
            layers = re.findall(r"\+ LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not layers:
                continue
            if not place:
                raise SystemExit(f"{path}: pin {name} has a shape but no placement")
            origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orientation]
            for layer, x1, y1, x2, y2 in layers:
                ax, ay = turn(int(x1), int(y1))
                bx, by = turn(int(x2), int(y2))
                shapes.append((layer, origin_x + min(ax, bx), origin_y + min(ay, by),
                               origin_x + max(ax, bx), origin_y + max(ay, by)))
        if not shapes:
            raise SystemExit(f"{path}: pin {name} has no shape")
        pins[name] = sorted(shapes)
    if len(pins) > count:
        raise SystemExit(f"{path}: PINS says {count} pins, read {len(pins)}")
    return tuple(int(value) for value in die.groups()), pins


def edge(die, shapes):
    """Edge that a pin's first shape touches: south, west, east or north."""
    x1, y1, x2, y2 = die
    layer, px1, py1, px2, py2 = shapes[0]
    if py1 <= y1:
        return "south"
    if px1 <= x1:
        return "west"
    if px2 >= x2:
        return "east"
    if py2 >= y2:
        return "north"
    return "inside"


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_pins.py REVISION_A.def REVISION_B.def")
    print(f"Comparing the south, west and east pins of {sys.argv[1]} and {sys.argv[2]}")
    die_a, pins_a = read_pins(sys.argv[1])
    die_b, pins_b = read_pins(sys.argv[2])
    faults = []
    compared = 0
    for name in sorted(set(pins_a) | set(pins_b)):
        if name not in pins_a or name not in pins_b:
            faults.append(f"{name} is in only one layout")
            continue
        side_a = edge(die_a, pins_a[name])
        side_b = edge(die_b, pins_b[name])
        if side_a != side_b:
            faults.append(f"{name} is on the {side_a} edge in one layout and the {side_b} edge in the other")
            continue
        if side_a not in ("south", "west", "east"):
            faults.append(f"{name} is on the {side_a} edge, where no pin may be")
            continue
        compared += 1
        if pins_a[name] != pins_b[name]:
            faults.append(f"{name} differs: {pins_a[name]} against {pins_b[name]}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        raise SystemExit(f"Pin comparison failed: {len(faults)} differences")
    print(f"Pin comparison passed: {compared} pins identical in name, layer and rectangle")


if __name__ == "__main__":
    main()
