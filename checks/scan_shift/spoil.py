#!/usr/bin/env python3
"""Spoiled netlists for the check's own test: a chain joined to another, or a clock gate off scan_en."""

import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Library, NetlistError, read_netlist, rewire  # noqa: E402
from chain_trace import Tracer, escaped  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ksd_slice")
    parser.add_argument("--output", required=True)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--mode", choices=["join", "gate"], default="join")
    options = parser.parse_args()
    try:
        modules = read_netlist(options.netlist)
        library = Library(sorted(glob.glob("rtl/macros/*.v")), modules.values())
        tracer = Tracer(modules, library, [])
        top = modules[options.top]
        with open(options.netlist) as handle:
            text = handle.read()
        if options.mode == "gate":
            gate = next(instance for instance in top.instances if instance.master.startswith("ICG"))
            text = rewire(text, gate.name, "SE", "1'b0")
            message = f"{gate.name.lstrip(chr(92))}: SE tied low"
        else:
            text, message = join(tracer, top, text, options.position)
    except (NetlistError, OSError, IndexError, KeyError, StopIteration) as error:
        print(f"error: {error}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
    with open(options.output, "w") as handle:
        handle.write(text)
    print(message)
    return 0


def join(tracer, top, text, position):
    """One flop of chain 1 takes its SI from the SI net of the flop at the same place on chain 2."""
    victim = tracer.trace(top, "scan_in[1]")[1][position]
    donor = tracer.trace(top, "scan_in[2]")[1][position]
    instances = {instance.name.lstrip(chr(92)): instance for instance in top.instances}
    net = instances[donor].net("SI")
    text = rewire(text, instances[victim].name, "SI", escaped(net))
    return text, f"{victim}: SI moved to {net}, the SI net of {donor} on chain 2"


if __name__ == "__main__":
    sys.exit(main())
