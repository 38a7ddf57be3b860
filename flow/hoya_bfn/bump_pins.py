#!/usr/bin/env python3
"""Block abstract with a supply port at each bump"""

import argparse
import csv
import re
import sys

# A bump lands on the M9 straps of its own net within half its width of its
# centre, as the power grid lays them out.
BUMP_WIDTH = 16.0
LAYER = "M9"


def fail(message):
    print(f"bump pins: {message}", flush=True)
    sys.exit(1)


def supply_straps(block, net):
    """M9 rectangles of a supply pin, as (x1, y1, x2, y2)"""
    straps = []
    layer = None
    for line in block.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer != LAYER:
                fail(f"{net} has a shape on {layer}, not on {LAYER} alone")
            straps.append(tuple(float(word) for word in words[1:5]))
    if not straps:
        fail(f"{net} has no {LAYER} straps in the abstract")
    return straps


def bump_ports(straps, bumps):
    """One port for each bump: its net's straps cut to the bump's width"""
    half = BUMP_WIDTH / 2
    ports = []
    for x, y in bumps:
        shapes = []
        for x1, y1, x2, y2 in straps:
            if abs((x1 + x2) / 2 - x) <= half and y1 <= y - half and y + half <= y2:
                shapes.append((x1, y - half, x2, y + half))
        if not shapes:
            fail(f"no strap under the bump at ({x:.3f}, {y:.3f})")
        ports.append(sorted(shapes))
    return ports


def pin_text(net, use, ports):
    lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
    for shapes in ports:
        lines += ["    PORT", f"      LAYER {LAYER} ;"]
        lines += [f"        RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;" for x1, y1, x2, y2 in shapes]
        lines.append("    END")
    lines.append(f"  END {net}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="LEF with the supply straps as pins")
    parser.add_argument("bumps", help="CSV of net, x_um, y_um")
    parser.add_argument("output", help="LEF with a port at each bump")
    args = parser.parse_args()

    with open(args.abstract) as handle:
        text = handle.read()
    bumps = {}
    with open(args.bumps) as handle:
        for row in csv.DictReader(handle):
            bumps.setdefault(row["net"], []).append((float(row["x_um"]), float(row["y_um"])))
    if set(bumps) != {"VDD", "VSS"}:
        fail(f"bumps of {sorted(bumps)} in {args.bumps}, not of VDD and VSS")

    # Replace each supply pin's straps with its bump ports
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pattern = re.compile(rf"^  PIN {net}\n(.*?)^  END {net}$", re.MULTILINE | re.DOTALL)
        found = pattern.findall(text)
        if len(found) != 1:
            fail(f"{len(found)} pins {net} in {args.abstract}")
        ports = bump_ports(supply_straps(found[0], net), bumps[net])
        text = pattern.sub(lambda match: pin_text(net, use, ports), text)
        shapes = sum(len(shapes) for shapes in ports)
        print(f"bump pins: {net} {len(ports)} ports on {LAYER}, {shapes} strap pieces", flush=True)

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"bump pins: wrote {args.output}", flush=True)


if __name__ == "__main__":
    main()
