#!/usr/bin/env python3
"""Pin tables of the integration notes"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_pins import ORIENTATIONS, edge, read_pins  # noqa: E402

GENERATOR = "scripts/pin_tables.py"
BUS = re.compile(r"^(.*)\[(\d+)\]$")


def fail(message):
    raise SystemExit(f"pin_tables.py: {message}")


def microns_per_unit(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return 1.0 / int(match.group(1))
    fail(f"{path} has no UNITS line")


def microns(value, scale):
    text = f"{value * scale:.3f}".rstrip("0")
    return text + "0" * (2 - len(text.split(".")[1]))


def signal_pins(path):
    """Each south, west and east pin as (edge, name, layer, centre x, centre y, width, height) in DEF units."""
    die, pins = read_pins(path)
    found = []
    for name, shapes in pins.items():
        if len(shapes) != 1:
            fail(f"{path}: {name} has {len(shapes)} shapes; the tables give one rectangle a pin")
        side = edge(die, shapes)
        if side not in ("south", "west", "east"):
            fail(f"{path}: {name} is on the {side} edge")
        layer, x1, y1, x2, y2 = shapes[0]
        found.append((side, name, layer, (x1 + x2) // 2, (y1 + y2) // 2, x2 - x1, y2 - y1))
        if (x1 + x2) % 2 or (y1 + y2) % 2:
            fail(f"{path}: the centre of {name} is off the DEF grid")
    return found


def supply_straps(path):
    """Each supply strap as (net, layer, x1, y1, x2, y2) in DEF units."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no PINS section")
    straps = []
    for entry in section.group(1).split(";\n"):
        if "+ USE POWER" not in entry and "+ USE GROUND" not in entry:
            continue
        net = entry.split()[1]
        for port in re.split(r"\+ PORT", entry)[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not place:
                fail(f"{path}: a port of {net} has no placement")
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            turn = ORIENTATIONS[place.group(3)]
            for layer, *corners in re.findall(r"\+ LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                ax, ay = turn(int(corners[0]), int(corners[1]))
                bx, by = turn(int(corners[2]), int(corners[3]))
                straps.append((net, layer, origin_x + min(ax, bx), origin_y + min(ay, by),
                               origin_x + max(ax, bx), origin_y + max(ay, by)))
    if not straps:
        fail(f"{path}: no supply pin")
    return straps


def runs(pins, along):
    """Split pins, in edge order, into runs of one bus at one pitch, on one layer, size and line."""
    grouped = []
    for pin in pins:
        side, name, layer, x, y, width, height = pin
        match = BUS.match(name)
        bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        position, line = (x, y) if along == "x" else (y, x)
        if grouped:
            run = grouped[-1]
            last = run["pins"][-1]
            step = position - last["position"]
            same = (bus == run["bus"] and bit is not None and last["bit"] is not None and abs(bit - last["bit"]) == 1
                    and (layer, width, height, line) == run["shape"]
                    and (run["step"] is None or (step == run["step"] and bit - last["bit"] == run["bit_step"])))
            if same:
                run["step"] = step
                run["bit_step"] = bit - last["bit"]
                run["pins"].append({"name": name, "bit": bit, "position": position})
                continue
        grouped.append({"bus": bus, "shape": (layer, width, height, line), "step": None, "bit_step": None,
                        "pins": [{"name": name, "bit": bit, "position": position}]})
    return grouped


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines


def pin_rows(grouped, along, scale, first_order):
    rows = []
    order = first_order
    for run in grouped:
        layer, width, height, line = run["shape"]
        names = [pin["name"] for pin in run["pins"]]
        positions = [pin["position"] for pin in run["pins"]]
        last_order = order + len(names) - 1
        span = microns(positions[0], scale)
        if len(names) > 1:
            span += f" to {microns(positions[-1], scale)}"
        pins = f"``{names[0]}``" + (f" to ``{names[-1]}``" if len(names) > 1 else "")
        x, y = (span, microns(line, scale)) if along == "x" else (microns(line, scale), span)
        rows.append([f"{order}" + (f" to {last_order}" if len(names) > 1 else ""), pins, layer, x, y,
                     microns(run["step"], scale) if run["step"] else "",
                     f"{microns(width, scale)} x {microns(height, scale)}"])
        order = last_order + 1
    return rows


def check_runs(grouped, pins, along):
    """Expand each run again, and check that it gives back every pin exactly."""
    expanded = []
    for run in grouped:
        start = run["pins"][0]["position"]
        for index, pin in enumerate(run["pins"]):
            expanded.append((pin["name"], start + index * (run["step"] or 0)))
    given = [(pin[1], pin[3] if along == "x" else pin[4]) for pin in pins]
    if expanded != given:
        fail("the runs of the table do not give back the pins")


def signal_tables(path, scale):
    pins = signal_pins(path)
    south = sorted((pin for pin in pins if pin[0] == "south"), key=lambda pin: pin[3])
    south_runs = runs(south, "x")
    check_runs(south_runs, south, "x")
    header = ["Order", "Pins", "Layer", "x (um)", "y (um)", "Pitch (um)", "Size (um)"]
    south_table = list_table("South edge, west to east", header, pin_rows(south_runs, "x", scale, 1))
    print(f"South edge: {len(south)} pins in {len(south_runs)} rows")
    side_rows = []
    for side in ("west", "east"):
        pins_on_side = sorted((pin for pin in pins if pin[0] == side), key=lambda pin: pin[4])
        side_runs = runs(pins_on_side, "y")
        check_runs(side_runs, pins_on_side, "y")
        for row in pin_rows(side_runs, "y", scale, 1):
            side_rows.append([side.capitalize()] + row)
        print(f"{side.capitalize()} edge: {len(pins_on_side)} pins in {len(side_runs)} rows")
    side_header = ["Edge"] + header
    side_table = list_table("West and east edges, south to north", side_header, side_rows)
    return south_table, side_table


def supply_table(paths, scale):
    rows = []
    for revision, path in paths:
        straps = supply_straps(path)
        for net in sorted({strap[0] for strap in straps}):
            mine = sorted(strap for strap in straps if strap[0] == net)
            for layer in sorted({strap[1] for strap in mine}):
                shapes = sorted((strap[2:] for strap in mine if strap[1] == layer), key=lambda box: box[1])
                widths = {box[3] - box[1] for box in shapes}
                spans = {(box[0], box[2]) for box in shapes}
                centres = [(box[1] + box[3]) // 2 for box in shapes]
                steps = {b - a for a, b in zip(centres, centres[1:])}
                if len(widths) != 1 or len(spans) != 1 or len(steps) > 1:
                    fail(f"{path}: the {net} straps on {layer} are not one evenly spaced set of equal lines")
                (width,), ((x1, x2),) = widths, spans
                pitch = microns(steps.pop(), scale) if steps else ""
                rows.append([revision, net, layer, f"{len(shapes)}",
                             f"{microns(centres[0], scale)} to {microns(centres[-1], scale)}", pitch,
                             microns(width, scale), f"{microns(x1, scale)} to {microns(x2, scale)}"])
        print(f"Revision {revision}: {len(straps)} supply straps")
    header = ["Revision", "Net", "Layer", "Straps", "y of centres (um)", "Pitch (um)", "Width (um)", "x (um)"]
    return list_table("Supply pins", header, rows)


def replace_block(text, name, lines):
    pattern = re.compile(rf"(^\.\. begin generated {name}\b[^\n]*\n)(.*?)(^\.\. end generated {name}\s*$)", re.M | re.S)
    match = pattern.search(text)
    if not match:
        fail(f"the document has no block '.. begin generated {name}' ... '.. end generated {name}'")
    return text[:match.start(2)] + "\n" + "\n".join(lines) + "\n\n" + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser(description="Write or check the pin tables of the integration notes")
    parser.add_argument("--check", action="store_true", help="fail when the document differs from the layouts")
    parser.add_argument("floorplan_a")
    parser.add_argument("floorplan_b")
    parser.add_argument("grid_a")
    parser.add_argument("grid_b")
    parser.add_argument("document")
    args = parser.parse_args()

    # Take the signal pins of revision A, which must equal revision B's
    scale = microns_per_unit(args.floorplan_a)
    if microns_per_unit(args.floorplan_b) != scale:
        fail("the two floorplans have different DEF units")
    if sorted(signal_pins(args.floorplan_a)) != sorted(signal_pins(args.floorplan_b)):
        fail("the signal pins of the two revisions differ; run scripts/compare_pins.py for the details")
    print(f"Reading the signal pins of {args.floorplan_a}, equal to those of {args.floorplan_b}")
    south_table, side_table = signal_tables(args.floorplan_a, scale)
    supply = supply_table([("A", args.grid_a), ("B", args.grid_b)], scale)

    # Put the tables between their markers, or compare them with the document's
    with open(args.document) as handle:
        text = handle.read()
    updated = text
    for name, lines in (("south-pins", south_table), ("side-pins", side_table), ("supply-pins", supply)):
        updated = replace_block(updated, name, lines)
    if args.check:
        if updated != text:
            fail(f"the pin tables of {args.document} differ from the layouts; run make pin-tables")
        print(f"Pin tables of {args.document} match the layouts")
        return
    with open(args.document, "w") as handle:
        handle.write(updated)
    print(f"Wrote the pin tables of {args.document}" + (" (unchanged)" if updated == text else ""))


if __name__ == "__main__":
    main()
