#!/usr/bin/env python3
"""Power and drop tables of the power guide"""

import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import struct
import sys
import zlib

TESTS = ["workload", "idle", "quarter"]
TEST_TITLES = {"workload": "Full load", "idle": "Idle", "quarter": "Quarter load"}
LIMITS = {"idle": 0.15, "quarter": 0.40}
CLASSES = [("clock", "Clock tree"), ("register", "Registers"), ("logic", "Logic"), ("hold", "Hold cells")]
RAILS = ["VDD", "VSS"]
SUPPLY = 0.7
SRAM_COUNT = 8
SRAM_SHARE_MW = 2.0
DROP_LIMIT = 3.0
SCALE = 1.25
SHARES = {"tile": 0.5, "top": 1.9}
GATING_TARGET = 95.0
SRAM = re.compile(r"u_stage_ram(\d+)\\?\.u_ram$")


class TableError(Exception):
    pass


def step(text):
    print(f"power-tables: {text}", flush=True)


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:12]


def stamp(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M")


def read_text(path, hint):
    if not os.path.isfile(path):
        raise TableError(f"missing {path}; {hint}")
    with open(path, errors="replace") as handle:
        return handle.read()


def number(pattern, text, source):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise TableError(f"no '{pattern}' in {source}")
    return float(match.group(1))


def inputs_read(text):
    """Files that a timer session names on its 'read' lines"""
    return re.findall(r"^read (\S+)", text, re.MULTILINE)


def hold_to_layout(log, files, hint):
    """Fail when a layout that a check read is newer than the check's log"""
    for path in files:
        if path.endswith(".spef"):
            continue
        if not os.path.isfile(path):
            raise TableError(f"{log} read {path}, which is gone; {hint}")
        if os.path.getmtime(path) > os.path.getmtime(log):
            raise TableError(f"{path} is newer than {log}; {hint}")


# Power check

def read_run(folder, test):
    hint = "run make check-power first"
    log = os.path.join(folder, f"{test}_power.log")
    text = read_text(log, hint)
    result = {
        "log": log,
        "standard_mw": number(r"^power: standard_cells_mw (\S+)", text, log),
        "macros_mw": number(r"^power: macros_mw (\S+)", text, log),
        "annotated_pct": number(r"^power: annotated_pct (\S+)", text, log),
        "period_ps": number(r"^power: core_clk period (\S+) ps", text, log),
        "levels": {name: float(value) for name, value in re.findall(r"^power: level (\S+) (\S+)$", text, re.MULTILINE)},
        "read": [path for path in inputs_read(text) if path.endswith((".v", ".spef"))],
    }

    # Take the measurement window from the bench's FIGURE lines
    bench = read_text(os.path.join(folder, f"{test}_rtl.log"), hint)
    figures = dict(re.findall(r"^FIGURE (\w+) (-?\d+)\s*$", bench, re.MULTILINE))
    starts = [name[:-len("_start_ns")] for name in figures if name.endswith("_start_ns")]
    if len(starts) != 1:
        raise TableError(f"{test}: no single measurement window in {folder}/{test}_rtl.log")
    result["window"] = starts[0]
    result["start_ns"] = int(figures[f"{starts[0]}_start_ns"])
    result["end_ns"] = int(figures[f"{starts[0]}_end_ns"])

    # Sum the class breakdown that the same analysis wrote
    table = os.path.join(folder, f"{test}_power.txt.classes")
    read_text(table, "run make check-power again, which writes the class breakdown")
    classes = {}
    with open(table) as handle:
        for row in csv.DictReader(handle):
            dynamic = float(row["internal_mw"]) + float(row["switching_mw"])
            classes[(row["level"], row["class"])] = {
                "cells": int(row["cells"]), "dynamic": dynamic, "leakage": float(row["leakage_mw"])}
    standard = sum(value["dynamic"] + value["leakage"] for key, value in classes.items() if key[1] != "sram")
    macros = sum(value["dynamic"] + value["leakage"] for key, value in classes.items() if key[1] == "sram")
    for name, total, check in [("standard cells", standard, result["standard_mw"]), ("SRAMs", macros, result["macros_mw"])]:
        if abs(total - check) > 0.002 * max(check, 0.01):
            raise TableError(f"{test}: the classes give {total:.3f} mW of {name}, the check {check:.3f} mW; "
                             f"run make check-power again")
    result["classes"] = classes
    step(f"{test}: window {result['window']} {result['start_ns']} to {result['end_ns']} ns, "
         f"standard cells {standard:.3f} mW, SRAMs {macros:.3f} mW")
    return result


def read_activity(path):
    """Clock pulses of each staging SRAM, and the signals left unknown"""
    if not os.path.isfile(path):
        raise TableError(f"missing {path}; run make check-power first")
    entry = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX (\d+)\) \(TC (\d+)\)")
    duration = None
    scope = []
    toggles = {}
    clock = None
    signals = 0
    unknown = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("(INSTANCE "):
                scope.append(line[len("(INSTANCE "):].strip())
            elif line.startswith(("(NET", "(PORT")):
                scope.append("")
            elif line.startswith(")"):
                if scope:
                    scope.pop()
            elif line.startswith("(DURATION "):
                duration = int(line.split()[1].rstrip(")"))
            else:
                match = entry.match(line)
                if not match:
                    continue
                name, unknown_ps, count = match.group(1), int(match.group(2)), int(match.group(3))
                signals += 1
                unknown += duration is not None and unknown_ps >= duration
                names = [part for part in scope if part]
                if len(names) == 2 and name == "core_clk":
                    clock = count
                elif len(names) == 3 and SRAM.match(names[2]) and name in ("rclk", "wclk"):
                    toggles[(int(SRAM.match(names[2]).group(1)), name)] = count
    if not clock:
        raise TableError(f"no core_clk activity in the block in {path}")
    rates = {"read": [], "write": []}
    for index in range(SRAM_COUNT):
        for kind, pin in [("read", "rclk"), ("write", "wclk")]:
            if (index, pin) not in toggles:
                raise TableError(f"no {pin} of staging SRAM {index} in {path}")
            rates[kind].append(toggles[(index, pin)] / clock)
    return {"rates": rates, "cycles": clock / 2, "signals": signals, "unknown": unknown}


