#!/usr/bin/env python3
"""Revision B's pins against revision A's, from the PINS sections of both DEFs: every pin that does
not move stays exactly where it was, and the moved pins keep their edge, layer and order and move
by about the planned shift."""
import argparse
import re
import sys


def read_pins(path):
    pins = {}
    name = None
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("PINS"):
                inside = True
                continue
            if line.startswith("END PINS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                pins[name] = {"layer": None, "rect": None, "place": None}
            match = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and name:
                pins[name]["layer"] = match.group(1)
                pins[name]["rect"] = tuple(int(value) for value in match.groups()[1:])
            match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and name:
                pins[name]["place"] = (int(match.group(1)), int(match.group(2)), match.group(3))
    if not inside:
        sys.exit(f"pins: FAIL, no PINS section in {path}")
    unplaced = [name for name, pin in pins.items() if pin["place"] is None or pin["layer"] is None]
    if unplaced:
        sys.exit(f"pins: FAIL, {len(unplaced)} pins without a place or layer in {path}, {unplaced[0]} first")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--moved", required=True, help="regular expression of the moved pins' names")
    parser.add_argument("--shift-um", type=float, required=True)
    parser.add_argument("--tolerance", type=float, default=0.2, help="share of the shift that the mean may miss by")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = read_pins(args.start)
    final = read_pins(args.final)
    moved = re.compile(args.moved)
    failures = []
    lines = []

    if set(start) != set(final):
        failures.append(f"pin sets differ: {len(set(start) - set(final))} gone, {len(set(final) - set(start))} new")

    kept = [name for name in start if name in final and not moved.fullmatch(name)]
    shifted = [name for name in start if name in final and moved.fullmatch(name)]
    if not shifted:
        failures.append("no pin matches the moved pattern")
    changed = [name for name in kept if start[name] != final[name]]
    lines.append(f"unmoved pins: {len(kept)}, {len(changed)} changed")
    for name in changed[:20]:
        lines.append(f"changed\t{name}\t{start[name]['place']}\t{final[name]['place']}")
    if changed:
        failures.append(f"{len(changed)} pins that must not move changed, {changed[0]} first")

    # The moved pins: one edge coordinate each, the same layer and orientation, the same order
    edge_changes = [name for name in shifted if start[name]["place"][1] != final[name]["place"][1]
                    or start[name]["layer"] != final[name]["layer"] or start[name]["place"][2] != final[name]["place"][2]]
    if edge_changes:
        failures.append(f"{len(edge_changes)} moved pins changed edge, layer or orientation, {edge_changes[0]} first")
    order_start = sorted(shifted, key=lambda name: start[name]["place"][0])
    order_final = sorted(shifted, key=lambda name: final[name]["place"][0])
    swapped = sum(1 for a, b in zip(order_start, order_final) if a != b)
    if swapped:
        first = next(a for a, b in zip(order_start, order_final) if a != b)
        failures.append(f"moved pins out of their order at {swapped} places, {first} first")
    if shifted:
        shifts = [(final[name]["place"][0] - start[name]["place"][0]) / args.dbu for name in shifted]
        mean = sum(shifts) / len(shifts)
        lines.append(f"moved pins: {len(shifted)}, shift {min(shifts):.3f} to {max(shifts):.3f} um, mean {mean:.3f} um "
                     f"(planned {args.shift_um:.1f} um)")
        if abs(mean - args.shift_um) > abs(args.shift_um) * args.tolerance:
            failures.append(f"mean shift {mean:.3f} um is not within {args.tolerance:.0%} of {args.shift_um:.1f} um")

    verdict = "PASS" if not failures else "FAIL, " + "; ".join(failures)
    with open(args.report, "w") as stream:
        stream.write(f"start {args.start}\nfinal {args.final}\n")
        stream.write("\n".join(lines) + "\n")
        stream.write(f"pins: {verdict}\n")
    print(f"pins: {verdict}")
    for line in lines[:2]:
        print(f"  {line}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
