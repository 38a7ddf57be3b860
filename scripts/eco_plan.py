#!/usr/bin/env python3
"""Functional ECO plan from two synthesized netlists"""

import argparse
import glob
import gzip
import hashlib
import os
import re
import sys

import netlist

WIDTH = 256
MASK = (1 << WIDTH) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL)")
TIE = re.compile(r"^TIE(HI|LO)")
CLOCK_PINS = {"CLK"}
SCAN_FLOP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# New cells that a region holds, by the name of the unit that they serve
REGIONS = {"u_config_ring.": "configuration_ring"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def leaf_value(key):
    digest = hashlib.sha256(key.encode()).digest()
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(digest).digest()
    return int.from_bytes(digest[:WIDTH // 8], "little")


def read_functions():
    """Logic function of every output pin of the kit's cells, by base name"""
    paths = sorted(glob.glob(os.path.join(netlist.PLATFORM, "lib", "NLDM", "asap7sc7p5t_*_RVT_SS_nldm_*.lib*")))
    if not paths:
        raise netlist.NetlistError("no Liberty files of the kit")
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+?)_ASAP7_75t_R\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(text):
    """Python expression of a Liberty function over the WIDTH-bit pattern of each input"""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "ZERO", expression)
    names = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", expression)) - {"MASK", "ZERO"})
    code = compile(f"({expression}) & MASK", text, "eval")
    return names, code


def base_of(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


class Design:
    """One netlist with the random-pattern value of every net"""

    def __init__(self, path, directions, functions, label):
        self.label = label
        module = netlist.level_module(netlist.read_netlist(path), path)
        self.module = module
        self.wiring = netlist.Connectivity(module, directions)
        if self.wiring.unknown:
            raise netlist.NetlistError(f"{path}: masters without a LEF: {sorted(self.wiring.unknown)[:5]}")
        self.cells = {plain(name): (master, pins) for name, master, pins in module.instances}
        self.functions = functions
        self.directions = directions
        self.values = {}
        self.evaluate()

    def pin_net(self, inst, pin):
        master, pins = self.cells[inst]
        bits = pins.get(pin)
        if not bits or bits[0].startswith("'"):
            return bits[0] if bits else None
        return self.wiring.net(bits[0])

    def is_logic(self, master):
        base = base_of(master)
        return base in self.functions and not SEQUENTIAL.match(base) and any(self.functions[base].values())

    def evaluate(self):
        """Values of the nets from ports, register and block outputs, through the logic"""
        pending = {}
        for net, driver in self.wiring.driver.items():
            kind = driver[0]
            if kind == "port":
                self.values[net] = leaf_value("port:" + plain(driver[1]))
                continue
            _, inst, pin, master = driver
            inst = plain(inst)
            if self.is_logic(master):
                pending[net] = (inst, pin, master)
            else:
                self.values[net] = leaf_value(f"output:{inst}/{pin}")
        compiled = {}
        order = []
        state = {}

        def visit(net):
            stack = [(net, False)]
            while stack:
                current, done = stack.pop()
                if current in self.values or state.get(current) == 2:
                    continue
                if done:
                    state[current] = 2
                    order.append(current)
                    continue
                if state.get(current) == 1:
                    raise netlist.NetlistError(f"{self.label}: combinational loop at {current}")
                state[current] = 1
                stack.append((current, True))
                inst, pin, master = pending[current]
                for input_pin, bits in self.cells[inst][1].items():
                    if input_pin == pin or bits[0].startswith("'"):
                        continue
                    source = self.wiring.net(bits[0])
                    if source in pending and source not in self.values:
                        stack.append((source, False))

        for net in pending:
            visit(net)
        for net in order:
            inst, pin, master = pending[net]
            base = base_of(master)
            if (base, pin) not in compiled:
                compiled[(base, pin)] = compile_function(self.functions[base][pin])
            names, code = compiled[(base, pin)]
            scope = {"MASK": MASK, "ZERO": 0}
            for name in names:
                scope[name] = self.input_value(inst, name)
            self.values[net] = eval(code, scope)

    def input_value(self, inst, pin):
        bits = self.cells[inst][1].get(pin)
        if not bits:
            raise netlist.NetlistError(f"{self.label}: {inst} has no input {pin}")
        bit = bits[0]
        if bit.startswith("'"):
            return MASK if bit == "'1" else 0
        net = self.wiring.net(bit)
        if net not in self.values:
            raise netlist.NetlistError(f"{self.label}: net {net} into {inst}/{pin} has no driver")
        return self.values[net]

    def endpoints(self):
        """Inputs of registers, clock gates and blocks, and the output ports, with their values"""
        result = {}
        for inst, (master, pins) in self.cells.items():
            if self.is_logic(master) or TIE.match(base_of(master)):
                continue
            for pin, bits in pins.items():
                if self.directions.get(master, {}).get(pin) != "input":
                    continue
                for position, bit in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    result[(inst, name)] = self.bit_value(bit)
        for bit in self.module.port_bits("output"):
            result[("port", bit)] = self.bit_value(bit)
        return result

    def bit_value(self, bit):
        if bit.startswith("'"):
            return MASK if bit == "'1" else 0
        return self.values.get(self.wiring.net(bit))


def read_placement(path):
    """Location in um of each placed instance of a DEF"""
    places = {}
    units = 1000.0
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="synthesized netlist of the frozen design")
    parser.add_argument("new", help="synthesized netlist of the patched design")
    parser.add_argument("layout", help="netlist of the routed frozen design")
    parser.add_argument("--def", dest="layout_def", required=True, help="DEF of the routed frozen design")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the blocks")
    parser.add_argument("--reuse-distance", type=float, default=25.0,
                        help="farthest existing net, in um, that new logic takes in place of a copy")
    parser.add_argument("--out", required=True, help="Tcl plan for the layout step")
    args = parser.parse_args()

    print("eco plan: reading the kit's functions and pins")
    functions = read_functions()
    _, directions = netlist.read_lef(netlist.CELL_LEFS + [netlist.RAM_LEF] + args.lef)
    directions = netlist.lef_bus_directions(directions)

    print(f"eco plan: reading {args.old}")
    old = Design(args.old, directions, functions, "frozen")
    print(f"eco plan: reading {args.new}")
    new = Design(args.new, directions, functions, "patched")
    print(f"eco plan: reading {args.layout}")
    layout = Design(args.layout, directions, functions, "layout")
    places = read_placement(args.layout_def)

    # Find the inputs of registers, gates, blocks and ports whose function changed
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    changed = []
    for end, value in sorted(new_ends.items()):
        inst = end[0]
        if inst != "port" and inst not in old.cells:
            changed.append(end)
        elif end not in old_ends:
            changed.append(end)
        elif old_ends[end] != value:
            changed.append(end)
    dropped = sorted(end for end in old_ends if end[0] != "port" and end[0] not in new.cells)
    new_registers = sorted(inst for inst in new.cells if inst not in old.cells and not new.is_logic(new.cells[inst][0])
                           and not TIE.match(base_of(new.cells[inst][0])))
    print(f"eco plan: {len(new_ends)} register, gate, block and port inputs, {len(changed)} changed, "
          f"{len(new_registers)} new registers and gates, {len(dropped)} inputs of dropped cells")
    if dropped:
        raise netlist.NetlistError(f"the patched design drops cells: {dropped[:5]}")
    for end in changed:
        if end[0] in old.cells:
            print(f"eco plan: changed input {end[0]}/{end[1]}")

    # Nets of the routed design by value, with their driver's place
    by_value = {}
    for net, value in layout.values.items():
        if value in (0, MASK):
            continue
        by_value.setdefault(value, []).append(net)

    def driver_place(design, net):
        driver = design.wiring.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        return places.get(plain(driver[1]))

    def anchor_of(inst):
        prefix = inst.split(".")[0] + "."
        members = [place for name, place in places.items() if name.startswith(prefix)]
        if not members:
            raise netlist.NetlistError(f"no placed cell of {prefix} to stand beside")
        return (sum(p[0] for p in members) / len(members), sum(p[1] for p in members) / len(members))

    def clock_leaf(net):
        for load in layout.wiring.loads.get(net, []):
            if load[0] != "port" and load[2] in CLOCK_PINS and SEQUENTIAL.match(base_of(load[3])):
                return True
        return False

    # Copy each changed input's cone, taking existing nets of the same value
    # where one lies near
    cells = {}
    nets = {}
    connections = []
    reused = {}
    counter = {"cell": 0, "net": 0}

    def source_for(net, anchor, clock, leaf):
        """Existing net of the routed design for a net of the patched one, or None"""
        value = new.values.get(net)
        candidates = by_value.get(value, [])
        if clock:
            leaves = [candidate for candidate in candidates if clock_leaf(candidate)]
            candidates = leaves or candidates
        best = None
        best_distance = None
        for candidate in candidates:
            place = driver_place(layout, candidate)
            if place is None:
                distance = 1e9 if not leaf else 5e8
            else:
                distance = abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
            if best is None or distance < best_distance:
                best, best_distance = candidate, distance
        if best is None:
            return None
        if not leaf and best_distance > args.reuse_distance:
            return None
        return best

    def realize(net, anchor, region, clock=False):
        """Name of the layout net that carries net of the patched design"""
        if net in nets:
            return nets[net]
        if net.startswith("'"):
            raise netlist.NetlistError(f"constant {net} in a changed cone")
        driver = new.wiring.driver.get(net)
        leaf = driver is None or driver[0] == "port" or not new.is_logic(driver[3])
        if driver is not None and driver[0] == "cell" and plain(driver[1]) in new_registers:
            target = None
        else:
            target = source_for(net, anchor, clock, leaf)
        if target is not None:
            nets[net] = target
            reused[target] = reused.get(target, 0) + 1
            return target
        if leaf and (driver is None or plain(driver[1]) not in new_registers):
            raise netlist.NetlistError(f"no net of the layout carries {net}")
        counter["net"] += 1
        name = f"eco_net_{counter['net']}"
        nets[net] = name
        if driver is not None and driver[0] == "cell" and plain(driver[1]) not in new_registers:
            inst = plain(driver[1])
            counter["cell"] += 1
            copy = f"eco_cell_{counter['cell']}"
            cells[copy] = (driver[3], anchor, region, inst)
            for pin, bits in new.cells[inst][1].items():
                if pin == driver[2]:
                    connections.append((copy, pin, name))
                else:
                    connections.append((copy, pin, realize(new.wiring.net(bits[0]), anchor, region)))
        return name

    for inst in new_registers:
        master, _ = new.cells[inst]
        base = base_of(master)
        placed_master = SCAN_FLOP.get(base, base) + master[len(base):]
        region = next((region for prefix, region in REGIONS.items() if inst.startswith(prefix)), "")
        cells[inst] = (placed_master, anchor_of(inst), region, inst)

    disconnect = []
    for end in changed:
        inst, pin = end
        if inst == "port":
            raise netlist.NetlistError(f"output port {pin} changed, which the ECO does not handle")
        anchor = cells[inst][1] if inst in cells else places.get(inst) or anchor_of(inst)
        region = cells[inst][2] if inst in cells else next(
            (region for prefix, region in REGIONS.items() if inst.startswith(prefix)), "")
        net = new.wiring.net(new.cells[inst][1][pin][0])
        source = realize(net, anchor, region, clock=pin in CLOCK_PINS)
        if inst not in cells:
            disconnect.append((inst, pin))
        connections.append((inst, pin, source))
    for inst in new_registers:
        for pin, bits in new.cells[inst][1].items():
            driver = new.wiring.driver.get(new.wiring.net(bits[0]))
            if driver and driver[0] == "cell" and plain(driver[1]) == inst:
                connections.append((inst, pin, realize(new.wiring.net(bits[0]), cells[inst][1], cells[inst][2])))

    # Sweep the layout cells that the changed inputs leave without loads
    loads = {net: len(ends) for net, ends in layout.wiring.loads.items()}
    for inst, pin in disconnect:
        net = layout.pin_net(inst, pin)
        loads[net] = loads.get(net, 0) - 1
    removed = []
    changed_nets = set(layout.pin_net(inst, pin) for inst, pin in disconnect)
    sweep = True
    while sweep:
        sweep = False
        for inst, (master, pins) in layout.cells.items():
            if inst in removed or not layout.is_logic(master):
                continue
            outputs = [layout.wiring.net(bits[0]) for pin, bits in pins.items()
                       if directions.get(master, {}).get(pin) == "output"]
            if outputs and all(loads.get(net, 0) <= 0 and net not in reused for net in outputs):
                removed.append(inst)
                sweep = True
                for pin, bits in pins.items():
                    if directions.get(master, {}).get(pin) == "input" and not bits[0].startswith("'"):
                        net = layout.wiring.net(bits[0])
                        loads[net] = loads.get(net, 0) - 1
                        changed_nets.add(net)
    changed_nets.update(reused)
    changed_nets.difference_update(net for inst in removed for net in
                                   [layout.pin_net(inst, pin) for pin in layout.cells[inst][1]
                                    if directions.get(layout.cells[inst][0], {}).get(pin) == "output"])

    # Write the plan
    def tcl(text):
        return "{" + text + "}"

    # The layout names instances with their brackets escaped
    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    with open(args.out, "w") as handle:
        handle.write(f"# ECO plan written by scripts/eco_plan.py from {args.old} and {args.new}\n")
        handle.write("set eco_cells {\n")
        for name, (master, anchor, region, origin) in sorted(cells.items()):
            handle.write(f"    {{{tcl(escaped(name))} {master} {anchor[0]:.3f} {anchor[1]:.3f} {tcl(region)} "
                         f"{tcl(origin)}}}\n")
        handle.write("}\nset eco_connect {\n")
        for inst, pin, net in connections:
            handle.write(f"    {{{tcl(escaped(inst))} {pin} {tcl(net)}}}\n")
        handle.write("}\nset eco_disconnect {\n")
        for inst, pin in disconnect:
            handle.write(f"    {{{tcl(escaped(inst))} {pin}}}\n")
        handle.write("}\nset eco_remove {\n")
        for inst in removed:
            handle.write(f"    {tcl(escaped(inst))}\n")
        handle.write("}\nset eco_changed_nets {\n")
        for net in sorted(changed_nets):
            handle.write(f"    {tcl(plain(net))}\n")
        handle.write("}\nset eco_registers {\n")
        for inst in new_registers:
            handle.write(f"    {tcl(escaped(inst))}\n")
        handle.write("}\n")
    logic = sum(1 for name in cells if name.startswith("eco_cell_"))
    print(f"eco plan: {len(new_registers)} registers and gates, {logic} logic cells copied, "
          f"{len(reused)} existing nets taken, {len(disconnect)} inputs moved, {len(removed)} cells left without load")
    print(f"eco plan: written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except netlist.NetlistError as error:
        print(f"eco plan: {error}", file=sys.stderr)
        sys.exit(1)
