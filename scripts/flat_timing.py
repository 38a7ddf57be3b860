#!/usr/bin/env python3
"""Flat timing of the block with every tile copy"""

import argparse
import os
import re
import sys

from power_ratio import CheckError, provenance, reason, run, tool

TILES = [f"u_tile{k}" for k in range(8)]
CLASSES = ["from_ports", "to_ports", "top", "into_tiles", "out_of_tiles", "tiles"]
CHECKS = [f"{check} {name}" for check in ("setup", "hold") for name in ["all"] + CLASSES]


def step(text):
    print(f"flat: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="may hold {corner}, for one file a corner")
    parser.add_argument("--tile-spef", required=True, help="may hold {corner}, for one file a corner")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--sdc", default="constraints/hoya_bfn_{mode}.sdc", help="holds {mode}")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each corner and mode")
    args = parser.parse_args()

    runs = []
    inputs = [args.top_netlist, args.tile_netlist]
    for corner in args.corners:
        for mode in args.modes:
            files = {"top_spef": args.top_spef.format(corner=corner), "tile_spef": args.tile_spef.format(corner=corner),
                     "sdc": args.sdc.format(mode=mode)}
            runs.append((corner, mode, files))
            inputs += [path for path in files.values() if path not in inputs]
    for path in inputs:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    os.makedirs(args.out, exist_ok=True)
    origin = provenance(inputs)

    # Time each corner and mode
    results = {}
    for corner, mode, files in runs:
        step(f"{corner} {mode}: reading both levels and {len(TILES)} tile copies")
        name = f"{corner}_{mode}"
        log = os.path.join(args.out, f"{name}.log")
        env = dict(os.environ,
                   CHECK_CORNER=corner,
                   CHECK_MODE=mode,
                   CHECK_REPORT=os.path.join(args.out, f"{name}.txt"),
                   CHECK_TILE_INSTANCES=" ".join(TILES),
                   CHECK_TILE_NETLIST=args.tile_netlist,
                   CHECK_TOP_NETLIST=args.top_netlist,
                   CHECK_TOP="hoya_bfn",
                   CHECK_SDC=files["sdc"],
                   CHECK_TOP_SPEF=files["top_spef"],
                   CHECK_TILE_SPEF=files["tile_spef"])
        code = run(f"{tool('ANALYSIS_TIMER')} flow/checks/flat_timing.tcl", log, env=env, timeout=args.timeout)
        with open(log) as handle:
            text = handle.read()
        if code != 0:
            raise CheckError(f"{corner} {mode}: timing failed: {reason(log)}")
        found = {}
        for check, name, value, rest in re.findall(r"^flat: (setup|hold) (\w+) (-?[\d.]+|none)(.*)$", text, re.MULTILINE):
            found[f"{check} {name}"] = (None if value == "none" else float(value), rest.strip())
        clocks = re.search(r"^flat: clocks (\w+)$", text, re.MULTILINE)
        if set(found) != set(CHECKS) or not clocks:
            raise CheckError(f"{corner} {mode}: report lines missing from {log}")
        if found["setup all"][0] is None or found["hold all"][0] is None:
            raise CheckError(f"{corner} {mode}: no timed path in {log}")
        arrivals = re.findall(r"^flat: arrival (.*)$", text, re.MULTILINE)
        if clocks.group(1) == "propagated" and len(arrivals) != 3:
            raise CheckError(f"{corner} {mode}: clock arrival lines missing from {log}")
        results[(corner, mode)] = (found, clocks.group(1), arrivals)
        step(f"{corner} {mode}: setup {found['setup all'][0]} ps, hold {found['hold all'][0]} ps, "
             f"{clocks.group(1)} clocks")

    # Report the slacks by class of path
    print()
    print("Flat timing of hoya_bfn with eight bfn_tile copies, worst slack in ps by class of path")
    for line in origin:
        print(f"  {line}")
    print(f"  {'corner':<8}{'mode':<7}{'check':<7}" + "".join(f"{name:>14}" for name in ["all"] + CLASSES))
    missed = []
    for (corner, mode), (found, clocks, arrivals) in results.items():
        for check in ("setup", "hold"):
            cells = []
            for name in ["all"] + CLASSES:
                slack = found[f"{check} {name}"][0]
                cells.append("-" if slack is None else f"{slack:.1f}")
                if slack is not None and slack < 0:
                    missed.append(f"{corner} {mode} {check} {name} {slack:.1f} ps")
            print(f"  {corner:<8}{mode:<7}{check:<7}" + "".join(f"{cell:>14}" for cell in cells))
    print("  worst path of each class:")
    for (corner, mode), (found, clocks, arrivals) in results.items():
        for key in CHECKS:
            if found[key][0] is not None:
                print(f"    {corner} {mode} {key}: {found[key][0]:.1f} ps, {found[key][1]}")
    print("  mean clock arrival at the registers:")
    for (corner, mode), (found, clocks, arrivals) in results.items():
        for line in arrivals:
            print(f"    {corner} {mode} {line}")
    if any(clocks == "ideal" for found, clocks, arrivals in results.values()):
        print("  note: ideal clocks, because the top's clock port still drives its loads unbuffered")
    if missed:
        print(f"FLAT FAIL: {', '.join(missed)}")
        return 1
    print("FLAT PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FLAT FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FLAT FAIL: the check crashed: {error!r}")
        sys.exit(1)
