#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level"""

import argparse
import glob
import gzip
import math
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
# Spare cells go by their name and are counted apart. Their area stays near
# a hundredth of the function's cell area.
SPARE = re.compile(r"^spare_g\d+_")
SPARE_SHARE = (0.5, 1.5)

failures = []
passes = 0


def check(ok, what):
    global passes
    if ok:
        passes += 1
        print(f"  pass  {what}")
    else:
        failures.append(what)
        print(f"  FAIL  {what}")


def read_lef_sizes(paths):
    sizes = {}
    pin_edges = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            macro = None
            pin = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "RECT" and macro and pin and not pin.startswith(("VDD", "VSS")):
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    pin_edges.setdefault(macro, []).append(((x1 + x2) / 2, (y1 + y2) / 2))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pin_edges


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": 0}
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [tuple(int(value) / units for value in row[:2]) + (int(row[2]), int(row[4]) / units) for row in rows]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        location = None
        if place:
            location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        design["components"][name.replace("\\", "")] = (master, location)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, _, rest = found.groups()
        layer = re.search(r"LAYER\s+(\S+)", rest)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if layer and place:
            design["pins"][name.replace("\\", "")] = (layer.group(1), int(place.group(2)) / units, int(place.group(3)) / units)
        else:
            design["pins"][name.replace("\\", "")] = None
    design["port_nets"] = {}
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (nets.group(1).split(";") if nets else []):
        found = re.match(r"\s*-\s+\S+((?:\s*\(\s*\S+\s+\S+\s*\))+)", entry)
        if not found:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(1))
        for component, pin in pins:
            if component == "PIN":
                design["port_nets"][pin.replace("\\", "")] = [(c.replace("\\", ""), p) for c, p in pins if c != "PIN"]
    design["units"] = units
    return design


def read_setting(path, name):
    with open(path) as handle:
        for line in handle:
            found = re.match(rf"\s*set\s+{name}\s+(\S+)", line)
            if found:
                return found.group(1)
    return None


def core_box(design):
    rows = design["rows"]
    if not rows:
        return None
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[0] + row[2] * row[3] for row in rows)
    y1 = max(row[1] for row in rows) + 0.27
    return x0, y0, x1, y1


def cell_area(design, sizes, skip, spares=False):
    """Area of the function's cells, or of the spares alone"""
    total = 0.0
    missing = set()
    for name, (master, _) in design["components"].items():
        if re.match(skip, master) or bool(SPARE.match(name)) != spares:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        total += width * height
    return total, missing


def pin_side(design, location):
    x0, y0, x1, y1 = design["die"]
    _, x, y = location
    sides = []
    if abs(x - x0) < 0.5:
        sides.append("west")
    if abs(x - x1) < 0.5:
        sides.append("east")
    if abs(y - y0) < 0.5:
        sides.append("south")
    if abs(y - y1) < 0.5:
        sides.append("north")
    return sides


def check_pins(design, rules, top_layer):
    layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
    for name, location in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if location is None:
            check(False, f"pin {name} is placed")
            continue
        base = name.split("[")[0]
        side = rules.get(base)
        if side is None:
            check(False, f"pin {name} has a planned side")
            continue
        if side not in pin_side(design, location):
            check(False, f"pin {name} on the {side} edge (seen at {location[1]:.3f}, {location[2]:.3f})")
        if layers.index(location[0]) > layers.index(top_layer):
            check(False, f"pin {name} at most on {top_layer} (seen {location[0]})")
    check(True, f"{len(design['pins'])} pins checked for side and layer")


def check_word_pins(design, west, east, valid_in, valid_out, words):
    pins = design["pins"]
    heights = []
    mismatch = 0
    layer_bad = 0
    for word in range(words):
        names = [(f"{west}[{4 * word + bit}]", f"{east}[{4 * word + bit}]") for bit in range(4)]
        names.append((f"{valid_in}[{word}]", f"{valid_out}[{word}]"))
        for left, right in names:
            if pins.get(left) is None or pins.get(right) is None:
                mismatch += 1
                continue
            if abs(pins[left][2] - pins[right][2]) > 0.001:
                mismatch += 1
            if pins[left][0] not in ("M4", "M6") or pins[right][0] not in ("M4", "M6"):
                layer_bad += 1
        ys = [pins[left][2] for left, _ in names if pins.get(left)]
        heights.append((min(ys), max(ys)) if ys else (0, 0))
    check(mismatch == 0, f"each data pin at the same height on west and east ({mismatch} differ)")
    check(layer_bad == 0, f"data pins on M4 and M6 ({layer_bad} elsewhere)")
    ordered = all(heights[word][1] < heights[word + 1][0] for word in range(words - 1))
    check(ordered, "words in order along the edge")