# Drop check

def read_drops(folder):
    hint = "run make check-ir first"
    result = {}
    for level in ["tile", "top"]:
        log = os.path.join(folder, f"{level}.log")
        text = read_text(log, hint)
        drops = {}
        for net, millivolts, percent, worst in re.findall(
                r"^ir: drop (\w+) (\S+) mV (\S+) pct sources \d+ pins \d+ worst (\S+)", text, re.MULTILINE):
            drops[net] = {"mv": float(millivolts), "pct": float(percent), "worst": worst}
        if set(drops) != set(RAILS):
            raise TableError(f"no drop of both rails in {log}; {hint}")
        power = {kind: float(value) for kind, value in re.findall(r"^ir: full_load_mw (\w+) (\S+)$", text, re.MULTILINE)}
        result[level] = {"log": log, "drops": drops, "power": power,
                         "read": [path for path in inputs_read(text) if path.endswith((".odb", ".spef"))]}
        for net in RAILS:
            if not os.path.isfile(os.path.join(folder, level, f"{net}.csv")):
                raise TableError(f"missing {folder}/{level}/{net}.csv; {hint}")
    return result


# Gating check

def read_gating(path):
    text = read_text(path, "the gating check did not run")
    figures = dict(re.findall(r"^FIGURE (gated_flops_pct_\w+) (\S+)", text, re.MULTILINE))
    counts = {name: (int(flops), int(gated)) for name, flops, gated in
              re.findall(r"^(\w+): (\d+) flops, (\d+) behind a clock gate", text, re.MULTILINE)}
    if set(figures) != {"gated_flops_pct_tile", "gated_flops_pct_top", "gated_flops_pct_block"}:
        raise TableError(f"no gating figures in {path}")
    return {"figures": {name: float(value) for name, value in figures.items()}, "counts": counts, "log": path}


