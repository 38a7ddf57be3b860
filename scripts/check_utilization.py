#!/usr/bin/env python3
"""Utilization of a placed level"""

import argparse
import os
import re
import sys

import netlist

TILE = "bfn_tile"
MACROS = (TILE, "fakeregfile_64x64")
# The tile's outline is sized at the floorplan, where its utilization must
# be within a point of the target, and later stages keep that outline.
# Repair, the clock tree and hold buffers then add cells up to a routable
# ceiling, which also bounds the top, since the top has no target of its own.
TILE_TARGET = 0.52
TOLERANCE = 0.01
CEILING = 0.70
# Spare cells are placed with the logic and counted apart. Their area, over
# the function's cell area, stays near a hundredth at every placed stage.
SPARE_SHARE = (0.005, 0.015)


def read_def(path):
    if not os.path.isfile(path):
        raise netlist.NetlistError(f"no DEF {path}")
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.MULTILINE)
    if not design or not units:
        raise netlist.NetlistError(f"{path}: no DESIGN or UNITS line")
    scale = float(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.MULTILINE):
        _, site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y), int(step_x) / scale,
                     int(step_y) / scale))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise netlist.NetlistError(f"{path}: no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise netlist.NetlistError(f"{path}: cannot read component '{statement.strip()[:60]}'")
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        components.append((words[1], words[2], placed.group(1) if placed else None,
                           (int(placed.group(2)) / scale, int(placed.group(3)) / scale, placed.group(4))
                           if placed else None))
    if len(components) != int(section.group(1)):
        raise netlist.NetlistError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return design.group(1), rows, components


def utilization(path, stage, sizes, failures):
    """Cell area over row area of one DEF, and its row area"""
    print(f"reading {path}", flush=True)
    name, rows, components = read_def(path)
    if not rows:
        raise netlist.NetlistError(f"{path}: no rows")
    sites = netlist.site_sizes(sizes)
    row_area = 0.0
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise netlist.NetlistError(f"no size for site {site}")
        site_width, site_height = sites[site]
        row_area += count_x * count_y * site_width * site_height
    area = {"logic": 0.0, "spare": 0.0, "physical": 0.0, "macro": 0.0}
    missing = set()
    unplaced = 0
    for instance, master, status, location in components:
        # Count each flop at its scan twin's size before the swap, as the outline does.
        size_master = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master) if stage == "floorplan" else master
        if size_master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[size_master]
        if master in MACROS:
            area["macro"] += width * height
            continue
        if status is None:
            unplaced += 1
        if netlist.PHYSICAL.match(master):
            area["physical"] += width * height
        elif netlist.SPARE.match(instance.replace("\\", "")):
            area["spare"] += width * height
        else:
            area["logic"] += width * height
    if missing:
        failures.append(f"{path}: no size for {', '.join(sorted(missing))}")
    if stage == "layout" and unplaced:
        failures.append(f"{path}: {unplaced} cells not placed")
    share = area["logic"] / row_area
    spare_share = area["spare"] / row_area
    left = min(row[1] for row in rows)
    bottom = min(row[2] for row in rows)
    right = max(row[1] + row[3] * sites[row[0]][0] for row in rows)
    top = max(row[2] + row[4] * sites[row[0]][1] for row in rows)
    core_area = (right - left) * (top - bottom)
    print(f"{name} at the {stage}: {len(rows)} rows of {row_area:.1f} um2, cells {area['logic']:.1f} um2, "
          f"spares {area['spare']:.1f} um2, taps {area['physical']:.1f} um2, macros {area['macro']:.1f} um2 "
          f"outside the rows")
    print(f"  {100 * share:.2f}% of the rows without spares, spares {100 * spare_share:.2f}% beside, "
          f"{100 * (area['logic'] + area['spare'] + area['physical']) / row_area:.2f}% with spares and taps; "
          f"core {core_area:.1f} um2, {100 * (area['logic'] + area['macro']) / core_area:.2f}% with macros")
    return name, share, row_area, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="DEF of a placed, routed or final stage")
    parser.add_argument("--floorplan", help="the level's floorplan DEF, which sets the outline")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro (the tile's abstract)")
    args = parser.parse_args()
    netlist.run_header("utilization", [args.def_file] + ([args.floorplan] if args.floorplan else []) + args.lef)
    failures = []
    try:
        sizes, _ = netlist.read_lef(netlist.CELL_LEFS + [netlist.RAM_LEF] + args.lef)
        name, share, row_area, area = utilization(args.def_file, "layout", sizes, failures)
        if args.floorplan:
            plan_name, plan_share, plan_area, _ = utilization(args.floorplan, "floorplan", sizes, failures)
    except netlist.NetlistError as error:
        netlist.fail(str(error))

    level = "tile" if name == TILE else "top"
    if args.floorplan:
        if plan_name != name:
            failures.append(f"the floorplan is of {plan_name}, not {name}")
        if abs(plan_area - row_area) > 0.001 * plan_area:
            failures.append(f"rows cover {row_area:.1f} um2, the floorplan's {plan_area:.1f} um2")
        if name == TILE:
            netlist.figure("utilization_pct_tile_floorplan", f"{100 * plan_share:.2f}",
                           f"target {100 * TILE_TARGET:.0f}, without spares, which the placed rows add "
                           f"{100 * area['spare'] / row_area:.2f}% to")
            if abs(plan_share - TILE_TARGET) > TOLERANCE:
                failures.append(f"tile utilization at the floorplan {100 * plan_share:.2f}%, "
                                f"not within {100 * TOLERANCE:.0f} point of {100 * TILE_TARGET:.0f}%")
        else:
            netlist.figure("utilization_pct_top_floorplan", f"{100 * plan_share:.2f}")
    elif name == TILE:
        failures.append("no floorplan DEF given, so the tile's target is not checked")
    netlist.figure(f"utilization_pct_{level}", f"{100 * share:.2f}", f"without spares, ceiling {100 * CEILING:.0f}")
    spare_share = area["spare"] / row_area
    spare_of_cells = area["spare"] / area["logic"] if area["logic"] else 0.0
    netlist.figure(f"spare_utilization_pct_{level}", f"{100 * spare_share:.2f}",
                   f"{area['spare']:.1f} um2, {100 * spare_of_cells:.2f}% of the cell area")
    if share + spare_share > CEILING:
        failures.append(f"{name} utilization {100 * (share + spare_share):.2f}% with spares over {100 * CEILING:.0f}%")
    low, high = SPARE_SHARE
    if not low <= spare_of_cells <= high:
        failures.append(f"{name} spare cells {100 * spare_of_cells:.2f}% of the cell area, "
                        f"not within {100 * low:.1f} to {100 * high:.1f}%")
    if name == TILE and share < TILE_TARGET - TOLERANCE:
        failures.append(f"{name} utilization {100 * share:.2f}% under the target, so the outline is too large")
    for failure in failures:
        print(f"FAIL {failure}")
    print("utilization check: " + ("FAIL" if failures else "pass"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
