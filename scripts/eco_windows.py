#!/usr/bin/env python3
"""Die windows that an ECO touches, from the layouts before and after it"""

import argparse
import json
import math
import re
import sys

import netlist

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    """Die, placed components and the routing text of each net"""
    units = 1000.0
    die = None
    components = {}
    routes = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (values[0], values[1], values[2], values[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    routes[net] = []
                elif net is not None:
                    routes[net].append(stripped)
    if die is None:
        raise netlist.NetlistError(f"{path}: no DIEAREA")
    return units, die, components, {name: "\n".join(lines) for name, lines in routes.items()}


def segments(text):
    """Bounding boxes of the wire pieces and vias of a net's routing"""
    boxes = []
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", text):
        points = []
        last = (None, None)
        for x, y in POINT.findall(statement):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        for first, second in zip(points, points[1:] or points):
            boxes.append((min(first[0], second[0]), min(first[1], second[1]),
                          max(first[0], second[0]), max(first[1], second[1])))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF of the frozen layout")
    parser.add_argument("after", help="DEF of the ECO's layout")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the blocks")
    parser.add_argument("--window", type=float, default=10.0, help="window size in um, as the die is divided")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    print(f"eco windows: reading {args.before}")
    units, die, before_cells, before_routes = read_def(args.before)
    print(f"eco windows: reading {args.after}")
    _, after_die, after_cells, after_routes = read_def(args.after)
    if after_die != die:
        raise netlist.NetlistError("the two layouts have different dies")
    sizes, _ = netlist.read_lef(netlist.CELL_LEFS + [netlist.RAM_LEF] + args.lef)

    # Split the die as the rule check does: equal windows of about the size given
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    columns = math.ceil(width / args.window)
    rows = math.ceil(height / args.window)
    pitch_x = width / columns
    pitch_y = height / rows

    def windows_of(box):
        left, bottom, right, top = (value / units for value in box)
        first_column = max(0, min(columns - 1, int((left - die[0] / units) // pitch_x)))
        last_column = max(0, min(columns - 1, int((right - die[0] / units) // pitch_x)))
        first_row = max(0, min(rows - 1, int((bottom - die[1] / units) // pitch_y)))
        last_row = max(0, min(rows - 1, int((top - die[1] / units) // pitch_y)))
        return {(column, row) for column in range(first_column, last_column + 1)
                for row in range(first_row, last_row + 1)}

    # New, removed and moved cells
    touched = {}
    changes = {"cells_new": [], "cells_removed": [], "cells_moved": [], "nets_rerouted": []}
    for name, (master, x, y, orient) in after_cells.items():
        old = before_cells.get(name)
        if old is not None and old == (master, x, y, orient):
            continue
        key = "cells_new" if old is None else "cells_moved"
        changes[key].append(name)
        size = sizes.get(master)
        if size is None:
            raise netlist.NetlistError(f"no LEF size of {master}")
        box = (x, y, x + round(size[0] * units), y + round(size[1] * units))
        for window in windows_of(box):
            touched.setdefault(window, set()).add("cell")
    for name, (master, x, y, orient) in before_cells.items():
        if name not in after_cells:
            changes["cells_removed"].append(name)
            size = sizes.get(master, (0.0, 0.0))
            box = (x, y, x + round(size[0] * units), y + round(size[1] * units))
            for window in windows_of(box):
                touched.setdefault(window, set()).add("removed")

    # Nets whose routing changed, and the windows of their old and new wires
    for name, text in after_routes.items():
        if before_routes.get(name) == text:
            continue
        changes["nets_rerouted"].append(name)
        for box in segments(text) + segments(before_routes.get(name, "")):
            for window in windows_of(box):
                touched.setdefault(window, set()).add("net")
    for name in before_routes:
        if name not in after_routes:
            changes["nets_rerouted"].append(name)
            for box in segments(before_routes[name]):
                for window in windows_of(box):
                    touched.setdefault(window, set()).add("net")

    fill = sum(1 for name in changes["cells_new"] if re.match(r"^(ECO_FILL_|FILLER|DECAP)", name))
    print(f"eco windows: {len(changes['cells_new'])} new cells ({fill} fill), {len(changes['cells_removed'])} removed, "
          f"{len(changes['cells_moved'])} moved, {len(changes['nets_rerouted'])} nets with other wires")
    print(f"eco windows: die of {columns} x {rows} windows of {pitch_x:.3f} x {pitch_y:.3f} um, "
          f"{len(touched)} touched")
    for row in range(rows):
        found = sorted(column for column, line in touched if line == row)
        if found:
            print(f"eco windows: row {row:2}: columns {', '.join(str(column) for column in found)}")
    with open(args.json, "w") as handle:
        json.dump({"columns": columns, "rows": rows, "pitch_um": [pitch_x, pitch_y],
                   "windows": sorted([list(window), sorted(kinds)] for window, kinds in touched.items()),
                   "changes": {key: sorted(value) for key, value in changes.items()}}, handle, indent=1)
    print(f"eco windows: written to {args.json}")


if __name__ == "__main__":
    try:
        main()
    except netlist.NetlistError as error:
        print(f"eco windows: {error}", file=sys.stderr)
        sys.exit(1)