# Sign-off whole runs

def read_signoff(path, level, layout):
    """Drop of each rail from a whole run on this layout; None if there is none"""
    if not path or not os.path.isfile(path):
        step(f"{level}: no sign-off report at {path}")
        return None
    with open(path) as handle:
        report = json.load(handle)
    if report.get("not_run"):
        step(f"{level}: {path} is not a whole run")
        return None
    # An ECO's report also lists the frozen layout that it started from, so
    # the layout's own path is taken where the report names it.
    inputs = report.get("inputs", {})
    recorded = [value for name, value in inputs.items() if os.path.normpath(name) == os.path.normpath(layout)]
    recorded = recorded or [value for name, value in inputs.items() if name.endswith(f"{level}/final/{level}.def")]
    if not recorded or recorded[0][:12] != digest(layout)[:12]:
        step(f"{level}: {path} was run on another layout than {layout}")
        return None
    check = report.get("checks", {}).get("ir")
    if not check:
        raise TableError(f"{path} holds no ir check")
    drops = {}
    for item in check["items"]:
        match = re.match(r"drop/(\w+)$", item["name"])
        found = re.match(r"(\S+) % \(at most (\S+)\), (\S+) mV at (\S+)", item["text"])
        if match and found:
            drops[match.group(1)] = {"pct": float(found.group(1)), "limit": float(found.group(2)),
                                     "mv": float(found.group(3)), "worst": found.group(4), "status": item["status"]}
    if set(drops) != set(RAILS):
        raise TableError(f"no drop of both rails in the ir check of {path}")
    power = report.get("figures", {}).get("power_mw")
    return {"drops": drops, "verdict": report["verdict"], "power_mw": power, "path": path,
            "date": stamp(path), "layout": digest(layout)}


# Drop maps

FONT = {
    "0": "01110100011001110101110011000101110", "1": "00100011000010000100001000010001110",
    "2": "01110100010000100010001000100011111", "3": "11110000010000101110000010000111110",
    "4": "00010001100101010010111110001000010", "5": "11111100001111000001000011000101110",
    "6": "00110010001000011110100011000101110", "7": "11111000010001000100010000100001000",
    "8": "01110100011000101110100011000101110", "9": "01110100011000101111000010001001100",
    ".": "00000000000000000000000000110001100", " ": "00000000000000000000000000000000000",
    "m": "00000000001101010101101011010110101", "V": "10001100011000110001100010101000100",
    "D": "11100100101000110001100011001011100", "S": "01111100001000001110000010000111110",
}
COLOURS = [(0.0, (68, 1, 84)), (0.25, (59, 82, 139)), (0.5, (33, 145, 140)), (0.75, (94, 201, 98)),
           (1.0, (253, 231, 37))]


def colour(value):
    value = min(max(value, 0.0), 1.0)
    for (low, first), (high, second) in zip(COLOURS, COLOURS[1:]):
        if value <= high:
            part = (value - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return COLOURS[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(b"\xff" * (width * height * 3))

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = (y * self.width + x) * 3
            self.pixels[offset:offset + 3] = bytes(rgb)

    def box(self, left, top, right, bottom, rgb):
        for x in range(left, right + 1):
            self.put(x, top, rgb)
            self.put(x, bottom, rgb)
        for y in range(top, bottom + 1):
            self.put(left, y, rgb)
            self.put(right, y, rgb)

    def text(self, x, y, string, size=2):
        for character in string:
            glyph = FONT[character]
            for row in range(7):
                for column in range(5):
                    if glyph[row * 5 + column] == "1":
                        for dy in range(size):
                            for dx in range(size):
                                self.put(x + column * size + dx, y + row * size + dy, (0, 0, 0))
            x += 6 * size
        return x

    def save(self, path):
        write_png(path, self.pixels, self.width, self.height)


def read_def_outline(path, lef_sizes):
    """Die box and the boxes of macro instances, in um"""
    text = read_text(path, "the layout is missing")
    units = number(r"^UNITS DISTANCE MICRONS (\d+)", text, path)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.MULTILINE)
    if not die:
        raise TableError(f"no DIEAREA in {path}")
    boxes = {}
    for instance, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.MULTILINE):
        if master in lef_sizes:
            width, height = lef_sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            left = int(x) / units
            bottom = int(y) / units
            boxes[instance.replace("\\", "")] = (left, bottom, left + width, bottom + height)
    return [int(value) / units for value in die.groups()], boxes


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path, "a LEF is missing")
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+) ;", text, re.MULTILINE | re.DOTALL):
            sizes[name] = (float(width), float(height))
    return sizes


