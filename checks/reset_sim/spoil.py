#!/usr/bin/env python3
"""Spoiled copy of a netlist for the check's own test: the register behind one output never leaves X."""

import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scan_shift"))
from chain_trace import cell_kind, escaped  # noqa: E402
from netlist import Library, NetlistError, connectivity, read_netlist, rewire  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ksd_slice")
    parser.add_argument("--port", default="digit_n_valid")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    try:
        modules = read_netlist(options.netlist)
        library = Library(sorted(glob.glob("rtl/macros/*.v")), modules.values())
        top = modules[options.top]
        drivers, _ = connectivity(top, library)
        net = options.port
        flop = None
        for _ in range(20):
            instance, pin = drivers[net]
            kind = cell_kind(library, instance.master)
            if kind in ("buffer", "inverter"):
                net = instance.net("A")
                continue
            if kind in ("flop", "scan_flop"):
                flop = instance
            break
        if flop is None:
            raise NetlistError(f"no register found behind {options.port}")
        # D from its own QN keeps an unknown start unknown, whatever rst_n does
        with open(options.netlist) as handle:
            text = rewire(handle.read(), flop.name, "D", escaped(flop.net("QN")))
    except (NetlistError, OSError, KeyError, TypeError) as error:
        print(f"error: {error}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
    with open(options.output, "w") as handle:
        handle.write(text)
    print(f"{flop.name.lstrip(chr(92))} (behind {options.port}): D moved to its own QN {flop.net('QN')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
