"""Gate-level netlist reader for the project's own checks"""

import datetime
import gzip
import os
import re
import subprocess
import sys
import threading
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
CELL_LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
RAM_LEF = os.path.join(PLATFORM, "lef", "fakeregfile_64x64.lef")

# masters without logic, left out of cell counts
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|ENDCAP)")
FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")
GATE = re.compile(r"^ICG")
# spare cells, by instance name, counted apart from the function's cells
SPARE = re.compile(r"^spare_g\d+_")
# single-input cells that a clock or a chain passes through
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def tokens(text, path):
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        found.append((kind, value, match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
    return found


def constant_bits(text):
    width, _, rest = text.replace(" ", "").partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        value = bin(int(digits))[2:]
    else:
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += ("z" if digit != "x" else "x") * bits_per_digit[base]
            else:
                value += bin(int(digit, 16))[2:].zfill(bits_per_digit[base])
    width = int(width) if width else max(len(value), 1)
    value = value[-width:].rjust(width, "0")
    return [f"'{bit}" for bit in value]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        result = []
        for name, kind in self.ports.items():
            if kind == direction:
                result.extend(self.bits(name))
        return result


class Parser:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.items = tokens(text, path)
        self.index = 0

    def where(self):
        offset = self.items[min(self.index, len(self.items) - 1)][2]
        return f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}"

    def peek(self, ahead=0):
        if self.index + ahead < len(self.items):
            return self.items[self.index + ahead][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        kind, value, _ = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.where()}: expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def take_name(self):
        kind, value, _ = self.items[self.index]
        if kind != "name":
            raise NetlistError(f"{self.where()}: expected a name, found '{value}'")
        self.index += 1
        return value

    def take_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def skip_to(self, symbol):
        depth = 0
        while True:
            value = self.take()
            if value == symbol and depth == 0:
                return
            if value in ("(", "{", "["):
                depth += 1
            elif value in (")", "}", "]"):
                depth -= 1

    def expression(self, module):
        value = self.peek()
        kind = self.items[self.index][0]
        if value == "{":
            self.take("{")
            if self.items[self.index][0] == "number" and self.peek(1) == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "constant":
            return constant_bits(self.take())
        if kind == "number":
            return constant_bits(f"32'd{self.take()}")
        name = self.take_name()
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.take_name())
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            self.skip_to(")")
        if self.peek() == "(":
            self.take("(")
            self.skip_to(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"):
                self.take()
                if self.peek() in ("wire", "reg", "logic"):
                    self.take()
                span = self.take_range() if self.peek() == "[" else None
                while True:
                    name = self.take_name()
                    if span:
                        module.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module.ports[name] = word
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
            elif word == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        raise NetlistError(f"{self.where()}: assignment of {len(right)} bits to {len(left)}")
                    module.assigns.extend(zip(left, right))
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
            else:
                master = self.take_name()
                if self.peek() == "#":
                    self.take("#")
                    self.take("(")
                    self.skip_to(")")
                name = self.take_name()
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take_name()
                    self.take("(")
                    connections[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((name, master, connections))


def read_netlist(path):
    """Modules of a structural Verilog file, by name"""
    if not os.path.isfile(path):
        raise NetlistError(f"no netlist {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    parser = Parser(path, text)
    modules = {}
    while parser.index < len(parser.items):
        if parser.peek() != "module":
            raise NetlistError(f"{parser.where()}: expected a module, found '{parser.peek()}'")
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def level_module(modules, path, names=("bfn_tile", "hoya_bfn")):
    """The module of a level in a netlist, which may also hold the modules below it"""
    if len(modules) == 1:
        return next(iter(modules.values()))
    found = [name for name in names if name in modules]
    if "hoya_bfn" in found:
        return modules["hoya_bfn"]
    if len(found) == 1:
        return modules[found[0]]
    raise NetlistError(f"{path}: holds {', '.join(modules)}, and no level can be told")


def read_lef(paths):
    """Size and pin directions of each macro in the LEF files"""
    sizes = {}
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"no LEF {path}")
        with open(path) as handle:
            macro = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "SITE" and not macro:
                    macro = "SITE " + words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, directions


def site_sizes(sizes):
    """Width and height of each site in LEF sizes"""
    return {name[5:]: size for name, size in sizes.items() if name.startswith("SITE ")}


def lef_bus_directions(directions):
    """Pin directions with bus bits folded to the bus name"""
    folded = {}
    for macro, pins in directions.items():
        folded[macro] = {}
        for pin, direction in pins.items():
            folded[macro][re.sub(r"\[\d+\]$", "", pin)] = direction
    return folded


class Connectivity:
    """Driver and loads of every net bit of one module, through its assigns"""

    def __init__(self, module, directions):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right
        self.driver = {}
        self.loads = {}
        self.unknown = set()
        for bit in module.port_bits("input") + module.port_bits("inout"):
            self.driver[self.net(bit)] = ("port", bit, None)
        for name, master, connections in module.instances:
            pins = directions.get(master)
            if pins is None:
                self.unknown.add(master)
                continue
            for pin, bits in connections.items():
                direction = pins.get(pin)
                if direction is None:
                    raise NetlistError(f"{module.name}: {master} has no pin {pin} ({name})")
                width = len(bits)
                for position, bit in enumerate(bits):
                    if bit.startswith("'"):
                        continue
                    index = width - 1 - position
                    end = (name, pin if width == 1 else f"{pin}[{index}]", master)
                    net = self.net(bit)
                    if direction == "output":
                        if net in self.driver:
                            raise NetlistError(f"{module.name}: net {net} has two drivers")
                        self.driver[net] = ("cell",) + end
                    else:
                        self.loads.setdefault(net, []).append(end)
        for bit in module.port_bits("output"):
            self.loads.setdefault(self.net(bit), []).append(("port", bit, None))

    def net(self, bit):
        seen = 0
        while bit in self.alias and seen < 64:
            bit = self.alias[bit]
            seen += 1
        return bit


class ClockTracer:
    """Clock gates and root port behind each clock net"""

    def __init__(self, module, wiring):
        self.wiring = wiring
        self.connections = {name: pins for name, _, pins in module.instances}
        self.memo = {}

    def trace(self, net):
        """Return (gates passed, root port, problem) for a clock net"""
        wiring = self.wiring
        memo = self.memo
        chain = []
        while net not in memo:
            chain.append(net)
            driver = wiring.driver.get(net)
            if driver is None:
                result = (0, None, f"undriven clock net {net}")
                break
            if driver[0] == "port":
                result = (0, driver[1], None)
                break
            _, name, pin, master = driver
            if not (GATE.match(master) or BUFFER.match(master) or INVERTER.match(master)):
                result = (0, None, f"clock net {net} driven by {master} {name}/{pin}")
                break
            source = self.connections[name].get("CLK" if GATE.match(master) else "A")
            if not source or source[0].startswith("'"):
                result = (0, None, f"{master} {name} has no clock input")
                break
            net = wiring.net(source[0])
            if len(chain) > 10000:
                result = (0, None, f"clock loop at {net}")
                break
        else:
            result = memo[net]
        for step in reversed(chain):
            driver = wiring.driver.get(step)
            if driver and driver[0] == "cell" and GATE.match(driver[3]) and result[2] is None:
                result = (result[0] + 1,) + result[1:]
            memo[step] = result
        return result


def module_directions(module):
    """Pin directions of a module read from a netlist, as a macro's"""
    pins = {}
    for name, kind in module.ports.items():
        pins[name] = kind
    return pins


RUN = {"source": "unknown input"}


def figure(name, value, note=""):
    """Print a figure with the files and the commit that made it"""
    note = f" ({note})" if note else ""
    print(f"FIGURE {name} {value}{note} from {RUN['source']}", flush=True)


def run_header(title, paths):
    """Print what the figure is made from: files and the commit"""
    print(title, flush=True)
    for path in paths:
        if path and os.path.exists(path):
            stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M:%S")
            print(f"  input   {path} ({stamp})")
        else:
            print(f"  input   {path} (missing)")
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True).stdout.strip()
        commit += " with uncommitted changes" if dirty else ""
    except (OSError, subprocess.CalledProcessError):
        commit = "unknown (no git)"
    print(f"  commit  {commit}", flush=True)
    RUN["source"] = f"{' '.join(str(path) for path in paths)} at {commit}"


def simulate(command, work, log_path, timeout, progress):
    """Run a simulation, echo its progress lines, and return its exit code and lines"""
    start = time.time()
    lines = []
    expired = threading.Event()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work)

        # Stop the simulation at the time-out even while it prints nothing.
        def stop():
            expired.set()
            process.kill()

        timer = threading.Timer(timeout, stop)
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip())
                if line.startswith(progress):
                    print(f"  {line.rstrip()} ({time.time() - start:.0f} s)", flush=True)
            code = process.wait()
        finally:
            timer.cancel()
    if expired.is_set():
        fail(f"simulation stopped after the time-out of {timeout} s, see {log_path}")
    return code, lines