def check_spacing(design, side, pitch):
    by_layer = {}
    for name, location in design["pins"].items():
        if location is None or side not in pin_side(design, location):
            continue
        along = location[2] if side in ("west", "east") else location[1]
        by_layer.setdefault(location[0], []).append(along)
    worst = math.inf
    for layer, values in by_layer.items():
        values.sort()
        for first, second in zip(values, values[1:]):
            worst = min(worst, second - first)
    if worst is math.inf:
        check(False, f"pins found on the {side} edge")
        return
    check(worst >= 2 * pitch - 0.001, f"{side} pins at least two tracks apart on a layer (closest {worst:.3f} um)")


def check_tile(args, design, sizes):
    x0, y0, x1, y1 = design["die"]
    setup = "flow/bfn_tile/setup.tcl"
    check(read_setting(setup, "utilization") == "0.52", "flow utilization setting is 0.52")
    check(read_setting(setup, "aspect") == "2.5", "flow aspect setting is 2.5")
    check(read_setting(setup, "top_layer") == "M6", "flow top routing layer is M6")
    core = core_box(design)
    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = height / width
    check(abs(aspect - 2.5) <= 0.05 * 2.5, f"core height over width {aspect:.3f} within 5% of 2.5")
    area, missing = cell_area(design, sizes, r"^(TAPCELL|FILLER|DECAP)")
    check(not missing, f"every master has a size ({len(missing)} missing)")
    utilization = area / (width * height)
    spare_area, _ = cell_area(design, sizes, r"^(TAPCELL|FILLER|DECAP)", spares=True)
    spare_utilization = spare_area / (width * height)
    ceiling = args.max_utilization / 100
    check(0.50 <= utilization and utilization + spare_utilization <= ceiling,
          f"placed cell utilization {100 * utilization:.1f}% without spares, {100 * spare_utilization:.2f}% of spares "
          f"beside, within 50 to {args.max_utilization:.0f}% (52% at the floorplan)")
    check_spares(area, spare_area)
    rules = {"west_data_i": "west", "west_valid_i": "west", "east_data_o": "east", "east_valid_o": "east",
             "ctrl_i": "south", "core_clk": "south", "core_rst_n": "south", "err_o": "south",
             "scan_en": "south", "scan_in": "south", "scan_out": "south",
             "stg_wgrp_i": "north", "stg_wmask_i": "north", "stg_wdata_o": "north",
             "stg_rgrp_i": "north", "stg_rmask_i": "north", "stg_rdata_i": "north"}
    check_pins(design, rules, "M6")
    check_word_pins(design, "west_data_i", "east_data_o", "west_valid_i", "east_valid_o", 256)
    check_spacing(design, "west", 0.048)
    check_spacing(design, "east", 0.048)
    clock = design["pins"].get("core_clk")
    if clock:
        check(abs(clock[1] - (x0 + x1) / 2) < 0.1 * (x1 - x0), "clock pin at the south-centre")
    check_scan(design, args.chains)


