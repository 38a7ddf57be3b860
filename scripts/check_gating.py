#!/usr/bin/env python3
"""Share of flops behind clock gates"""

import argparse
import re
import sys

import netlist

TARGET = 0.95
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_PORTS = ("core_clk", "ring_clk")
TILE = "bfn_tile"
TILE_COUNT = 8


def level_figures(path, directions):
    print(f"reading {path}", flush=True)
    module = netlist.level_module(netlist.read_netlist(path), path)
    print(f"tracing the clock of every flop in {module.name}", flush=True)
    wiring = netlist.Connectivity(module, directions)
    if wiring.unknown:
        netlist.fail(f"{path}: no pin directions for {', '.join(sorted(wiring.unknown))}")
    problems = []
    trace = netlist.ClockTracer(module, wiring).trace

    flops = 0
    latches = 0
    # Spare flops stay out of the share. Each must hang on a leaf gate, which
    # in the tile lies below the root gate.
    spare_depth = 2 if module.name == TILE else 1
    spares = 0
    spare_faults = []
    depth_count = {}
    roots = {}
    ungated = []
    for name, master, pins in module.instances:
        if LATCH.match(master):
            latches += 1
        if not netlist.FLOP.match(master):
            continue
        spare = bool(netlist.SPARE.match(name))
        flops += not spare
        clock = pins.get("CLK")
        if not clock or clock[0].startswith("'"):
            problems.append(f"{name} ({master}) has no clock")
            continue
        gates, root, problem = trace(wiring.net(clock[0]))
        if problem:
            problems.append(f"{name}: {problem}")
            continue
        if root not in CLOCK_PORTS:
            problems.append(f"{name}: clock from port {root}")
            continue
        if spare:
            spares += 1
            if gates < spare_depth:
                spare_faults.append(f"{name} behind {gates} gate(s), not a leaf gate")
            continue
        depth_count[gates] = depth_count.get(gates, 0) + 1
        if gates == 0:
            ungated.append(name)
        roots.setdefault(root, [0, 0])
        roots[root][0] += 1
        roots[root][1] += gates > 0
    for name, master, pins in module.instances:
        if master != TILE:
            continue
        clock = pins.get("core_clk")
        if not clock or clock[0].startswith("'"):
            problems.append(f"tile {name} has no clock")
            continue
        gates, root, problem = trace(wiring.net(clock[0]))
        if problem or root != "core_clk":
            problems.append(f"tile {name}: {problem or 'clock from port ' + str(root)}")
    gated = sum(count for gates, count in depth_count.items() if gates > 0)
    below_root = sum(count for gates, count in depth_count.items() if gates > 1)
    tiles = sum(1 for _, master, _ in module.instances if master == TILE)
    return {"name": module.name, "flops": flops, "gated": gated, "below_root": below_root, "latches": latches,
            "depths": depth_count, "roots": roots, "problems": problems, "tiles": tiles,
            "ungated": ungated, "spares": spares, "spare_faults": spare_faults}


def report(figures):
    flops = figures["flops"]
    share = figures["gated"] / flops if flops else 0.0
    print(f"{figures['name']}: {flops} flops, {figures['gated']} behind a clock gate ({100 * share:.2f}%)")
    for gates in sorted(figures["depths"]):
        print(f"  {figures['depths'][gates]:6d} flops behind {gates} gate(s)")
    for root, (count, gated) in sorted(figures["roots"].items()):
        print(f"  {root}: {count} flops, {gated} gated")
    groups = {}
    for name in figures["ungated"]:
        group = re.sub(r"\[\d+\]", "[*]", name.split("$")[0])
        groups[group] = groups.get(group, 0) + 1
    for group, count in sorted(groups.items())[:20]:
        print(f"  ungated: {count:4d} x {group}")
    print(f"  {figures['spares']} spare flops apart, {figures['spares'] - len(figures['spare_faults'])} on a leaf gate")
    for fault in figures["spare_faults"][:10]:
        print(f"  spare: {fault}")
    if figures["latches"]:
        print(f"  {figures['latches']} latches, not counted")
    for problem in figures["problems"][:20]:
        print(f"  problem: {problem}")
    if len(figures["problems"]) > 20:
        print(f"  ... {len(figures['problems']) - 20} more problems")
    return share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tile", help="tile netlist")
    parser.add_argument("top", help="top netlist, whose tile instances are the tile netlist")
    args = parser.parse_args()
    netlist.run_header("clock gating share", [args.tile, args.top])
    try:
        tile_module = netlist.read_netlist(args.tile)
        sizes, directions = netlist.read_lef(netlist.CELL_LEFS + [netlist.RAM_LEF])
        directions = netlist.lef_bus_directions(directions)
        if TILE not in tile_module:
            netlist.fail(f"{args.tile} holds no module {TILE}")
        directions[TILE] = netlist.module_directions(tile_module[TILE])
        tile = level_figures(args.tile, directions)
        top = level_figures(args.top, directions)
    except netlist.NetlistError as error:
        netlist.fail(str(error))

    failures = []
    tile_share = report(tile)
    top_share = report(top)
    below = tile["below_root"] / tile["flops"] if tile["flops"] else 0.0
    print(f"{TILE}: {tile['below_root']} flops behind a local gate under the root gate ({100 * below:.2f}%)")
    if top["tiles"] != TILE_COUNT:
        failures.append(f"{top['name']} holds {top['tiles']} tiles, not {TILE_COUNT}")
    for figures in (tile, top):
        if figures["problems"]:
            failures.append(f"{figures['name']}: {len(figures['problems'])} flops with an untraced clock")
        if figures["flops"] == 0:
            failures.append(f"{figures['name']}: no flops found")
        if figures["spare_faults"]:
            failures.append(f"{figures['name']}: {len(figures['spare_faults'])} spare flops not on a leaf clock gate")
    block_flops = TILE_COUNT * tile["flops"] + top["flops"]
    block_gated = TILE_COUNT * tile["gated"] + top["gated"]
    block_share = block_gated / block_flops if block_flops else 0.0
    print(f"block: {block_flops} flops, {block_gated} behind a clock gate")
    netlist.figure("gated_flops_pct_tile", f"{100 * tile_share:.2f}")
    netlist.figure("gated_flops_pct_top", f"{100 * top_share:.2f}")
    netlist.figure("gated_flops_pct_block", f"{100 * block_share:.2f}", f"target at least {100 * TARGET:.0f}")
    if block_share < TARGET:
        failures.append(f"block gating share {100 * block_share:.2f}% under {100 * TARGET:.0f}%")
    for failure in failures:
        print(f"FAIL {failure}")
    print("gating check: " + ("FAIL" if failures else "pass"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
