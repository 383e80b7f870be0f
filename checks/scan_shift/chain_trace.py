#!/usr/bin/env python3
"""Traces every scan chain of a netlist from scan_in[c] to scan_out[c] and checks the chain rules."""

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Library, NetlistError, connectivity, kit_base, read_netlist  # noqa: E402


def cell_kind(library, master):
    if master in library.modules:
        return "module"
    if master in library.macros:
        return "macro"
    base = kit_base(master) or ""
    pins = library.directions(master)
    if re.match(r"^(BUF|HB)", base):
        return "buffer"
    if re.match(r"^(INV|CKINV)", base):
        return "inverter"
    if "GCLK" in pins:
        return "clock_gate"
    if "CLK" in pins and "D" in pins and ("Q" in pins or "QN" in pins):
        return "scan_flop" if "SI" in pins else "flop"
    return "logic"


def escaped(name):
    """A name as it must stand in a hierarchical reference."""
    return name + " " if name.startswith("\\") else name


def plain(name):
    return name[1:] if name.startswith("\\") else name


def pin_net(instance, pin_bit):
    match = re.match(r"^(\w+)\[(\d+)\]$", pin_bit)
    if match and match.group(1) in instance.pins:
        bits = instance.pins[match.group(1)]
        return bits[len(bits) - 1 - int(match.group(2))]
    return instance.net(pin_bit)


def rtl_synchronizer_paths(rtl_dir, top, synchronizer_modules):
    """Instance paths of the synchronizer modules below the top, from the RTL's instantiations."""
    children = {}
    names = set()
    texts = {}
    for path in sorted(glob.glob(os.path.join(rtl_dir, "*.sv"))):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            names.add(match.group(1))
            texts[match.group(1)] = match.group(2)
    for name, body in texts.items():
        for match in re.finditer(r"^\s*(\w+)\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", body, re.M):
            if match.group(1) in names:
                children.setdefault(name, []).append((match.group(1), match.group(2)))
    paths = []

    def walk(module, prefix):
        for child, instance in children.get(module, []):
            path = f"{prefix}{instance}"
            if child in synchronizer_modules:
                paths.append(path)
            walk(child, path + ".")

    walk(top, "")
    return paths