def drop_map(voltages, rail, outline, path, pixels_per_um, worst):
    """Draw the worst drop of the pins in each pixel, and each macro in the colour of its own pin"""
    (die_left, die_bottom, die_right, die_top), boxes = outline
    nominal = SUPPLY if rail == "VDD" else 0.0
    width = int((die_right - die_left) * pixels_per_um) + 1
    height = int((die_top - die_bottom) * pixels_per_um) + 1

    def column(x_um):
        return int((x_um - die_left) * pixels_per_um)

    def row(y_um):
        return height - 1 - int((y_um - die_bottom) * pixels_per_um)

    grid = [-1.0] * (width * height)
    macros = {}
    with open(voltages) as handle:
        reader = csv.reader(handle)
        next(reader)
        for fields in reader:
            drop = abs(float(fields[5]) - nominal) * 1e3
            if fields[0] in boxes:
                macros[fields[0]] = max(drop, macros.get(fields[0], 0.0))
                continue
            x = column(float(fields[3]))
            y = row(float(fields[4]))
            if 0 <= x < width and 0 <= y < height and drop > grid[y * width + x]:
                grid[y * width + x] = drop
    if worst <= 0.0:
        raise TableError(f"no drop in {voltages}")

    # Fill the gaps between pins from their neighbours
    for _ in range(4):
        gaps = [index for index, value in enumerate(grid) if value < 0.0]
        if not gaps:
            break
        filled = grid[:]
        for index in gaps:
            y, x = divmod(index, width)
            value = max(grid[ny * width + nx] for ny in range(max(y - 1, 0), min(y + 2, height))
                        for nx in range(max(x - 1, 0), min(x + 2, width)))
            if value >= 0.0:
                filled[index] = value
        grid = filled

    margin = 12
    bar = 14
    canvas = Canvas(width + 2 * margin, height + 3 * margin + 16 + bar + 16)
    canvas.text(margin, 4, rail)
    top = margin + 12
    for y in range(height):
        for x in range(width):
            value = grid[y * width + x]
            canvas.put(margin + x, top + y, colour(value / worst) if value >= 0.0 else (225, 225, 225))
    for name, (left, bottom, right, upper) in boxes.items():
        fill = colour(macros[name] / worst) if name in macros else (225, 225, 225)
        for y in range(top + row(upper), top + row(bottom) + 1):
            for x in range(margin + column(left), margin + column(right) + 1):
                canvas.put(x, y, fill)
        canvas.box(margin + column(left), top + row(upper), margin + column(right), top + row(bottom), (255, 255, 255))
    canvas.box(margin - 1, top - 1, margin + width, top + height, (0, 0, 0))

    # Draw the scale from no drop to the worst pin
    bar_top = top + height + margin
    bar_width = min(width, 360)
    for x in range(bar_width):
        for y in range(bar):
            canvas.put(margin + x, bar_top + y, colour(x / (bar_width - 1)))
    canvas.text(margin, bar_top + bar + 4, "0")
    label = f"{worst:.2f} mV"
    canvas.text(margin + bar_width - len(label) * 12, bar_top + bar + 4, label)
    canvas.save(path)


