#!/usr/bin/env python3
"""Copy of a DEF's head and PINS section in which two pins trade places, for check-revb-pins-fails."""
import re
import sys


def main(source, target, first, second):
    lines = []
    with open(source) as stream:
        for line in stream:
            lines.append(line)
            if line.startswith("END PINS"):
                break
    places = {}
    name = None
    for index, line in enumerate(lines):
        match = re.match(r"\s*- (\S+)", line)
        if match:
            name = match.group(1).replace("\\", "")
        if name in (first, second) and re.search(r"(PLACED|FIXED) \(", line):
            places[name] = index
    if len(places) != 2:
        sys.exit(f"spoil_pins: {first} or {second} not found in {source}")
    pattern = r"(PLACED|FIXED) \( -?\d+ -?\d+ \)"
    a = re.search(pattern, lines[places[first]]).group(0)
    b = re.search(pattern, lines[places[second]]).group(0)
    lines[places[first]] = lines[places[first]].replace(a, b)
    lines[places[second]] = lines[places[second]].replace(b, a)
    with open(target, "w") as stream:
        stream.writelines(lines)
        stream.write("END DESIGN\n")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: spoil_pins.py SOURCE.def TARGET.def PIN PIN")
    main(*sys.argv[1:])
