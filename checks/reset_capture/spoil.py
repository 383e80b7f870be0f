#!/usr/bin/env python3
"""Spoiled copy of a netlist for the check's own test: one register group loads only while rst_n is high."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scan_shift"))
from netlist import NetlistError, read_netlist, rewire  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ksd_top")
    parser.add_argument("--register", default="u_register_file.read_value_q[0]")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    try:
        top = read_netlist(options.netlist)[options.top]
        drivers = {}
        for instance in top.instances:
            for pin, bits in instance.pins.items():
                if pin in ("Y", "GCLK", "Q", "QN"):
                    drivers[bits[0]] = instance
        register = next((instance for instance in top.instances
                         if re.sub(r"\$_\w+_$", "", instance.name.lstrip("\\")) == options.register), None)
        if register is None:
            raise NetlistError(f"register {options.register} not found")

        # Clock gate in front of the register, through the clock buffers
        net = register.net("CLK")
        gate = None
        for _ in range(100):
            driver = drivers.get(net)
            if driver is None:
                break
            if "GCLK" in driver.pins:
                gate = driver
                break
            if set(driver.pins) - {"A", "Y"}:
                break
            net = driver.net("A")
        if gate is None:
            raise NetlistError(f"no clock gate in front of {options.register}")

        with open(options.netlist) as handle:
            text = handle.read()
        text = rewire(text, gate.name, "ENA", options.reset)
    except (NetlistError, KeyError, OSError) as error:
        print(f"spoil: {error}")
        return 1
    with open(options.output, "w") as handle:
        handle.write(text)
    print(f"spoil: clock gate {gate.name} of {options.register} enabled by {options.reset}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