# Tables

def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def part(name, body):
    return f".. {name} start\n\n{body}\n.. {name} end\n"


def mw(value):
    if value == 0.0:
        return "0"
    if abs(value) >= 0.995:
        return f"{value:.2f}"
    return f"{value:.3f}" if abs(value) >= 0.00995 else f"{value:.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="folder of the power check")
    parser.add_argument("--ir", required=True, help="folder of the drop check")
    parser.add_argument("--gating", required=True, help="log of the gating check")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="abstracts of the tile and the staging SRAM")
    parser.add_argument("--signoff-tile", help="report of the tile's whole sign-off run")
    parser.add_argument("--signoff-top", help="report of the top's whole sign-off run")
    parser.add_argument("--images", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the power check and the activity of each run
    runs = {test: read_run(args.power, test) for test in TESTS}
    for test in TESTS:
        hold_to_layout(runs[test]["log"], runs[test]["read"], "run make check-power again")
        step(f"{test}: reading the activity")
        runs[test]["activity"] = read_activity(os.path.join(args.power, f"{test}.saif"))
    full = runs["workload"]
    tiles = sorted(name for name in full["levels"] if name.startswith("u_tile"))
    tile = max(tiles, key=lambda name: full["levels"][name])

    # Read the drop, gating and sign-off results
    drops = read_drops(args.ir)
    for level in drops.values():
        hold_to_layout(level["log"], level["read"], "run make check-ir again")
    if os.path.getmtime(drops["top"]["log"]) < os.path.getmtime(full["log"]):
        raise TableError("the drop check is older than the power check; run make check-ir again")
    gating = read_gating(args.gating)
    signoff = {"tile": read_signoff(args.signoff_tile, "bfn_tile", args.tile_def),
               "top": read_signoff(args.signoff_top, "hoya_bfn", args.top_def)}

    # Draw the drop maps
    sizes = lef_sizes(args.lef)
    os.makedirs(args.images, exist_ok=True)
    maps = {}
    for level, layout, scale in [("tile", args.tile_def, 5), ("top", args.top_def, 2)]:
        outline = read_def_outline(layout, sizes)
        for rail in RAILS:
            name = f"{'bfn_tile' if level == 'tile' else 'hoya_bfn'}_{rail.lower()}_drop.png"
            worst = drops[level]["drops"][rail]["mv"]
            drop_map(os.path.join(args.ir, level, f"{rail}.csv"), rail, outline, os.path.join(args.images, name),
                     scale, worst)
            maps[(level, rail)] = name
            step(f"drop map {name}, worst {worst:.2f} mV")

    netlists = {os.path.basename(path): path for path in full["read"]}
    period = full["period_ps"] / 1000
    text = []
    text.append(".. Generated by scripts/power_tables.py (make power-tables) from the outputs of the power,\n"
                ".. drop and gating checks and the sign-off reports. Edit the script, not this file.\n")

    # Runs
    rows = [["power check", "``make check-power``: activity of the bench runs ``workload``, ``idle`` and ``quarter`` "
             "on the routed netlists, power at TT", ", ".join(f"``{name}`` {digest(path)}" for name, path in sorted(netlists.items())),
             stamp(full["log"])],
            ["drop check", f"``make check-ir``: static drop at {SCALE} times full load, TT, {SUPPLY} V",
             ", ".join(f"``{os.path.basename(path)}`` {digest(path)}" for path in drops["top"]["read"] + drops["tile"]["read"]
                       if path.endswith(".odb")), stamp(drops["top"]["log"])],
            ["gating check", "``make check-gating``, run again by ``make power-tables``: the clock of every flop "
             "traced to its port",
             "the netlists of the power check", stamp(gating["log"])]]
    for level, name in [("tile", "bfn_tile"), ("top", "hoya_bfn")]:
        result = signoff[level]
        if result:
            rows.append([f"{level} sign-off", f"whole sign-off run of ``{name}``, verdict {result['verdict']}",
                         f"``{name}.def`` {result['layout']}", result["date"]])
        else:
            rows.append([f"{level} sign-off", f"**PENDING**: whole sign-off run of ``{name}`` on this layout",
                         f"``{name}.def`` {digest(args.tile_def if level == 'tile' else args.top_def)}", "none"])
    text.append(part("runs", list_table("Runs behind the figures (digests are the first 12 hex digits of SHA-256)",
                                        ["Run", "What it does", "Layout", "Date"], rows, [12, 48, 28, 12])))

    # Bench windows
    rows = []
    for test in TESTS:
        run = runs[test]
        activity = run["activity"]
        rows.append([f"``{test}``", TEST_TITLES[test], f"``FIGURE {run['window']}_start_ns`` {run['start_ns']}",
                     f"``FIGURE {run['window']}_end_ns`` {run['end_ns']}", f"{activity['cycles']:.0f}",
                     f"{run['annotated_pct']:.1f}%", f"{100 * activity['unknown'] / activity['signals']:.1f}%"])
    text.append(part("windows", list_table(
        f"Bench windows of the power check (core_clk at {period:.4f} ns)",
        ["Run", "Load", "Start (ns)", "End (ns)", "Cycles", "Pins with activity", "Signals unknown throughout"],
        rows, [10, 12, 22, 22, 8, 12, 14])))

    # Ratios
    rows = []
    for test in TESTS:
        run = runs[test]
        ratio = run["standard_mw"] / full["standard_mw"]
        limit = LIMITS.get(test)
        verdict = "" if limit is None else ("met" if ratio <= limit else "**missed**")
        rows.append([TEST_TITLES[test], mw(run["standard_mw"]), f"{100 * ratio:.1f}%",
                     "" if limit is None else f"{100 * limit:.0f}%", verdict])
    text.append(part("ratios", list_table("Standard-cell power of the block against full load (power check)",
                                          ["Run", "Standard cells (mW)", "Ratio", "Limit", "Result"], rows)))

    # Breakdown of one tile and of the block
    def breakdown(levels, with_sram):
        sums = {}
        for test in TESTS:
            classes = runs[test]["classes"]
            values = {}
            for key, _ in CLASSES:
                values[key] = sum(classes.get((level, key), {"dynamic": 0.0})["dynamic"] for level in levels)
            values["leakage"] = sum(value["leakage"] for (level, key), value in classes.items()
                                    if level in levels and key != "sram")
            values["standard"] = sum(values[key] for key, _ in CLASSES) + values["leakage"]
            sram = [value for (level, key), value in classes.items() if key == "sram"]
            values["sram_dynamic"] = sum(value["dynamic"] for value in sram)
            values["sram_leakage"] = sum(value["leakage"] for value in sram)
            rates = runs[test]["activity"]["rates"]
            values["sram_share"] = sum(SRAM_SHARE_MW * (read + write) / 2 for read, write in zip(rates["read"], rates["write"]))
            values["total"] = values["standard"] + values["sram_dynamic"] + values["sram_leakage"] + values["sram_share"]
            sums[test] = values
        rows = [[title] + [mw(sums[test][key]) for test in TESTS] for key, title in CLASSES]
        if with_sram:
            rows.append(["Staging SRAMs, Liberty (estimate)"] + [mw(sums[test]["sram_dynamic"]) for test in TESTS])
        rows.append(["Leakage, standard cells"] + [mw(sums[test]["leakage"]) for test in TESTS])
        if with_sram:
            rows.append(["Leakage, staging SRAMs (estimate)"] + [mw(sums[test]["sram_leakage"]) for test in TESTS])
        rows.append(["**Standard cells**"] + [f"**{mw(sums[test]['standard'])}**" for test in TESTS])
        rows.append(["Share of full load"] + [f"{100 * sums[test]['standard'] / sums['workload']['standard']:.1f}%"
                                              for test in TESTS])
        if with_sram:
            rows.append([f"Staging SRAMs, {SRAM_SHARE_MW} mW each at a read and a write a cycle (estimate)"] +
                        [mw(sums[test]["sram_share"]) for test in TESTS])
            rows.append(["**Block total (estimate)**"] + [f"**{mw(sums[test]['total'])}**" for test in TESTS])
        return rows

    header = ["Class"] + [TEST_TITLES[test] for test in TESTS]
    text.append(part("tile", list_table(f"Power of tile ``{tile}`` in mW at TT (power check)", header,
                                        breakdown([tile], False), [46, 18, 18, 18])))
    text.append(part("block", list_table("Power of the block in mW at TT (power check)", header,
                                         breakdown(set(tiles) | {"top"}, True), [46, 18, 18, 18])))
    rows = []
    for title, keys in [("Top's own standard cells", ["top"]), ("Eight tiles", tiles)]:
        rows.append([title] + [mw(sum(runs[test]["levels"][key] for key in keys)) for test in TESTS])
    rows.append(["One tile, least to most"] + [f"{mw(min(runs[test]['levels'][key] for key in tiles))} to "
                                                 f"{mw(max(runs[test]['levels'][key] for key in tiles))}" for test in TESTS])
    rows.append(["Staging SRAMs, Liberty (estimate)"] + [mw(runs[test]["macros_mw"]) for test in TESTS])
    text.append(part("levels", list_table("Power of each level in mW at TT (power check)",
                                          ["Level"] + header[1:], rows,
                                          [46, 18, 18, 18])))
    cells = {key: sum(value["cells"] for (level, name), value in full["classes"].items() if name == key and level == tile)
             for key, _ in CLASSES}
    text.append(part("cells", list_table(f"Cells of each class in tile ``{tile}`` and in the block (power check)",
                                         ["Class", "Tile", "Block"],
                                         [[title, f"{cells[key]:,}",
                                           f"{sum(v['cells'] for (lv, name), v in full['classes'].items() if name == key):,}"]
                                          for key, title in CLASSES])))

    # Gating
    rows = []
    for title, key in [("``bfn_tile``", "tile"), ("``hoya_bfn``, own flops", "top"), ("Block", "block")]:
        flops, gated = gating["counts"].get({"tile": "bfn_tile", "top": "hoya_bfn"}.get(key, key), (0, 0))
        share = gating["figures"][f"gated_flops_pct_{key}"]
        target = f"{GATING_TARGET:.0f}%" if key == "block" else ""
        result = ("met" if share >= GATING_TARGET else "**missed**") if key == "block" else ""
        rows.append([title, f"{flops:,}", f"{gated:,}", f"{share:.2f}%", target, result])
    text.append(part("gating", list_table("Flops behind a clock gate (gating check)",
                                          ["Level", "Flops", "Behind a gate", "Share", "Target", "Result"], rows)))

    # SRAM enables
    rows = []
    for test in TESTS:
        rates = runs[test]["activity"]["rates"]
        cells = []
        for kind in ["read", "write"]:
            low, high = min(rates[kind]), max(rates[kind])
            mean = sum(rates[kind]) / len(rates[kind])
            cells.append(f"{100 * mean:.1f}%" + ("" if high - low < 0.0005 else f" ({100 * low:.1f} to {100 * high:.1f}%)"))
        rows.append([TEST_TITLES[test]] + cells)
    text.append(part("sram", list_table("Staging SRAM clock pulses per core_clk cycle, mean of the eight (power check)",
                                        ["Run", "Read (rclk)", "Write (wclk)"], rows)))

    # Drop at 1.25 times full load
    def drop_cell(level, net):
        found = drops[level]["drops"][net]
        return f"{found['pct']:.3f}% ({found['mv']:.2f} mV)"

    top_power = drops["top"]["power"]
    rows = []
    for level, title, power in [
            ("tile", f"Tile ``{tile}``", mw(drops["tile"]["power"]["cells"])),
            ("top", "Top (estimate)", f"{mw(top_power['cells'])} own cells, {mw(top_power['memories'])} SRAMs, "
                                      f"{mw(top_power['blocks'])} tiles")]:
        share = SHARES[level] * SCALE
        within = max(drops[level]["drops"][net]["pct"] for net in RAILS) <= share
        rows.append([title, power] + [drop_cell(level, net) for net in RAILS] +
                    [f"{share:.3f}% (share)", "within its share" if within else "over its share"])
    sums = {net: drops["tile"]["drops"][net]["pct"] + drops["top"]["drops"][net]["pct"] for net in RAILS}
    rows.append(["**Block (estimate)**", "tile and top added"] + [f"**{sums[net]:.3f}%**" for net in RAILS] +
                [f"{DROP_LIMIT:.1f}%", "met" if max(sums.values()) <= DROP_LIMIT else "**missed**"])
    text.append(part("drop", list_table(
        f"Static drop at {SCALE} times full-load power, TT, percent of {SUPPLY} V (drop check)",
        ["Level", "Full-load power (mW)", "VDD", "VSS", "Limit", "Result"], rows, [16, 24, 16, 16, 14, 14])))
    rows = [[level, net, f"``{drops[level]['drops'][net]['worst']}``"] for level in ["tile", "top"] for net in RAILS]
    text.append(part("worst", list_table("Worst pin of each rail (drop check)", ["Level", "Rail", "Instance"], rows)))

    # Drop at full load from sign-off
    rows = []
    for level, title in [("tile", "Tile ``bfn_tile``"), ("top", "Top ``hoya_bfn`` (estimate)")]:
        result = signoff[level]
        if result:
            rows.append([title, f"{level} sign-off", mw(result["power_mw"])] +
                        [f"{result['drops'][net]['pct']:.3f}% ({result['drops'][net]['mv']:.2f} mV)" for net in RAILS] +
                        [f"{result['drops']['VDD']['limit']:g}%"])
        else:
            rows.append([title, f"{level} sign-off", "**PENDING**", "**PENDING**", "**PENDING**",
                         f"{SHARES[level]:g}%"])
    if signoff["tile"] and signoff["top"]:
        added = [signoff["tile"]["drops"][net]["pct"] + signoff["top"]["drops"][net]["pct"] for net in RAILS]
        rows.append(["**Block (estimate)**", "tile and top added", ""] + [f"**{value:.3f}%**" for value in added] +
                    [f"{DROP_LIMIT / SCALE:g}%"])
    else:
        rows.append(["**Block (estimate)**", "tile and top added", "", "**PENDING**", "**PENDING**",
                     f"{DROP_LIMIT / SCALE:g}%"])
    text.append(part("signoff", list_table(
        f"Static drop at full-load power from sign-off's ir check, TT, percent of {SUPPLY} V",
        ["Level", "Run", "Power (mW)", "VDD", "VSS", "Limit"], rows, [24, 16, 12, 18, 18, 12])))

    # Drop maps
    figures = []
    for level, title, note in [
            ("tile", f"the tile at {SCALE} times the full load of ``{tile}``, fed where the top's M7 straps cross its "
                     "M6 pins", ""),
            ("top", f"the top at {SCALE} times full load, fed from the bumps (estimate)",
             " Each tile and staging SRAM is drawn in the colour of its own supply pin.")]:
        for rail in RAILS:
            name = maps[(level, rail)]
            figures.append(f".. figure:: images/{name}\n   :width: {'40%' if level == 'tile' else '100%'}\n\n"
                           f"   {rail} drop of {title} (drop check). The scale runs from no drop to the worst pin, "
                           f"{drops[level]['drops'][rail]['mv']:.2f} mV.{note}\n")
    text.append(part("maps", "\n".join(figures)))

    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    step(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TableError as error:
        print(f"power-tables: FAIL: {error}")
        sys.exit(1)
