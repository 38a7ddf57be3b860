#!/usr/bin/env python3
"""Four-state reset simulation of a level"""

import argparse
import glob
import os
import re
import shlex
import sys

import cell_models
import netlist

TILE = "bfn_tile"
TOP = "hoya_bfn"
RAM = "fakeregfile_64x64"
RAM_MODEL = "macro/fakeregfile_64x64.sv"
GATE_MODEL = "tb/cells/icg_model.sv"
BENCH = {TILE: "tb/xcheck/xreset_tile_tb.sv", TOP: "tb/xcheck/xreset_top_tb.sv"}


def rtl_files(root):
    rtl = os.path.join(root, "rtl")
    package = os.path.join(rtl, "bfn_pkg.sv")
    files = [package] + sorted(set(glob.glob(os.path.join(rtl, "bfn_*.sv"))) - {package}) + [os.path.join(rtl, "hoya_bfn.sv")]
    return files + [RAM_MODEL, GATE_MODEL]


def netlist_files(args, work):
    paths = [args.netlist] + ([args.tile] if args.level == TOP else [])
    masters = set()
    for path in paths:
        for module in netlist.read_netlist(path).values():
            masters |= {master for _, master, _ in module.instances}
    masters -= {TILE, RAM}
    models = os.path.join(work, "cells.v")
    missing = cell_models.write_models(masters, models)
    if missing:
        netlist.fail(f"no simulation model for {', '.join(missing)}")
    files = [models]
    if args.level == TOP:
        files += [args.tile, RAM_MODEL]
    return files + [args.netlist]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=(TILE, TOP))
    parser.add_argument("--netlist", help="netlist of the level; the RTL when left out")
    parser.add_argument("--tile", help="tile netlist (for the top's netlist)")
    parser.add_argument("--simulator", help="command with {top} and {files}")
    parser.add_argument("--work", default="build/checks/xreset")
    parser.add_argument("--sources", default=".", help="folder that holds rtl/ and tb/xcheck/")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    source = "netlist" if args.netlist else "rtl"
    inputs = [args.netlist] + ([args.tile] if args.level == TOP else []) if args.netlist else [
        os.path.join(args.sources, "rtl/")]
    netlist.run_header(f"four-state reset of {args.level} ({source})", inputs)
    if not args.simulator:
        netlist.fail("no simulator command given")
    if args.netlist and args.level == TOP and not args.tile:
        netlist.fail("the top's netlist needs --tile")

    work = os.path.abspath(os.path.join(args.work, f"{args.level}_{source}"))
    os.makedirs(work, exist_ok=True)
    try:
        files = netlist_files(args, work) if args.netlist else rtl_files(args.sources)
    except netlist.NetlistError as error:
        netlist.fail(str(error))
    bench = os.path.join(args.sources, BENCH[args.level])
    files.append(bench)
    for path in files:
        if not os.path.isfile(path):
            netlist.fail(f"no file {path}")
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    top = os.path.splitext(os.path.basename(BENCH[args.level]))[0]
    command = shlex.split(args.simulator.format(top=top, files=file_list))
    print(f"simulating {top} on the {source}", flush=True)
    log_path = os.path.join(work, "simulation.log")
    code, lines = netlist.simulate(command, work, log_path, args.timeout, ("xreset:", "XRESET"))

    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\S+) (\d+)$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    verdicts = [line for line in lines if line in ("XRESET PASS", "XRESET FAIL") or "XRESET FAIL" in line]
    failures = []
    if code != 0:
        failures.append(f"simulator exit {code}, see {log_path}")
    if "xreset_unknown_samples" not in figures:
        failures.append(f"no figures printed, see {log_path}")
    elif figures["xreset_unknown_samples"]:
        failures.append(f"{figures['xreset_unknown_samples']} samples with unknown control outputs")
    if figures.get("xreset_ring_wrong_bits"):
        failures.append(f"ring read back differs from its reset value in {figures['xreset_ring_wrong_bits']} bits")
    if verdicts != ["XRESET PASS"]:
        failures.append(f"bench verdict {verdicts or 'missing'}")
    netlist.figure(f"xreset_unknown_samples_{'tile' if args.level == TILE else 'top'}_{source}",
                   figures.get("xreset_unknown_samples", "none"))
    if failures:
        for line in lines[-15:]:
            if line and not line.startswith(("xreset:", "FIGURE")):
                print(f"  | {line}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"four-state reset check ({args.level}, {source}): " + ("FAIL" if failures else "pass"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
