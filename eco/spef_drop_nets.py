#!/usr/bin/env python3
"""Copy a SPEF without the D_NET sections of the nets named in a list (one name a line)."""
import sys


def main(spef_in, names_file, spef_out):
    with open(names_file) as stream:
        dropped_names = {line.strip() for line in stream if line.strip()}
    indices = {}
    skipping = False
    dropped = 0
    with open(spef_in) as source, open(spef_out, "w") as target:
        section = None
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                token = line.split()[1]
                name = indices.get(token, token).replace("\\", "")
                skipping = name in dropped_names
                if skipping:
                    dropped += 1
            elif section == "map" and line[1:2].isdigit():
                index, name = line.split(maxsplit=1)
                indices[index] = name.strip()
            elif line.startswith("*") and line[1:2].isalpha():
                section = None
            if not skipping:
                target.write(line)
            elif line.startswith("*END"):
                skipping = False
    if dropped != len(dropped_names):
        sys.exit(f"{spef_in}: {dropped} of {len(dropped_names)} listed nets found")
    print(f"{spef_out}: {dropped} nets left out")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: spef_drop_nets.py IN.spef NAMES OUT.spef")
    main(*sys.argv[1:])