def check_top(args, design, sizes, pin_edges):
    setup = "flow/hoya_bfn/setup.tcl"
    check(read_setting(setup, "top_layer") == "M7", "flow top routing layer is M7")
    tiles = sorted((location[0], name, location) for name, (master, location) in design["components"].items()
                   if master == "bfn_tile" and location)
    check(len(tiles) == 8, f"eight tiles placed ({len(tiles)} found)")
    tile_width, tile_height = sizes.get("bfn_tile", (0, 0))
    names = [name for _, name, _ in tiles]
    check(names == [f"u_tile{index}" for index in range(8)], "tiles in order west to east")
    for (xa, name_a, a), (xb, name_b, b) in zip(tiles, tiles[1:]):
        gap = xb - (xa + tile_width)
        check(0 <= gap <= 10.0, f"channel {name_a} to {name_b} {gap:.3f} um within 0 to 10 um")
        check(abs(a[1] - b[1]) < 0.001, f"{name_a} and {name_b} in one row")
    for _, name, location in tiles:
        check(location[2] == "N", f"{name} placed unmirrored (seen {location[2]})")
    rams = {name: location for name, (master, location) in design["components"].items()
            if master == "fakeregfile_64x64"}
    check(len(rams) == 8, f"eight SRAMs placed ({len(rams)} found)")
    ram_width, ram_height = sizes.get("fakeregfile_64x64", (0, 0))
    for index, (_, tile_name, tile) in enumerate(tiles):
        matches = [(name, location) for name, location in rams.items() if re.search(rf"u_stage_ram{index}\b", name)]
        if len(matches) != 1 or matches[0][1] is None:
            check(False, f"SRAM of {tile_name} found")
            continue
        name, (x, y, orient) = matches[0]
        width, height = (ram_height, ram_width) if orient in ("W", "E", "FW", "FE") else (ram_width, ram_height)
        centre = x + width / 2
        tile_centre = tile[0] + tile_width / 2
        check(abs(centre - tile_centre) <= 2.0, f"SRAM of {tile_name} centred over it ({centre - tile_centre:+.3f} um)")
        check(y >= tile[1] + tile_height, f"SRAM of {tile_name} north of it")
        # Upright, with its M4 pins on the west edge: turned R90 the pins stand
        # 96 nm apart across the M4 direction and break its end-of-line rules.
        check(orient == "N", f"SRAM of {tile_name} upright, pin edge west (seen {orient})")
    rules = {"west_data_i": "west", "west_valid_i": "west", "east_data_o": "east", "east_valid_o": "east",
             "ctrl_i": "south", "ctrl_upd_i": "south", "stg_ctrl_i": "south", "ring_clk": "south",
             "ring_rst_n": "south", "ring_data_i": "south", "ring_shift_i": "south", "ring_update_i": "south",
             "ring_data_o": "south", "core_clk": "south", "core_rst_n": "south", "scan_en": "south",
             "scan_in": "south", "scan_out": "south"}
    check_pins(design, rules, "M7")
    area, missing = cell_area(design, sizes, r"^(TAPCELL|FILLER|DECAP|bfn_tile$|fakeregfile)")
    check(not missing, f"every master has a size ({len(missing)} missing)")
    spare_area, _ = cell_area(design, sizes, r"^(TAPCELL|FILLER|DECAP)", spares=True)
    check_spares(area, spare_area)
    check_scan(design, args.chains)


def check_spares(area, spare_area):
    share = 100 * spare_area / area if area else 0.0
    low, high = SPARE_SHARE
    check(low <= share <= high, f"spare cells {spare_area:.1f} um2, {share:.2f}% of the cell area "
          f"({area:.1f} um2 without them), within {low} to {high}%")


def check_scan(design, chains):
    plain = [name for name, (master, _) in design["components"].items() if re.match(r"^DFF", master)]
    scan = [name for name, (master, _) in design["components"].items() if re.match(r"^SDF", master)]
    spares = sum(1 for name in scan if SPARE.match(name))
    check(not plain and scan, f"every flop is a scan flop ({len(scan) - spares} scan and {spares} spare, "
          f"{len(plain)} plain)")
    if chains is not None:
        # A stitched chain has a loaded scan input and a scan output driven by a cell other than a tie
        loaded = driven = 0
        for index in range(chains):
            loads = design["port_nets"].get(f"scan_in[{index}]", [])
            drivers = design["port_nets"].get(f"scan_out[{index}]", [])
            loaded += bool(loads)
            masters = [design["components"].get(component, ("",))[0] for component, _ in drivers]
            driven += bool(masters) and not any(master.startswith("TIE") for master in masters)
        extra = [name for name in design["port_nets"] if re.fullmatch(rf"scan_(in|out)\[(\d+)\]", name)
                 and int(re.search(r"\d+", name).group()) >= chains]
        check(loaded == chains and driven == chains and not extra,
              f"{chains} scan chains stitched ({loaded} inputs loaded, {driven} outputs driven, {len(extra)} extra ports)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["bfn_tile", "hoya_bfn"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as the tile abstract")
    parser.add_argument("--chains", type=int, help="scan chains expected once stitched")
    parser.add_argument("--max-utilization", type=float, default=60.0,
                        help="ceiling in percent; the tree and hold repair add cells after placement")
    args = parser.parse_args()
    print(f"floorplan check: {args.level} from {args.def_file}")
    if not os.path.exists(args.def_file):
        print(f"  FAIL  {args.def_file} is missing")
        print("0 passed, 1 failed")
        return 1
    lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "*.lef"))) + args.lef
    sizes, pin_edges = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    if args.level == "bfn_tile":
        check_tile(args, design, sizes)
    else:
        check_top(args, design, sizes, pin_edges)
    print(f"{passes} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
