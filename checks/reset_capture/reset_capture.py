#!/usr/bin/env python3
"""Structural check of a gate netlist: no register that a reset leaves standing loads from that reset."""

# rst_n and axi_rst_n are asserted asynchronously, and the core reset synchronizer's second flop is
# cleared at once, so these nets fall between clock edges. A register that a reset clears (its next
# state is constant while the reset is asserted) loads its reset value on the next edges, however the
# falling edge met the first one. A register that the reset does not clear, but whose next state or
# clock enable depends on the reset, keeps whatever it took on that edge, and each bit of it can see
# the falling reset on either side of the edge. Only the synchronizers may sample a reset so.
#
# The check evaluates every cell in three-valued logic, with the sign-off's functional case analysis
# (test_mode and scan_en 0), every register output unknown, and one reset asserted at a time. A register
# fails when its next state (data pins and the enables of the clock gates in front of it) depends on
# that reset but is not constant under it.

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "scan_shift"))
from netlist import NetlistError, kit_base, read_netlist  # noqa: E402

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
X = None


class CheckError(Exception):
    pass


# Liberty functions
BRACE = re.compile(r"[{}]")
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def parse_function(text):
    """A Liberty function as a nested tuple: ('pin', name), ('const', v), ('not', e), (op, [e...])."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise CheckError(f"unparsed function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise CheckError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise CheckError(f"unparsed function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        terms = [primary()]
        while peek() is not None and (peek() in ("*", "&", "!", "(") or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def expression():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    node = expression()
    if index != len(tokens):
        raise CheckError(f"unparsed function '{text}'")
    return node


def evaluate(node, values):
    """Three-valued value of a function: 0, 1 or X (None)."""
    kind = node[0]
    if kind == "pin":
        return values.get(node[1], X)
    if kind == "const":
        return node[1]
    if kind == "not":
        value = evaluate(node[1], values)
        return X if value is X else 1 - value
    results = [evaluate(term, values) for term in node[1]]
    if kind == "and":
        if 0 in results:
            return 0
        return X if X in results else 1
    if kind == "or":
        if 1 in results:
            return 1
        return X if X in results else 0
    if X in results:
        return X
    return sum(results) % 2


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.clear = None
        self.preset = None
        self.clock_gate = False


def closing_brace(text, opening):
    """Index of the brace that closes the one at the given index."""
    level = 0
    for match in BRACE.finditer(text, opening):
        level += 1 if match.group(0) == "{" else -1
        if level == 0:
            return match.start()
    raise CheckError("unbalanced braces in a Liberty file")


def read_liberty(paths, wanted):
    """Cells by kit base name, with pin functions, flop groups and clock gates."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            base = kit_base(match.group(1))
            if base is None or base not in wanted or base in cells:
                continue
            cell = Cell(base)
            end = closing_brace(text, match.end() - 1)
            body = text[match.end():end]
            group = re.compile(r"^\s*(pin|ff|latch)\s*\(([^)]*)\)\s*\{", re.M)
            for item in group.finditer(body):
                start = item.end()
                stop = closing_brace(body, start - 1)
                block = body[start:stop]
                top = re.sub(r"\{[^{}]*\}", "", block)
                while re.search(r"\{[^{}]*\}", top):
                    top = re.sub(r"\{[^{}]*\}", "", top)
                attributes = dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", top))
                names = [word.strip().strip('"') for word in item.group(2).split(",")]
                if item.group(1) == "pin":
                    direction = attributes.get("direction")
                    if direction == "input":
                        cell.inputs.append(names[0])
                    elif direction == "output":
                        cell.outputs[names[0]] = attributes.get("function")
                elif item.group(1) == "ff":
                    cell.state = names
                    cell.next_state = attributes.get("next_state")
                    cell.clocked_on = attributes.get("clocked_on")
                    cell.clear = attributes.get("clear")
                    cell.preset = attributes.get("preset")
                else:
                    raise CheckError(f"{base}: latch cells are not expected in the netlist")
            if re.search(r"^\s*clock_gating_integrated_cell\s*:", body, re.M):
                cell.clock_gate = True
            cells[base] = cell
    missing = sorted(wanted - set(cells))
    if missing:
        raise CheckError(f"no Liberty cell for {', '.join(missing)} under {LIB_DIR}")
    return cells


def load_list(path):
    if not os.path.isfile(path):
        raise CheckError(f"synchronizer list {path} not found")
    with open(path) as handle:
        paths = [line.strip() for line in handle if line.strip()]
    if not paths:
        raise CheckError(f"synchronizer list {path} is empty")
    return paths


def plain(name):
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    """Register of an instance name, without the bit and the synthesis suffix."""
    name = re.sub(r"\$_\w+_$", "", plain(instance))
    return re.sub(r"\[\d+\]$", "", name)


