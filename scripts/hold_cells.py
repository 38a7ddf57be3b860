#!/usr/bin/env python3
"""Hold cells of a level by source and load"""

import argparse
import re
import sys

import netlist

HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^HB\d")
TILE = "bfn_tile"
RAM = "fakeregfile_64x64"
PORT_GROUPS = [
    ("west data ports", re.compile(r"^west_")),
    ("control ports", re.compile(r"^(ctrl_i|ctrl_upd_i|stg_ctrl_i)")),
    ("scan ports", re.compile(r"^scan_")),
    ("ring ports", re.compile(r"^ring_")),
    ("reset ports", re.compile(r"_rst_n$")),
]


def port_group(bit):
    for group, pattern in PORT_GROUPS:
        if pattern.search(bit):
            return group
    return "other ports"


def step(text):
    print(f"hold cells: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist of the level")
    parser.add_argument("--tile-netlist", help="tile netlist, for the tile's pin directions at the top")
    parser.add_argument("--max-cells", type=int, help="fail above this many hold cells in the level")
    parser.add_argument("--tile-cells", type=int, help="hold cells of one tile, for the block's count")
    parser.add_argument("--max-block", type=int, help="fail above this many hold cells in eight tiles and the top")
    args = parser.parse_args()

    sizes, directions = netlist.read_lef(netlist.CELL_LEFS + [netlist.RAM_LEF])
    directions = netlist.lef_bus_directions(directions)
    if args.tile_netlist:
        tile_modules = netlist.read_netlist(args.tile_netlist)
        if TILE not in tile_modules:
            netlist.fail(f"{args.tile_netlist} holds no {TILE}")
        directions[TILE] = netlist.module_directions(tile_modules[TILE])
    step(f"reading {args.netlist}")
    module = netlist.level_module(netlist.read_netlist(args.netlist), args.netlist)
    wiring = netlist.Connectivity(module, directions)
    if wiring.unknown:
        netlist.fail(f"{args.netlist}: no pin directions for {', '.join(sorted(wiring.unknown))}")
    masters = {name: master for name, master, _ in module.instances}
    connections = {name: pins for name, _, pins in module.instances}

    def is_chain_buffer(name):
        master = masters.get(name, "")
        return bool(netlist.BUFFER.match(master))

    def is_hold(name):
        if netlist.SPARE.match(name):
            return False
        return bool(HOLD_NAME.match(name)) or bool(DELAY_CELL.match(masters.get(name, "")))

    # Walk back through buffers to the source of a cell's input
    def source(name):
        seen = 0
        net = wiring.net(connections[name]["A"][0])
        while seen < 1000:
            seen += 1
            driver = wiring.driver.get(net)
            if driver is None:
                return "undriven"
            if driver[0] == "port":
                return port_group(driver[1])
            _, cell, pin, master = driver
            if master == TILE:
                return "tile outputs"
            if master == RAM:
                return "SRAM outputs"
            if netlist.FLOP.match(master):
                return "top registers"
            if not is_chain_buffer(cell):
                return cone(cell) + " via logic"
            net = wiring.net(connections[cell]["A"][0])
        return "loop"

    # Name the startpoints in the fan-in of a logic cell, ports first
    # because their zero minimum delay is what hold repair meets
    def cone(name):
        found = set()
        todo = [name]
        seen = set()
        while todo and len(seen) < 2000:
            cell = todo.pop()
            if cell in seen:
                continue
            seen.add(cell)
            for pin, bits in connections[cell].items():
                if directions.get(masters[cell], {}).get(pin) != "input":
                    continue
                for bit in bits:
                    if bit.startswith("'"):
                        continue
                    driver = wiring.driver.get(wiring.net(bit))
                    if driver is None:
                        continue
                    if driver[0] == "port":
                        found.add(port_group(driver[1]))
                        continue
                    _, other, _, master = driver
                    if master == TILE:
                        found.add("tile outputs")
                    elif master == RAM:
                        found.add("SRAM outputs")
                    elif netlist.FLOP.match(master):
                        found.add("top registers")
                    else:
                        todo.append(other)
        for kind in [group for group, _ in PORT_GROUPS] + ["other ports", "tile outputs", "SRAM outputs",
                                                           "top registers"]:
            if kind in found:
                return kind
        return "constants"

    # Walk forward through buffers to the loads of a cell's output
    def loads(name):
        kinds = set()
        todo = [wiring.net(connections[name]["Y"][0])]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for end in wiring.loads.get(net, []):
                if end[0] == "port":
                    kinds.add("output ports")
                    continue
                cell, pin, master = end
                if master == TILE:
                    kinds.add("tile inputs")
                elif master == RAM:
                    kinds.add("SRAM inputs")
                elif netlist.FLOP.match(master):
                    kinds.add("top registers")
                elif netlist.GATE.match(master):
                    kinds.add("clock gate enables")
                elif is_chain_buffer(cell):
                    todo.append(wiring.net(connections[cell]["Y"][0]))
                else:
                    kinds.add("top logic")
        if not kinds:
            return "no load"
        return " and ".join(sorted(kinds))

    # Count each hold cell under the source and load of its chain
    step("tracing every hold cell to its source and load")
    classes = {}
    total = 0
    total_area = 0.0
    for name, master, pins in module.instances:
        if not is_hold(name):
            continue
        if "A" not in pins or "Y" not in pins:
            netlist.fail(f"hold cell {name} ({master}) has no A or Y pin")
        width, height = sizes.get(master, (None, None))
        if width is None:
            netlist.fail(f"no size for {master}")
        area = width * height
        key = (source(name), loads(name))
        entry = classes.setdefault(key, [0, 0.0, {}])
        entry[0] += 1
        entry[1] += area
        entry[2][master] = entry[2].get(master, 0) + 1
        total += 1
        total_area += area
    own = sum(1 for name, master, _ in module.instances
              if not netlist.PHYSICAL.match(master) and master not in (TILE, RAM) and not netlist.SPARE.match(name))
    spares = sum(1 for name, _, _ in module.instances if netlist.SPARE.match(name))

    print()
    print(f"Hold cells of {module.name}: {total} of {own} own cells, {total_area:.1f} um2 "
          f"({spares} spare cells apart)")
    print(f"  {'source':<30}{'load':<40}{'cells':>8}{'area um2':>10}  masters")
    # The tile has no top: its own registers and logic go by their plain names.
    if module.name != "hoya_bfn":
        classes = {(origin.replace("top ", ""), load.replace("top ", "")): entry
                   for (origin, load), entry in classes.items()}
    for (origin, load), (count, area, kinds) in sorted(classes.items(), key=lambda item: -item[1][0]):
        masters_text = ", ".join(f"{kind} {number}" for kind, number in sorted(kinds.items()))
        print(f"  {origin:<30}{load:<40}{count:>8}{area:>10.1f}  {masters_text}")
    by_source = {}
    for (origin, load), (count, area, kinds) in classes.items():
        by_source[origin] = by_source.get(origin, 0) + count
    print("  by source: " + ", ".join(f"{origin} {count}" for origin, count in
                                       sorted(by_source.items(), key=lambda item: -item[1])))

    # Classes of the clock plan: behind the data and control ports, from
    # tile outputs to the registers and to the SRAMs, and the rest
    by_class = {"ports": [0, 0.0], "tile outputs to registers": [0, 0.0], "tile outputs to SRAMs": [0, 0.0],
                "elsewhere": [0, 0.0]}
    for (origin, load), (count, area, kinds) in classes.items():
        if origin.startswith(("west data ports", "control ports")):
            kind = "ports"
        elif origin.startswith("tile outputs"):
            kind = "tile outputs to SRAMs" if "SRAM inputs" in load else "tile outputs to registers"
        else:
            kind = "elsewhere"
        by_class[kind][0] += count
        by_class[kind][1] += area
    print("  by class: " + ", ".join(f"{kind} {count} ({area:.1f} um2)"
                                      for kind, (count, area) in by_class.items()))

    # Hold the counts to their targets
    status = 0
    if args.max_cells is not None:
        verdict = "pass" if total <= args.max_cells else "FAIL"
        print(f"hold cells: {module.name} {total}, at most {args.max_cells}: {verdict}")
        status |= verdict != "pass"
    if args.max_block is not None:
        if args.tile_cells is None:
            netlist.fail("--max-block needs --tile-cells")
        block = 8 * args.tile_cells + total
        verdict = "pass" if block <= args.max_block else "FAIL"
        print(f"hold cells: block {block} (8 x {args.tile_cells} + {total}), at most {args.max_block}: {verdict}")
        status |= verdict != "pass"
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except netlist.NetlistError as error:
        netlist.fail(str(error))
