#!/usr/bin/env python3
"""Copies a netlist for simulation, renaming each instance that has the name of a net."""

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", re.M)
INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|\w+)(\s*\()", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    try:
        with open(options.input) as handle:
            text = handle.read()
    except OSError as error:
        print(f"error: {error}")
        return 1

    # OpenROAD allows a buffer named like the net it drives, Verilog does not
    modules = re.split(r"(?=^module\s)", text, flags=re.M)
    renamed = []
    for position, body in enumerate(modules):
        nets = set(DECLARATION.findall(body))

        def rename(match):
            master, name = match.group(2), match.group(4)
            if master in KEYWORDS or name not in nets:
                return match.group(0)
            renamed.append(name)
            new_name = f"\\{name.lstrip(chr(92))}__instance " if name.startswith("\\") else f"{name}__instance"
            return f"{match.group(1)}{master}{match.group(3)}{new_name}{match.group(5)}"

        modules[position] = INSTANCE.sub(rename, body)
    with open(options.output, "w") as handle:
        handle.write("".join(modules))
    print(f"instances renamed: {len(renamed)}{' (' + ', '.join(renamed[:3]) + ' ...)' if renamed else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