class Design:
    def __init__(self, module, cells, blackboxes):
        self.module = module
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.instances = []
        for name, direction in module.ports.items():
            for bit in module.port_bits(name):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
        for left, right in module.assigns:
            self.driver[left] = ("assign", right)
            self.loads[right].append(("assign", left))
        for instance in module.instances:
            if PHYSICAL.match(instance.master):
                continue
            if instance.master in blackboxes:
                for pin, bits in instance.pins.items():
                    if blackboxes[instance.master].get(pin) == "output":
                        for bit in bits:
                            self.driver[bit] = ("blackbox", instance.name)
                continue
            base = kit_base(instance.master)
            cell = cells[base]
            self.instances.append((instance, cell))
            for pin, bits in instance.pins.items():
                if len(bits) != 1:
                    raise CheckError(f"{instance.name}: bus pin {pin} on a standard cell")
                if pin in cell.outputs:
                    if bits[0] in self.driver:
                        raise CheckError(f"net {bits[0]} has two drivers")
                    self.driver[bits[0]] = ("cell", instance, cell, pin)
                elif pin in cell.inputs:
                    self.loads[bits[0]].append(("cell", instance, cell, pin))
                else:
                    raise CheckError(f"{instance.name}: {instance.master} has no pin {pin}")

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin)
        return bits[0] if bits else None


def simulate(design, fixed):
    """Three-valued value of every net, with the given nets fixed and register outputs unknown."""
    values = dict(fixed)
    functions = {}

    def value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                values[current] = int(current[-1]) if current[-1] in "01" else X
                stack.pop()
                continue
            source = design.driver.get(current)
            if source is None or source[0] in ("port", "blackbox"):
                values[current] = X
                stack.pop()
                continue
            if source[0] == "assign":
                if source[1] in values:
                    values[current] = values[source[1]]
                    stack.pop()
                else:
                    stack.append(source[1])
                continue
            _, instance, cell, pin = source
            if cell.state and not (cell.clear or cell.preset):
                values[current] = X
                stack.pop()
                continue
            needed = [design.pin_net(instance, name) for name in cell.inputs]
            pending = [bit for bit in needed if bit is not None and bit not in values]
            if pending:
                stack.extend(pending)
                continue
            pins = {name: values[bit] if bit is not None else X for name, bit in zip(cell.inputs, needed)}
            values[current] = output_value(cell, pin, pins, functions)
            stack.pop()
        return values[net]

    return value


def output_value(cell, pin, pins, functions):
    if cell.clock_gate:
        return X
    if cell.state:
        # An asynchronous flop drives its set or cleared value while that input is active, else unknown
        clear = evaluate(function_of(cell.clear, functions), pins) if cell.clear else 0
        preset = evaluate(function_of(cell.preset, functions), pins) if cell.preset else 0
        state = {}
        if clear == 1 and preset != 1:
            state = {cell.state[0]: 0, cell.state[1]: 1}
        elif preset == 1 and clear != 1:
            state = {cell.state[0]: 1, cell.state[1]: 0}
        return evaluate(function_of(cell.outputs[pin], functions), state)
    return evaluate(function_of(cell.outputs[pin], functions), pins)


