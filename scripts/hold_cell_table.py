#!/usr/bin/env python3
"""Delay, area and leakage of the library's hold and small buffer cells"""

import argparse
import gzip
import os
import re
import sys

VTS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CORNERS = ["FF", "TT", "SS"]
CELLS = ["HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67", "BUFx2"]


def step(text):
    print(f"hold cell table: {text}", flush=True)


def fail(text):
    print(f"hold cell table: FAIL {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_cells(path):
    with gzip.open(path, "rt") as file:
        text = file.read()
    cells = {}
    for match in re.finditer(r"\n\s*cell \((\w+)\) \{", text):
        start = match.end()
        end = text.find("\n  cell (", start)
        cells[match.group(1)] = text[start:end if end > 0 else len(text)]
    return cells


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\\"]+", text) if value]


def table(body, name):
    match = re.search(name + r"\s*\(\w+\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);"
                      r"\s*values\s*\(([^;]+)\);", body)
    if not match:
        return None
    rows = numbers(match.group(1))
    columns = numbers(match.group(2))
    values = numbers(match.group(3))
    if len(values) != len(rows) * len(columns):
        return None
    return rows, columns, [values[i * len(columns):(i + 1) * len(columns)] for i in range(len(rows))]


def between(axis, value):
    for i in range(1, len(axis)):
        if value <= axis[i] or i == len(axis) - 1:
            return i - 1, (value - axis[i - 1]) / (axis[i] - axis[i - 1])
    return 0, 0.0


def look_up(lut, slew, load):
    rows, columns, values = lut
    i, a = between(rows, slew)
    j, b = between(columns, load)
    top = values[i][j] + b * (values[i][j + 1] - values[i][j])
    bottom = values[i + 1][j] + b * (values[i + 1][j + 1] - values[i + 1][j])
    return top + a * (bottom - top)


def figures(body, slew, load):
    area = re.search(r"area : ([\d.]+)", body)
    leakage = re.search(r"leakage_power \(\) \{\s*value : ([\d.]+);\s*related_pg_pin : VDD;", body)
    capacitance = re.search(r"pin \(A\) \{[^}]*?\bcapacitance : ([\d.]+);", body, re.S)
    delays = [table(body, name) for name in ("cell_rise", "cell_fall")]
    if not (area and leakage and capacitance) or None in delays:
        return None
    delay = sum(look_up(lut, slew, load) for lut in delays) / 2
    return float(area.group(1)), float(leakage.group(1)), float(capacitance.group(1)), delay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--libs", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/lib/NLDM"))
    parser.add_argument("--slew", type=float, default=15.0, help="input slew in ps")
    parser.add_argument("--wire", type=float, default=0.5, help="wire load in fF beside the next cell's pin")
    args = parser.parse_args()

    # Read the three corners of each threshold
    found = {}
    for suffix, vt in VTS.items():
        for corner in CORNERS:
            path = os.path.join(args.libs, f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz")
            if not os.path.exists(path):
                fail(f"no {path}")
            step(f"reading {os.path.basename(path)}")
            cells = read_cells(path)
            for cell in CELLS:
                name = f"{cell}_ASAP7_75t_{suffix}"
                if name not in cells:
                    fail(f"{name} missing from {path}")
                found[(name, corner)] = cells[name]

    # Load each cell with the input of one like it and a short wire
    print()
    print(f"Delay at {args.slew:g} ps input slew into the next such cell and {args.wire:g} fF of wire, "
          "mean of rise and fall; leakage at TT")
    print(f"{'cell':<22}{'area um2':>9}{'leak nW':>9}{'FF ps':>8}{'TT ps':>8}{'SS ps':>8}"
          f"{'FF ps/um2':>11}{'FF ps/nW':>10}")
    for suffix in VTS:
        for cell in CELLS:
            name = f"{cell}_ASAP7_75t_{suffix}"
            delays = {}
            for corner in CORNERS:
                result = figures(found[(name, corner)], args.slew, 0.0)
                if result is None:
                    fail(f"cannot read the figures of {name} at {corner}")
                area, _, capacitance, _ = result
                delays[corner] = figures(found[(name, corner)], args.slew, capacitance + args.wire)[3]
            area, leakage, _, _ = figures(found[(name, "TT")], args.slew, 1.0)
            leakage_nw = leakage / 1000
            print(f"{name:<22}{area:>9.4f}{leakage_nw:>9.3f}{delays['FF']:>8.1f}{delays['TT']:>8.1f}"
                  f"{delays['SS']:>8.1f}{delays['FF'] / area:>11.0f}{delays['FF'] / leakage_nw:>10.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
