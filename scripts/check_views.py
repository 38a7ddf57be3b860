#!/usr/bin/env python3
"""Timing views against the layouts they were written from"""

import argparse
import csv
import os
import re
import sys

from power_ratio import CheckError, provenance, reason, run, tool

TILES = [f"u_tile{k}" for k in range(8)]
CLASSES = ["setup", "hold", "clock-to-output"]

# How far a view may be optimistic or pessimistic at a port, in ps, as the
# integration notes derive them (Hand-off views, Timing model)
OPTIMISTIC = 5.0
PESSIMISTIC = 15.0


def step(text):
    print(f"views: {text}", flush=True)


def ports(netlist, design):
    """Port declarations of the design's module, in netlist order"""
    found = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                inside = re.match(rf"module\s+{re.escape(design)}\b", text) is not None
                continue
            match = re.match(r"(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_]\w*)\s*;", text)
            if match:
                found.append(match.groups())
            elif found and text and not text.endswith(",") and not text.endswith(");"):
                break
    if not found:
        raise CheckError(f"no ports of {design} in {netlist}")
    return found


def write_wrapper(declarations, design, path):
    """A module with the design's ports around one instance of its view"""
    names = [name for _, _, name in declarations]
    with open(path, "w") as handle:
        handle.write(f"module {design}_view_wrapper ({', '.join(names)});\n")
        for direction, width, name in declarations:
            handle.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        handle.write(f"  {design} u_view ({', '.join(f'.{name}({name})' for name in names)});\n")
        handle.write("endmodule\n")
    return f"{design}_view_wrapper"


def write_constraints(source, path):
    """Copy of the constraints without driving cells and the budget procedure"""
    with open(source) as handle:
        lines = handle.read().splitlines()
    kept = [line for line in lines
            if not line.strip().startswith("set_driving_cell") and not re.match(r"\s*source\s+\S*sdc\.tcl", line)]
    with open(path, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    return len(lines) - len(kept)


def read_result(path, log):
    """{port: (clock, {arc: value})}, with the arcs of each port"""
    if not os.path.isfile(path):
        raise CheckError(f"no result {path}, see {log}")
    with open(log) as handle:
        written = re.search(r"^views: (\d+) ports written", handle.read(), re.MULTILINE)
    if not written:
        raise CheckError(f"no port count in {log}")
    found = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[2] in ("untimed", "unclocked"):
                found[fields[0]] = (fields[2], {})
                continue
            if len(fields) != 7 or fields[3] not in ("setup", "late") or fields[5] not in ("hold", "early"):
                raise CheckError(f"cannot read {line.strip()!r} in {path}")
            arcs = {}
            for arc, value in zip(fields[3::2], fields[4::2]):
                arcs[arc] = None if value == "-" else float(value)
            found[fields[0]] = (fields[2], arcs)
    if len(found) != int(written.group(1)):
        raise CheckError(f"{len(found)} ports in {path}, but the session wrote {written.group(1)}")
    return found


def optimism(arc, view, layout):
    """How much the view promises more than the layout gives, in ps"""
    if arc == "early":
        return view - layout
    return layout - view


def compare(level, corner, view, layout, out):
    """Worst optimism and pessimism by class, the ports left out, and faults"""
    faults = []
    if set(view) != set(layout):
        only = sorted(set(view) ^ set(layout))
        raise CheckError(f"{level} {corner}: the view and the layout differ in ports ({', '.join(only[:5])})")
    worst = {name: {"optimistic": (0.0, "-"), "pessimistic": (0.0, "-"), "count": 0} for name in CLASSES}
    skipped = []
    rows = []
    for port in sorted(view):
        view_clock, view_arcs = view[port]
        layout_clock, layout_arcs = layout[port]
        if layout_clock in ("untimed", "unclocked"):
            skipped.append(f"{port} ({layout_clock} in the layout)")
            if view_arcs:
                faults.append(f"{level} {corner} {port}: the view has arcs that the layout lacks")
            continue
        if view_clock in ("untimed", "unclocked"):
            faults.append(f"{level} {corner} {port}: the view has no arc, the layout is timed by {layout_clock}")
            continue
        if view_clock != layout_clock:
            faults.append(f"{level} {corner} {port}: view timed by {view_clock}, layout by {layout_clock}")
        for arc, layout_value in layout_arcs.items():
            view_value = view_arcs.get(arc)
            if (view_value is None) != (layout_value is None):
                side = "view" if view_value is None else "layout"
                faults.append(f"{level} {corner} {port}: no {arc} value in the {side}")
                continue
            if view_value is None:
                continue
            name = "clock-to-output" if arc in ("late", "early") else arc
            excess = optimism(arc, view_value, layout_value)
            rows.append([port, arc, f"{view_value:.2f}", f"{layout_value:.2f}", f"{excess:.2f}"])
            entry = worst[name]
            entry["count"] += 1
            if excess > entry["optimistic"][0]:
                entry["optimistic"] = (excess, f"{port} {arc}")
            if -excess > entry["pessimistic"][0]:
                entry["pessimistic"] = (-excess, f"{port} {arc}")
            if excess > OPTIMISTIC:
                faults.append(f"{level} {corner} {name} {port}: view {view_value:.2f} ps, layout {layout_value:.2f} ps, "
                              f"optimistic by {excess:.2f} ps")
            elif -excess > PESSIMISTIC:
                faults.append(f"{level} {corner} {name} {port}: view {view_value:.2f} ps, layout {layout_value:.2f} ps, "
                              f"pessimistic by {-excess:.2f} ps")
    with open(out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "arc", "view_ps", "layout_ps", "optimism_ps"])
        writer.writerows(rows)
    for name in CLASSES:
        if worst[name]["count"] == 0:
            faults.append(f"{level} {corner}: no {name} arc compared")
    return worst, skipped, faults


