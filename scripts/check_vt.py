#!/usr/bin/env python3
"""Share of SLVT cells by level"""

import argparse
import sys

import netlist

LIMIT = 0.25
TILE = "bfn_tile"
TILE_COUNT = 8
MACROS = (TILE, "fakeregfile_64x64")
FLAVOURS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))


def count(path):
    print(f"reading {path}", flush=True)
    module = netlist.level_module(netlist.read_netlist(path), path)
    counts = {label: 0 for _, label in FLAVOURS}
    unknown = {}
    spares = 0
    for name, master, _ in module.instances:
        if master in MACROS or netlist.PHYSICAL.match(master):
            continue
        if netlist.SPARE.match(name):
            spares += 1
            continue
        for suffix, label in FLAVOURS:
            if master.endswith(suffix):
                counts[label] += 1
                break
        else:
            unknown[master] = unknown.get(master, 0) + 1
    return module.name, counts, unknown, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tile", help="tile netlist")
    parser.add_argument("top", help="top netlist")
    args = parser.parse_args()
    netlist.run_header("SLVT share of cells", [args.tile, args.top])
    try:
        levels = [count(args.tile), count(args.top)]
    except netlist.NetlistError as error:
        netlist.fail(str(error))

    failures = []
    block = {label: 0 for _, label in FLAVOURS}
    for name, counts, unknown, spares in levels:
        total = sum(counts.values())
        if unknown:
            failures.append(f"{name}: cells of no known flavour: {', '.join(sorted(unknown))}")
        if total == 0:
            failures.append(f"{name}: no cells found")
            continue
        weight = TILE_COUNT if name == TILE else 1
        for label in counts:
            block[label] += weight * counts[label]
        shares = ", ".join(f"{label} {counts[label]} ({100 * counts[label] / total:.1f}%)" for label in counts)
        print(f"{name}: {total} cells, {shares}; {spares} spare cells apart")
        share = counts["SLVT"] / total
        netlist.figure(f"slvt_cells_pct_{'tile' if name == TILE else 'top'}", f"{100 * share:.2f}",
                       f"limit {100 * LIMIT:.0f}")
        if share > LIMIT:
            failures.append(f"{name}: SLVT share {100 * share:.2f}% over {100 * LIMIT:.0f}%")
    total = sum(block.values())
    if total:
        share = block["SLVT"] / total
        print(f"block (tile x {TILE_COUNT} + top): {total} cells, {block['SLVT']} SLVT")
        netlist.figure("slvt_cells_pct_block", f"{100 * share:.2f}", f"limit {100 * LIMIT:.0f}")
        if share > LIMIT:
            failures.append(f"block SLVT share {100 * share:.2f}% over {100 * LIMIT:.0f}%")
    for failure in failures:
        print(f"FAIL {failure}")
    print("SLVT check: " + ("FAIL" if failures else "pass"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