def function_of(text, functions):
    if text not in functions:
        if text is None:
            raise CheckError("an output pin has no function")
        functions[text] = parse_function(text)
    return functions[text]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ksd_top")
    parser.add_argument("--synchronizers", required=True, help="instance paths of the synchronizers")
    parser.add_argument("--reset", action="append", required=True, help="reset pin, asserted low")
    parser.add_argument("--case", action="append", default=[], help="PIN=VALUE of the functional mode")
    parser.add_argument("--blackbox", action="append", default=[], help="MODULE:FILE with its port directions")
    options = parser.parse_args()

    try:
        modules = read_netlist(options.netlist)
        if options.top not in modules:
            raise CheckError(f"{options.netlist}: no module {options.top}")
        module = modules[options.top]
        blackboxes = {}
        for entry in options.blackbox:
            name, path = entry.split(":", 1)
            with open(path) as handle:
                text = handle.read()
            ports = dict((port, direction) for direction, port in re.findall(
                r"^\s*(input|output)\s+(?:logic|wire)?\s*(?:\[[^\]]*\]\s*)?(\w+)", text, re.M))
            if not ports:
                raise CheckError(f"no ports of {name} in {path}")
            blackboxes[name] = ports
        for name in modules:
            if name != options.top and name not in blackboxes:
                blackboxes[name] = dict(modules[name].ports)
        wanted = set()
        for instance in module.instances:
            if PHYSICAL.match(instance.master) or instance.master in blackboxes:
                continue
            base = kit_base(instance.master)
            if base is None:
                raise CheckError(f"{instance.name}: cell {instance.master} is neither a kit cell nor a black box")
            wanted.add(base)
        libraries = sorted(glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_*_RVT_SS_*.lib*")))
        libraries += sorted(glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_*_LVT_SS_*.lib*")))
        if not libraries:
            raise CheckError(f"no SS Liberty files under {LIB_DIR}")
        cells = read_liberty(libraries, wanted)
        design = Design(module, cells, blackboxes)
        synchronizers = load_list(options.synchronizers)

        case = {}
        for entry in options.case:
            pin, text = entry.split("=")
            if pin not in module.ports:
                raise CheckError(f"case pin {pin} is not a port of {options.top}")
            case[pin] = int(text)
        for reset in options.reset:
            if reset not in module.ports:
                raise CheckError(f"reset {reset} is not a port of {options.top}")

        # Registers, their clock gates, and their load inputs
        registers = []
        asynchronous = []
        unknown_clocks = []
        for instance, cell in design.instances:
            if not cell.state:
                continue
            name = plain(instance.name)
            synchronizer = any(name.startswith(path + ".") for path in synchronizers)
            if cell.clear or cell.preset:
                asynchronous.append(name)
                if not synchronizer:
                    raise CheckError(f"{name}: asynchronous flop outside the synchronizers")
                continue
            if synchronizer:
                continue
            clock_pins = set(re.findall(r"[A-Za-z_]\w*", cell.clocked_on or ""))
            data_pins = [pin for pin in cell.inputs if pin not in clock_pins]
            enables = []
            net = design.pin_net(instance, next(iter(clock_pins)))
            for _ in range(10000):
                source = design.driver.get(net)
                if source is None or source[0] == "port":
                    break
                if source[0] == "assign":
                    net = source[1]
                    continue
                if source[0] != "cell":
                    unknown_clocks.append(name)
                    break
                _, gate, gate_cell, _ = source
                if gate_cell.clock_gate:
                    enables.extend(design.pin_net(gate, pin) for pin in gate_cell.inputs if pin != "CLK")
                    net = design.pin_net(gate, "CLK")
                elif len(gate_cell.inputs) == 1 and not gate_cell.state:
                    net = design.pin_net(gate, gate_cell.inputs[0])
                else:
                    unknown_clocks.append(name)
                    break
            registers.append((name, instance, cell, data_pins, enables))
        if unknown_clocks:
            raise CheckError(f"{len(unknown_clocks)} registers with a clock through a cell that is neither a "
                             f"buffer, an inverter nor a clock gate, first {unknown_clocks[0]}")
        if not registers:
            raise CheckError("no register found")

        # Nets that each reset can reach, through every pin whose value can matter under the case analysis
        baseline = simulate(design, case)
        reach = {}
        for reset in options.reset:
            seen = {reset}
            frontier = [reset]
            while frontier:
                net = frontier.pop()
                for load in design.loads.get(net, []):
                    if load[0] == "assign":
                        targets = [load[1]]
                    else:
                        _, instance, cell, pin = load
                        if cell.clock_gate or (cell.state and not (cell.clear or cell.preset)):
                            continue
                        pins = {name: baseline(design.pin_net(instance, name)) if design.pin_net(instance, name)
                                else X for name in cell.inputs}
                        functions = {}
                        low = {**pins, pin: 0}
                        high = {**pins, pin: 1}
                        targets = []
                        for output in cell.outputs:
                            a = output_value(cell, output, low, functions)
                            b = output_value(cell, output, high, functions)
                            if a is X or b is X or a != b:
                                targets.append(design.pin_net(instance, output))
                    for target in targets:
                        if target is not None and target not in seen:
                            seen.add(target)
                            frontier.append(target)
            reach[reset] = seen

        # Each reset asserted alone
        failures = defaultdict(list)
        cleared = defaultdict(int)
        for reset in options.reset:
            value = simulate(design, {**case, reset: 0})
            for name, instance, cell, data_pins, enables in registers:
                nets = [design.pin_net(instance, pin) for pin in data_pins] + enables
                if not any(net in reach[reset] for net in nets if net is not None):
                    continue
                pins = {pin: value(design.pin_net(instance, pin)) if design.pin_net(instance, pin) else X
                        for pin in data_pins}
                loaded = evaluate(function_of(cell.next_state, {}), pins)
                enable = 1
                for net in enables:
                    level = value(net)
                    if level == 0:
                        enable = 0
                        break
                    if level is X:
                        enable = X
                if enable == 1 and loaded is not X:
                    cleared[reset] += 1
                else:
                    failures[reset].append(name)
    except (CheckError, NetlistError, OSError, ValueError) as error:
        print(f"reset capture: FAIL {options.netlist}: {error}")
        return 1

    print(f"reset capture: {options.netlist}: {len(registers)} registers checked, synchronizers "
          f"{', '.join(synchronizers)} ({len(asynchronous)} asynchronous flops) left out")
    for reset in options.reset:
        print(f"reset capture: {reset}: {cleared[reset]} registers cleared by it, "
              f"{len(failures[reset])} load from it without being cleared")
        groups = defaultdict(int)
        for name in failures[reset]:
            groups[register_name(name)] += 1
        for group, count in sorted(groups.items()):
            print(f"reset capture:   {reset}: {group} ({count} bits)")
    total = sum(len(names) for names in failures.values())
    if total:
        print(f"reset capture: FAIL {total} register bits take an asynchronously asserted reset as data")
        return 1
    print("reset capture: PASS no register that a reset leaves standing loads from that reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