def session(side, level, corner, files, args):
    """Run one timing session and read its ports"""
    name = f"{level}_{corner}_{side}"
    log = os.path.join(args.out, f"{name}.log")
    result = os.path.join(args.out, f"{name}.txt")
    if os.path.exists(result):
        os.remove(result)
    env = dict(os.environ,
               CHECK_CORNER=corner,
               CHECK_SIDE=side,
               CHECK_TOP=files[f"{side}_top"],
               CHECK_RESULT=result,
               CHECK_LIBERTY=files[f"{side}_liberty"],
               CHECK_NETLISTS=" ".join(files[f"{side}_netlists"]),
               CHECK_SPEF=files.get("spef", ""),
               CHECK_TILE_SPEF=files.get("tile_spef", ""),
               CHECK_TILE_INSTANCES=" ".join(files.get("tiles", [])),
               CHECK_SDC=files["sdc"],
               CHECK_DATA_SLEW=str(args.data_slew),
               CHECK_CLOCK_SLEW=str(args.clock_slew))
    code = run(f"{tool('ANALYSIS_TIMER')} flow/checks/views.tcl", log, env=env, timeout=args.timeout)
    if code != 0:
        raise CheckError(f"{level} {corner} {side} session failed: {reason(log)}")
    return read_result(result, log)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-lib", required=True, help="holds {corner}")
    parser.add_argument("--block-lib", required=True, help="holds {corner}")
    parser.add_argument("--tile-sdc", default="constraints/bfn_tile_func.sdc")
    parser.add_argument("--block-sdc", default="constraints/hoya_bfn_func.sdc")
    parser.add_argument("--levels", nargs="+", default=["tile", "block"], choices=["tile", "block"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--data-slew", type=float, default=30.0, help="ps at every data input")
    parser.add_argument("--clock-slew", type=float, default=30.0, help="ps at every clock port")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each session")
    args = parser.parse_args()

    # Gather the inputs of each level
    os.makedirs(args.out, exist_ok=True)
    levels = {}
    if "tile" in args.levels:
        levels["tile"] = dict(design="bfn_tile", netlist=args.tile_netlist, source_sdc=args.tile_sdc,
                              layout_netlists=[args.tile_netlist], spef=args.tile_spef, lib=args.tile_lib)
    if "block" in args.levels:
        levels["block"] = dict(design="hoya_bfn", netlist=args.top_netlist, source_sdc=args.block_sdc,
                               layout_netlists=[args.tile_netlist, args.top_netlist], spef=args.top_spef,
                               tile_spef=args.tile_spef, tiles=TILES, lib=args.block_lib)
    inputs = []
    for level in levels.values():
        inputs += [level["netlist"], level["source_sdc"], level["spef"]] + level["layout_netlists"]
        inputs += [level["lib"].format(corner=corner) for corner in args.corners]
        if "tile_spef" in level:
            inputs.append(level["tile_spef"])
    inputs = list(dict.fromkeys(inputs))
    for path in inputs:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    origin = provenance(inputs)

    # Time each level's layout and its view at each corner
    results = {}
    faults = []
    skipped = {}
    for level, files in levels.items():
        declarations = ports(files["netlist"], files["design"])
        wrapper = os.path.join(args.out, f"{level}_wrapper.v")
        wrapper_top = write_wrapper(declarations, files["design"], wrapper)
        files["sdc"] = os.path.join(args.out, f"{level}.sdc")
        dropped = write_constraints(files["source_sdc"], files["sdc"])
        step(f"{level}: {len(declarations)} port groups of {files['design']}, {dropped} lines left out of "
             f"{files['source_sdc']}")
        for corner in args.corners:
            files.update(view_top=wrapper_top, view_liberty=files["lib"].format(corner=corner), view_netlists=[wrapper],
                         layout_top=files["design"], layout_liberty="")
            step(f"{level} {corner}: timing the view")
            view = session("view", level, corner, files, args)
            step(f"{level} {corner}: timing the layout")
            layout = session("layout", level, corner, files, args)
            table = os.path.join(args.out, f"{level}_{corner}.csv")
            worst, left_out, found = compare(level, corner, view, layout, table)
            results[(level, corner)] = worst
            skipped[level] = left_out
            faults += found
            step(f"{level} {corner}: " + ", ".join(
                f"{name} {worst[name]['optimistic'][0]:.2f} optimistic {worst[name]['pessimistic'][0]:.2f} pessimistic"
                for name in CLASSES) + f" ps, table {table}")

    # Report the worst difference of each class
    print()
    print("Timing views against their layouts, worst difference in ps by level, corner and class of arc")
    for line in origin:
        print(f"  {line}")
    print(f"  ports driven at {args.data_slew:g} ps (data) and {args.clock_slew:g} ps (clocks); limits "
          f"{OPTIMISTIC:g} ps optimistic, {PESSIMISTIC:g} ps pessimistic")
    print(f"  {'level':<7}{'corner':<8}{'class':<17}{'arcs':>6}{'optimistic':>12}{'pessimistic':>13}  worst ports")
    for (level, corner), worst in results.items():
        for name in CLASSES:
            entry = worst[name]
            print(f"  {level:<7}{corner:<8}{name:<17}{entry['count']:>6}{entry['optimistic'][0]:>12.2f}"
                  f"{entry['pessimistic'][0]:>13.2f}  {entry['optimistic'][1]}, {entry['pessimistic'][1]}")
    for level, left_out in skipped.items():
        if left_out:
            print(f"  {level}: not compared: {', '.join(left_out)}")
    if faults:
        groups = {}
        for fault in faults:
            groups.setdefault(" ".join(fault.split()[:3]), []).append(fault)
        for key, found in groups.items():
            found.sort(key=lambda fault: -float(re.search(r"by ([\d.]+) ps$", fault).group(1))
                       if re.search(r"by ([\d.]+) ps$", fault) else -1e9)
            for fault in found[:5]:
                print(f"  {fault}")
            if len(found) > 5:
                print(f"  {key}: {len(found) - 5} more, see the tables in {args.out}")
        print(f"VIEWS FAIL: {len(faults)} arcs beyond the limits or missing")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"VIEWS FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"VIEWS FAIL: the check crashed: {error!r}")
        sys.exit(1)
