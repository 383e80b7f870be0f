#!/usr/bin/env python3
"""Clock latency of revision B against revision A at every clock pin and corner."""
import argparse
import sys


def read(path):
    table = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: expected 4 fields, read {len(fields)}")
            pin, clock, corner, time = fields
            table[(pin, clock, corner)] = float(time)
    if not table:
        raise ValueError(f"{path}: no clock pins")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--a", required=True)
    parser.add_argument("--b", required=True)
    parser.add_argument("--noise-ps", type=float, required=True, help="largest difference taken as extraction noise")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        first = read(args.a)
        second = read(args.b)
    except (OSError, ValueError) as error:
        print(f"latency {args.level}: FAIL, {error}")
        return 1

    corners = sorted({key[2] for key in first})
    missing = sorted(set(first) - set(second))
    extra = sorted(set(second) - set(first))
    differences = sorted(((second[key] - first[key], key) for key in set(first) & set(second)),
                         key=lambda entry: -abs(entry[0]))
    over = [entry for entry in differences if abs(entry[0]) > args.noise_ps]
    with open(args.report, "w") as stream:
        stream.write(f"level {args.level}\nrevision_a {args.a}\nrevision_b {args.b}\nnoise_ps {args.noise_ps}\n")
        for corner in corners:
            here = [entry[0] for entry in differences if entry[1][2] == corner]
            worst = max((abs(value) for value in here), default=0.0)
            nonzero = sum(1 for value in here if value != 0.0)
            stream.write(f"corner {corner}: {len(here)} pins, {nonzero} differ, largest {worst:.3f} ps\n")
        for key in missing:
            stream.write(f"missing_in_b\t{key[0]}\t{key[1]}\t{key[2]}\n")
        for key in extra:
            stream.write(f"new_in_b\t{key[0]}\t{key[1]}\t{key[2]}\n")
        for value, key in differences:
            if value != 0.0:
                stream.write(f"differs\t{key[0]}\t{key[1]}\t{key[2]}\t{first[key]:.3f}\t{second[key]:.3f}\t{value:+.3f}\n")
    failed = bool(missing or extra or over)
    worst = differences[0] if differences else (0.0, ("-", "-", "-"))
    print(f"latency {args.level}: {'FAIL' if failed else 'PASS'}, {len(first)} pin and corner figures; "
          f"{sum(1 for entry in differences if entry[0] != 0.0)} differ, largest {worst[0]:+.3f} ps at {worst[1][0]} "
          f"({worst[1][2]}), {len(over)} over {args.noise_ps} ps; {len(missing)} missing and {len(extra)} new in B")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
