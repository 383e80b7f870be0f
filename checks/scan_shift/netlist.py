"""Reader for the structural Verilog that OpenROAD writes, and the pin directions of the cells it uses."""

import glob
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")
STD_CELL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}

    def net(self, pin):
        bits = self.pins.get(pin)
        return bits[0] if bits else None


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def _strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def _tokens(text):
    # An escaped identifier runs to the next white space, so it must be cut before the other patterns
    position = 0
    result = []
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unexpected text near '{text[position:position + 40]}'")
        result.append(match.group(0))
        position = match.end()
    return result


class _Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        token = self.tokens[self.index]
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' (token {self.index})")
        self.index += 1
        return token

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of an expression, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token == ")":
            return []
        token = self.take()
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                text = digits.rjust(int(width), "0")
            else:
                text = bin(int(digits, 16 if base == "h" else 10))[2:].rjust(int(width), "0")
            return [f"1'b{bit}" for bit in text[-int(width):]]
        if token.startswith("\\"):
            return [token]
        if self.peek() == "[" and self.peek(2) == "]":
            self.take("[")
            index = self.take()
            self.take("]")
            return [f"{token}[{index}]"]
        if self.peek() == "[":
            msb, lsb = self.range_()
            if msb == lsb:
                return [f"{token}[{msb}]"]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
        if token in module.widths:
            return module.port_bits(token)
        return [token]

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                width = (None, None)
                if self.peek() == "[":
                    width = self.range_()
                names = [self.take()]
                while self.peek() == ",":
                    self.take(",")
                    names.append(self.take())
                self.take(";")
                for name in names:
                    if width[0] is not None:
                        module.widths[name] = width
                    if keyword != "wire":
                        module.ports[name] = keyword
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                master = self.take()
                if self.peek() == "#":
                    raise NetlistError(f"parameter override on {master} is not expected in a netlist")
                instance = Instance(self.take(), master)
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(instance)
        self.take("endmodule")
        return module


def read_netlist(path):
    """Modules of a structural netlist by name."""
    if not os.path.isfile(path):
        raise NetlistError(f"netlist {path} not found")
    with open(path) as handle:
        text = _strip_comments(handle.read())
    parser = _Parser(_tokens(text))
    modules = {}
    while parser.peek() is not None:
        if parser.peek() != "module":
            raise NetlistError(f"{path}: expected a module, found '{parser.peek()}'")
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def _model_ports(text):
    """Port directions of every module in a Verilog model file, ANSI or not."""
    result = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        name, header, body = match.group(1), match.group(3), match.group(4)
        directions = {}
        for declaration in re.finditer(r"\b(input|output|inout)\b([^;,)]*(?:,(?!\s*(?:input|output|inout)\b)[^;,)]*)*)",
                                       header + ";" + body):
            kind = declaration.group(1)
            for word in declaration.group(2).split(","):
                word = re.sub(r"\[[^\]]*\]", " ", word)
                word = re.sub(r"\b(wire|reg|logic)\b", " ", word).strip()
                if re.fullmatch(r"\w+", word):
                    directions[word] = kind
        result[name] = directions
    return result


def kit_base(master):
    """Base name of an ASAP7 cell without its flavour (NAND2x1 for NAND2x1_ASAP7_75t_SL)."""
    match = re.match(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$", master)
    return match.group(1) if match else None


class Library:
    """Pin directions of the ASAP7 cells (from the kit's RVT models), the macros and netlist modules."""

    def __init__(self, macro_models=(), modules=()):
        self.cells = {}
        for path in sorted(glob.glob(os.path.join(STD_CELL_DIR, "asap7sc7p5t_*_RVT_*.v"))):
            with open(path) as handle:
                for name, directions in _model_ports(_strip_comments(handle.read())).items():
                    base = kit_base(name)
                    if base:
                        self.cells[base] = directions
        if not self.cells:
            raise NetlistError(f"no ASAP7 cell models under {STD_CELL_DIR}")
        self.macros = {}
        for path in macro_models:
            with open(path) as handle:
                self.macros.update(_model_ports(_strip_comments(handle.read())))
        self.modules = {}
        for module in modules:
            self.modules[module.name] = dict(module.ports)

    def directions(self, master):
        if master in self.modules:
            return self.modules[master]
        if master in self.macros:
            return self.macros[master]
        base = kit_base(master)
        if base in self.cells:
            return self.cells[base]
        if PHYSICAL.match(master):
            return {}
        raise NetlistError(f"no model for cell {master}")


def connectivity(module, library):
    """Driver and loads of every net: net -> (driver, [loads]); an entry is (instance or None for a port, pin)."""
    drivers = {}
    loads = {}
    for name, direction in module.ports.items():
        for bit in module.port_bits(name):
            if direction == "input":
                drivers[bit] = (None, bit)
            else:
                loads.setdefault(bit, []).append((None, bit))
    for instance in module.instances:
        directions = library.directions(instance.master)
        for pin, bits in instance.pins.items():
            direction = directions.get(pin)
            if direction is None:
                raise NetlistError(f"{instance.name}: {instance.master} has no pin {pin}")
            for position, bit in enumerate(bits):
                pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                if direction == "output":
                    if bit in drivers and not bit.startswith("1'b"):
                        raise NetlistError(f"net {bit} has two drivers")
                    drivers[bit] = (instance, pin_bit)
                else:
                    loads.setdefault(bit, []).append((instance, pin_bit))
    for left, right in module.assigns:
        loads.setdefault(right, []).append(("assign", left))
        drivers[left] = ("assign", right)
    return drivers, loads


def rewire(text, instance_name, pin, net):
    """Netlist text with one scalar pin of one instance moved to another net."""
    name = re.escape(instance_name) + (r"\s" if instance_name.startswith("\\") else r"\b")
    header = re.search(rf"^\s*\w+\s+{name}\s*\(", text, re.M)
    if not header:
        raise NetlistError(f"instance {instance_name} not found")
    end = text.index(";", header.end())
    body = text[header.end():end]
    new_body, count = re.subn(rf"\.{pin}\((\\\S+ |[^()]+)\)", lambda match: f".{pin}({net})", body)
    if count != 1:
        raise NetlistError(f"{instance_name} has no single pin {pin}")
    return text[:header.end()] + new_body + text[end:]
