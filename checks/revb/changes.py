#!/usr/bin/env python3
"""Instances that revision B added, resized, moved or removed, against the specification's 10% of the start."""
import argparse
import sys

LIMIT_PCT = 10.0


def read(path):
    table = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: expected 6 fields, read {len(fields)}")
            name, master, x, y, orient, _status = fields
            table[name] = (master, int(x), int(y), orient)
    if not table:
        raise ValueError(f"{path}: no instances")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True, help="instances of the revision A database")
    parser.add_argument("--final", required=True, help="instances of the revision B database")
    parser.add_argument("--report", required=True)
    parser.add_argument("--fill", default="FILLER", help="prefix of the fill cells' masters")
    args = parser.parse_args()
    try:
        start = read(args.start)
        final = read(args.final)
    except (OSError, ValueError) as error:
        print(f"changes {args.level}: FAIL, {error}")
        return 1

    def is_fill(entry):
        return entry[0].startswith(args.fill)

    counted = {name: entry for name, entry in start.items() if not is_fill(entry)}
    kinds = {"added": [], "removed": [], "resized": [], "moved": []}
    for name, entry in final.items():
        if is_fill(entry):
            continue
        if name not in counted:
            kinds["added"].append(name)
            continue
        old = counted[name]
        if old[0] != entry[0]:
            kinds["resized"].append(name)
        if old[1:] != entry[1:]:
            kinds["moved"].append(name)
    kinds["removed"] = [name for name in counted if name not in final or is_fill(final[name])]
    changed = set().union(*kinds.values())
    fill_start = sum(1 for entry in start.values() if is_fill(entry))
    fill_final = sum(1 for entry in final.values() if is_fill(entry))
    share = 100.0 * len(changed) / len(counted)
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"

    with open(args.report, "w") as stream:
        stream.write(f"level {args.level}\nstart {args.start}\nfinal {args.final}\n")
        stream.write(f"start_instances {len(counted)} (fill aside: {fill_start} fill cells)\n")
        stream.write(f"final_fill_cells {fill_final}\n")
        for kind, names in kinds.items():
            stream.write(f"{kind} {len(names)}\n")
        stream.write(f"changed {len(changed)} ({share:.2f}% of {len(counted)}, limit {LIMIT_PCT:.0f}%)\n")
        for kind, names in kinds.items():
            for name in sorted(names):
                stream.write(f"{kind}\t{name}\n")
    print(f"changes {args.level}: {verdict}, {len(changed)} of {len(counted)} instances changed ({share:.2f}%, "
          f"limit {LIMIT_PCT:.0f}%): {len(kinds['added'])} added, {len(kinds['resized'])} resized, "
          f"{len(kinds['moved'])} moved, {len(kinds['removed'])} removed; fill cells {fill_start} before, {fill_final} after")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
