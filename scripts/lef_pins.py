#!/usr/bin/env python3
"""Pin table of an abstract"""

import argparse
import sys
from collections import defaultdict


def read_lef(path):
    size = None
    pins = {}
    name = None
    direction = use = layer = None
    with open(path) as lef:
        for raw in lef:
            words = raw.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE" and name is None:
                size = (words[1], words[3])
            elif key == "PIN":
                name = words[1]
                direction = use = layer = None
                pins[name] = []
            elif name is not None and key == "DIRECTION":
                direction = words[1]
            elif name is not None and key == "USE":
                use = words[1]
            elif name is not None and key == "LAYER":
                layer = words[1]
            elif name is not None and key == "RECT":
                pins[name].append((direction or "-", use or "-", layer, *words[1:5]))
            elif key == "END" and len(words) > 1 and words[1] == name:
                name = None
    if size is None:
        raise SystemExit(f"lef-pins: no SIZE in {path}")
    if not pins:
        raise SystemExit(f"lef-pins: no PIN in {path}")
    return size, pins


def read_table(path):
    size = None
    pins = defaultdict(list)
    with open(path) as table:
        for number, raw in enumerate(table, 1):
            if raw.startswith("#") or not raw.strip():
                continue
            words = raw.split()
            if words[0] == "size" and len(words) == 3:
                size = (words[1], words[2])
            elif words[0] == "pin" and len(words) == 9:
                pins[words[1]].append(tuple(words[2:]))
            else:
                raise SystemExit(f"lef-pins: {path}:{number}: unparsed line")
    if size is None or not pins:
        raise SystemExit(f"lef-pins: {path} has no size or no pins")
    return size, dict(pins)


def edge_orders(size, pins):
    """Signal pins on each edge, in order along it."""
    width, height = float(size[0]), float(size[1])
    orders = defaultdict(list)
    for name, shapes in pins.items():
        if shapes[0][1] in ("POWER", "GROUND"):
            continue
        x1, y1, x2, y2 = map(float, shapes[0][3:7])
        if x1 <= 0.0:
            edge, place = "west", y1
        elif x2 >= width:
            edge, place = "east", y1
        elif y1 <= 0.0:
            edge, place = "south", x1
        elif y2 >= height:
            edge, place = "north", x1
        else:
            edge, place = "inside", x1 + y1
        orders[edge].append((place, name))
    return {edge: [name for _, name in sorted(items)] for edge, items in orders.items()}


def write_table(args):
    size, pins = read_lef(args.lef)
    with open(args.out, "w") as out:
        out.write(f"# Pins of {args.label}, written by scripts/lef_pins.py table from its abstract\n")
        out.write(f"size {size[0]} {size[1]}\n")
        for name in sorted(pins):
            for shape in pins[name]:
                out.write("pin " + " ".join((name,) + shape) + "\n")
    print(f"lef-pins: {len(pins)} pins of {args.label} written to {args.out}")
    return 0


def compare(args):
    size, pins = read_lef(args.lef)
    old_size, old_pins = read_table(args.table)
    faults = []
    if size != old_size:
        faults.append(f"outline {size[0]} x {size[1]} um, was {old_size[0]} x {old_size[1]} um")
    for name in sorted(set(old_pins) - set(pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(old_pins)):
        faults.append(f"pin {name} is new")
    for name in sorted(set(pins) & set(old_pins)):
        if sorted(pins[name]) != sorted(old_pins[name]):
            faults.append(f"pin {name} differs: {pins[name][:2]} against {old_pins[name][:2]}")
    orders = edge_orders(size, pins)
    old_orders = edge_orders(old_size, old_pins)
    for edge in sorted(set(orders) | set(old_orders)):
        now, before = orders.get(edge, []), old_orders.get(edge, [])
        if now != before:
            faults.append(f"pin order on the {edge} edge differs ({len(now)} pins, were {len(before)})")
        else:
            print(f"lef-pins: {args.label}: {edge} edge, {len(now)} signal pins in the same order")
    shapes = sum(len(shapes) for shapes in pins.values())
    print(f"lef-pins: {args.label}: outline {size[0]} x {size[1]} um, {len(pins)} pins, {shapes} shapes")
    for fault in faults[:20]:
        print(f"lef-pins: {args.label}: {fault}")
    if faults:
        print(f"lef-pins: {args.label}: FAIL, {len(faults)} differences from {args.table}")
        return 1
    print(f"lef-pins: {args.label}: pass, pins, pin order and outline equal to {args.table}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="write the pin table of an abstract")
    table.add_argument("lef")
    table.add_argument("--label", required=True)
    table.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="compare an abstract with a pin table")
    check.add_argument("lef")
    check.add_argument("--table", required=True)
    check.add_argument("--label", required=True)
    args = parser.parse_args()
    return write_table(args) if args.command == "table" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