class Tracer:
    def __init__(self, modules, library, synchronizer_paths):
        self.modules = modules
        self.library = library
        self.synchronizer_paths = synchronizer_paths
        self.nets = {}
        self.cache = {}

    def connectivity(self, module):
        if module.name not in self.nets:
            self.nets[module.name] = connectivity(module, self.library)
        return self.nets[module.name]

    def follow(self, module, net):
        """Scan loads reached from a net through buffers and inverters: (kind, instance, pin, inversions)."""
        drivers, loads = self.connectivity(module)
        stack = [(net, 0)]
        seen = set()
        terminals = []
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance is None:
                    if pin.startswith("scan_out"):
                        terminals.append(("port", None, pin, inversions))
                    continue
                if instance == "assign":
                    stack.append((pin, inversions))
                    continue
                kind = cell_kind(self.library, instance.master)
                if kind == "buffer" and pin == "A":
                    stack.append((instance.net("Y"), inversions))
                elif kind == "inverter" and pin == "A":
                    stack.append((instance.net("Y"), inversions + 1))
                elif kind == "scan_flop" and pin == "SI":
                    terminals.append(("flop", instance, pin, inversions))
                elif kind == "module" and pin.startswith("scan_in"):
                    terminals.append(("module", instance, pin, inversions))
        return terminals

    def trace(self, module, start_port):
        """Chain from an input port to the scan output it reaches: (exit port, flop names, inversions, clocks)."""
        key = (module.name, start_port)
        if key in self.cache:
            return self.cache[key]
        flops = []
        clocks = set()
        inversions = 0
        net = start_port
        visited = set()
        where = f"{module.name} {start_port}"
        while True:
            terminals = self.follow(module, net)
            if not terminals:
                last = flops[-1] if flops else start_port
                raise NetlistError(f"{where}: the chain breaks after {last} (net {net} reaches no scan input"
                                   f" or scan output)")
            if len(terminals) > 1:
                names = ", ".join(plain(t[1].name) + "." + t[2] if t[1] else t[2] for t in terminals[:4])
                raise NetlistError(f"{where}: the chain forks at net {net} into {names}")
            kind, instance, pin, hops = terminals[0]
            inversions += hops
            if kind == "port":
                self.cache[key] = (pin, flops, inversions, clocks)
                return self.cache[key]
            if instance.name in visited:
                raise NetlistError(f"{where}: the chain loops through {plain(instance.name)}")
            visited.add(instance.name)
            if kind == "flop":
                flops.append(plain(instance.name))
                clocks.add(self.clock_root(module, instance.net("CLK")))
                if instance.net("QN") is not None:
                    inversions += 1
                    net = instance.net("QN")
                else:
                    net = instance.net("Q")
                if net is None:
                    raise NetlistError(f"{where}: {plain(instance.name)} drives nothing")
            else:
                child = self.modules[instance.master]
                exit_port, child_flops, child_inversions, child_clocks = self.trace(child, pin)
                inside = plain(instance.name) + "."
                flops.extend(inside + name for name in child_flops)
                for clock in child_clocks:
                    clocks.add(self.clock_root(module, pin_net(instance, clock)))
                inversions += child_inversions
                net = pin_net(instance, exit_port)
                if net is None:
                    raise NetlistError(f"{where}: {plain(instance.name)}.{exit_port} is open")

    def clock_root(self, module, net):
        """The port that clocks a net, back through buffers, inverters and clock gates."""
        drivers, loads = self.connectivity(module)
        for _ in range(200):
            driver = drivers.get(net)
            if driver is None:
                return f"undriven {net}"
            instance, pin = driver
            if instance is None:
                return pin
            if instance == "assign":
                net = pin
                continue
            kind = cell_kind(self.library, instance.master)
            if kind in ("buffer", "inverter"):
                net = instance.net("A")
            elif kind == "clock_gate":
                net = instance.net("CLK")
            else:
                return f"{plain(instance.name)}.{pin}"
        return f"clock loop at {net}"

    def source(self, module, net):
        """The driver of a net back through buffers and inverters: (port or pin, inversions)."""
        drivers, loads = self.connectivity(module)
        inversions = 0
        for _ in range(200):
            driver = drivers.get(net)
            if driver is None:
                return f"undriven {net}", inversions
            instance, pin = driver
            if instance is None:
                return pin, inversions
            if instance == "assign":
                net = pin
                continue
            kind = cell_kind(self.library, instance.master)
            if kind not in ("buffer", "inverter"):
                return f"{plain(instance.name)}.{pin}", inversions
            inversions += kind == "inverter"
            net = instance.net("A")
        return f"loop at {net}", inversions

    def all_flops(self, module):
        """Every flop below a module: (hierarchical name, scan or plain, first stage of a synchronizer)."""
        drivers, loads = self.connectivity(module)
        result = []
        for instance in module.instances:
            kind = cell_kind(self.library, instance.master)
            if kind in ("flop", "scan_flop"):
                result.append((plain(instance.name), kind, instance))
            elif kind == "module":
                for name, child_kind, child in self.all_flops(self.modules[instance.master]):
                    result.append((plain(instance.name) + "." + name, child_kind, child))
        return result

    def synchronizer_of(self, name):
        for path in self.synchronizer_paths:
            if name.startswith(path + "."):
                return path
        return None

    def first_stages(self, module):
        """First-stage flops of each synchronizer: a flop whose D comes from no flop of the same synchronizer."""
        drivers, loads = self.connectivity(module)
        result = set()
        for instance in module.instances:
            kind = cell_kind(self.library, instance.master)
            if kind not in ("flop", "scan_flop"):
                continue
            path = self.synchronizer_of(plain(instance.name))
            if path is None:
                continue
            net = instance.net("D")
            source = None
            for _ in range(50):
                driver = drivers.get(net)
                if driver is None or driver[0] is None or driver[0] == "assign":
                    break
                driver_kind = cell_kind(self.library, driver[0].master)
                if driver_kind in ("buffer", "inverter"):
                    net = driver[0].net("A")
                    continue
                if driver_kind in ("flop", "scan_flop"):
                    source = driver[0]
                break
            if source is None or self.synchronizer_of(plain(source.name)) != path:
                result.add(plain(instance.name))
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--macros", default="rtl/macros")
    parser.add_argument("--synchronizers", default="ksd_reset_sync,ksd_sync_2ff")
    parser.add_argument("--json", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    problems = []
    notes = []
    result = {"top": options.top, "chains": [], "clock_gates": [], "problems": problems, "notes": notes}
    try:
        modules = {}
        for path in options.netlist:
            modules.update(read_netlist(path))
        if options.top not in modules:
            raise NetlistError(f"module {options.top} not in {', '.join(options.netlist)}")
        library = Library(sorted(glob.glob(os.path.join(options.macros, "*.v"))), modules.values())
        synchronizer_paths = rtl_synchronizer_paths(options.rtl, options.top, options.synchronizers.split(","))
        tracer = Tracer(modules, library, synchronizer_paths)
        top = modules[options.top]
        result["ports"] = {name: [direction, *top.widths.get(name, (None, None))]
                           for name, direction in top.ports.items()}

        membership = {}
        for chain in range(options.chains):
            start = f"scan_in[{chain}]"
            if top.ports.get("scan_in") != "input" or start not in top.port_bits("scan_in"):
                problems.append(f"chain {chain}: no port {start}")
                continue
            try:
                exit_port, flops, inversions, clocks = tracer.trace(top, start)
            except NetlistError as error:
                problems.append(f"chain {chain}: {error}")
                continue
            if exit_port != f"scan_out[{chain}]":
                problems.append(f"chain {chain}: {start} reaches {exit_port}, not scan_out[{chain}]")
            for name in flops:
                membership.setdefault(name, []).append(chain)
            result["chains"].append({"chain": chain, "scan_in": start, "scan_out": exit_port, "length": len(flops),
                                     "inversions": inversions, "parity": inversions % 2,
                                     "first": flops[0] if flops else None, "last": flops[-1] if flops else None,
                                     "clocks": sorted(clocks)})
            if not flops:
                problems.append(f"chain {chain}: no flop between {start} and {exit_port}")

        flops = tracer.all_flops(top)
        first_stages = tracer.first_stages(top)
        synchronizer_flops = [name for name, kind, instance in flops if tracer.synchronizer_of(name)]
        missing = [name for name, kind, instance in flops
                   if name not in membership and tracer.synchronizer_of(name) is None]
        repeated = [name for name, chains in membership.items() if len(chains) > 1]
        for name in missing[:10]:
            problems.append(f"flop {name} is on no chain")
        if len(missing) > 10:
            problems.append(f"{len(missing) - 10} more flops are on no chain")
        for name in repeated[:10]:
            problems.append(f"flop {name} is on chains {membership[name]}")
        on_chains = [name for name in synchronizer_flops if name in membership]
        if on_chains:
            notes.append(f"synchronizer flops on a chain: {', '.join(on_chains)}")
        for entry in result["chains"]:
            if entry["last"] in first_stages:
                problems.append(f"chain {entry['chain']} ends on the synchronizer first stage {entry['last']}")
        if len(result["chains"]) != options.chains:
            problems.append(f"{len(result['chains'])} chains traced, {options.chains} expected")
        if synchronizer_paths and not synchronizer_flops:
            problems.append(f"no flop found below the synchronizers {', '.join(synchronizer_paths)}")

        # Clock gates, whose functional enables the simulation forces low. Each test enable must come
        # from scan_en, or shift depends on the functional enables.
        def gates(module, prefix, outer):
            for instance in module.instances:
                kind = cell_kind(library, instance.master)
                if kind == "clock_gate":
                    result["clock_gates"].append(prefix + [instance.name])
                    source, inversions = outer(module, instance.net("SE"))
                    if source != "scan_en" or inversions % 2:
                        where = ".".join(plain(name) for name in prefix + [instance.name])
                        problems.append(f"clock gate {where}: SE comes from {source}"
                                        f"{' inverted' if inversions % 2 else ''}, not scan_en")
                elif kind == "module":
                    def through(child, net, instance=instance, module=module, outer=outer):
                        source, inversions = tracer.source(child, net)
                        if child.ports.get(source) == "input":
                            source, more = outer(module, pin_net(instance, source))
                            inversions += more
                        return source, inversions

                    gates(modules[instance.master], prefix + [instance.name], through)

        gates(top, [], tracer.source)
        result.update({"flops": len(flops), "synchronizer_flops": synchronizer_flops,
                       "synchronizer_paths": synchronizer_paths, "first_stages": sorted(first_stages),
                       "on_chains": len(membership), "missing": len(missing), "repeated": len(repeated)})
    except (NetlistError, OSError) as error:
        problems.append(str(error))

    with open(options.json, "w") as handle:
        json.dump(result, handle, indent=1)
    with open(options.report, "w") as handle:
        handle.write(f"Scan chains of {options.top} ({', '.join(options.netlist)})\n\n")
        handle.write(f"{'chain':>5} {'flops':>6} {'inversions':>10} {'parity':>6}  clocks  first .. last\n")
        for entry in result["chains"]:
            handle.write(f"{entry['chain']:>5} {entry['length']:>6} {entry['inversions']:>10} "
                         f"{'odd' if entry['parity'] else 'even':>6}  {','.join(entry['clocks'])}  "
                         f"{entry['first']} .. {entry['last']}\n")
        if "flops" in result:
            handle.write(f"\nflops {result['flops']}, on chains {result['on_chains']}, "
                         f"synchronizer flops {len(result['synchronizer_flops'])} "
                         f"({', '.join(result['synchronizer_flops']) or 'none'})\n")
            handle.write(f"clock gates {len(result['clock_gates'])}\n")
        for line in notes:
            handle.write(f"note: {line}\n")
        for line in problems:
            handle.write(f"error: {line}\n")
    for line in problems:
        print(f"error: {line}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
