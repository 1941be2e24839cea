# ----------------------------------------------------------------------
# netlist.py: gate netlist reader and cone signatures
# ----------------------------------------------------------------------

import gzip
import random
import re

# ----------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------

def read_functions(lib_paths):
    """Output pin functions and pin directions of every cell in the files."""
    functions = {}
    directions = {}
    for path in lib_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text):
            cell = cell_match.group(1)
            start = cell_match.end()
            following = text.find("\n  cell (", start)
            if following < 0:
                following = len(text)
            body = text[start:following]
            pins = directions.setdefault(cell, {})
            for pin_match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin = pin_match.group(1)
                chunk = body[pin_match.end():pin_match.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
                pins[pin] = direction.group(1) if direction else "input"
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', chunk.split("pin (")[0])
                if function and pins[pin] == "output":
                    functions[(cell, pin)] = function.group(1)
    return functions, directions


def compile_function(expression):
    """A Python expression over an environment dict, for words of bits."""
    if expression.strip() in ("0", "1"):
        return "0" if expression.strip() == "0" else "-1"
    tokens = re.findall(r"[A-Za-z_]\w*|[()!&|^*+']", expression)
    out = []
    for index, token in enumerate(tokens):
        if token in "!":
            out.append("~")
        elif token in ("&", "*"):
            out.append("&")
        elif token in ("|", "+"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "'":
            out.insert(_operand_start(out), "~(")
            out.append(")")
        elif token in "()":
            out.append(token)
        else:
            if out and (out[-1] == ")" or out[-1].startswith("v[")):
                out.append("&")
            out.append(f"v['{token}']")
    return "".join(out)


def _operand_start(out):
    depth = 0
    for index in range(len(out) - 1, -1, -1):
        if out[index] == ")":
            depth += 1
        elif out[index] == "(" or out[index] == "~(":
            depth -= 1
        if depth == 0:
            return index
    return 0

# ----------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.assigns = []
        text = open(path).read()
        body = text[text.find(");") + 2:]
        for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?);", body, re.M):
            width = match.group(2)
            name = match.group(3)
            if width:
                high, low = (int(x) for x in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = match.group(1)
            else:
                self.ports[name] = match.group(1)
        for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            self.assigns.append((clean(match.group(1)), clean(match.group(2))))
        cell_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for match in cell_pattern.finditer(body):
            master = match.group(1)
            if master in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            pins = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
                connection = pin_match.group(2).strip()
                if connection.startswith("{"):
                    bits = re.findall(r"\\\S+\s|[^,{}\s]+", connection)
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin_match.group(1)}[{index}]"] = clean(bit)
                elif connection:
                    pins[pin_match.group(1)] = clean(connection)
            self.cells[clean(match.group(2))] = (master, pins)

    def drivers_and_loads(self, directions):
        drivers = {}
        loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin_direction(directions, master, pin) == "output":
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                drivers[port] = ("PORT", port)
            else:
                loads.setdefault(port, []).append(("PORT", port))
        return drivers, loads


def pin_direction(directions, master, pin):
    """A pin's direction; a bus bit of a macro takes its bus's."""
    if master.startswith("fakeram"):
        return "output" if pin.startswith("rd_out") else "input"
    return directions.get(master, {}).get(pin, "input")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name

# ----------------------------------------------------------------------
# Cone signatures
# ----------------------------------------------------------------------

def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC"))


def register_key(name):
    """The RTL register a flop stands for: its name up to the type suffix."""
    return name.split("$")[0]


class Simulator:
    """Random words on register outputs and inputs, evaluated forward."""

    def __init__(self, netlist, functions, directions, width=256, seed=1):
        self.netlist = netlist
        self.functions = functions
        self.directions = directions
        self.width = width
        self.mask = (1 << width) - 1
        self.drivers, self.loads = netlist.drivers_and_loads(directions)
        self.values = {}
        self.seed = seed
        self.compiled = {}

    def source_word(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(self.width)

    def value(self, net, stack=None):
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "0", "1'h0"):
            return 0
        if net in ("1'b1", "1", "1'h1"):
            return self.mask
        driver = self.drivers.get(net)
        if driver is None:
            for target, source in self.netlist.assigns:
                if target == net:
                    result = self.value(source)
                    self.values[net] = result
                    return result
            result = self.source_word("undriven:" + net)
        elif driver[0] == "PORT":
            result = self.source_word("port:" + net)
        else:
            name, pin = driver
            master, pins = self.netlist.cells[name]
            if is_register(master) or master.startswith("ICG") or master.startswith("fakeram"):
                result = self.source_word(f"reg:{register_key(name)}:{pin}")
                if pin.startswith("QN"):
                    result = ~self.source_word(f"reg:{register_key(name)}:Q") & self.mask
                elif pin == "Q":
                    result = self.source_word(f"reg:{register_key(name)}:Q")
            else:
                code = self.compiled.get((master, pin))
                if code is None:
                    expression = self.functions.get((master, pin))
                    if expression is None:
                        raise KeyError(f"no function for {master}/{pin}")
                    code = compile(compile_function(expression), master, "eval")
                    self.compiled[(master, pin)] = code
                inputs = {}
                for input_pin, input_net in pins.items():
                    if self.directions.get(master, {}).get(input_pin) != "output":
                        inputs[input_pin] = self.value(input_net)
                result = eval(code, {}, {"v": inputs}) & self.mask
        self.values[net] = result
        return result


def clock_enables(sim, net, depth=0):
    """Enable words of the clock gates between a register's clock pin and a port."""
    enables = []
    while depth < 200:
        driver = sim.drivers.get(net)
        if driver is None or driver[0] == "PORT":
            return enables
        name, pin = driver
        master, pins = sim.netlist.cells[name]
        if master.startswith("ICG"):
            enable = sim.value(pins["ENA"])
            if "SE" in pins:
                enable |= sim.value(pins["SE"])
            enables.append(enable)
            net = pins["CLK"]
        else:
            inputs = [p for p in pins if sim.directions.get(master, {}).get(p) != "output"]
            if len(inputs) != 1:
                return enables
            net = pins[inputs[0]]
        depth += 1
    return enables


def next_states(sim):
    """Next-state word of every register, clock gates folded in."""
    result = {}
    for name, (master, pins) in sim.netlist.cells.items():
        if not is_register(master) or "D" not in pins:
            continue
        key = register_key(name)
        data = sim.value(pins["D"])
        if "SE" in pins and "SI" in pins:
            select = sim.value(pins["SE"])
            data = (data & ~select | sim.value(pins["SI"]) & select) & sim.mask
        held = sim.source_word(f"reg:{key}:Q")
        for enable in clock_enables(sim, pins.get("CLK", "")):
            data = (data & enable | held & ~enable) & sim.mask
        result[key] = data
    return result
