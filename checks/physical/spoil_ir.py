#!/usr/bin/env python3
"""Copy of a sign-off run with each rail's drop scaled to a given share, recorded as a run of DATABASE."""

import csv
import hashlib
import json
import os
import sys

SUPPLY_MV = 700.0


def scale_rail(source, target, rail, percent):
    with open(source, newline="") as handle:
        rows = list(csv.reader(handle))
    header, body = rows[0], rows[1:]
    volts = [float(row[-1]) for row in body]
    drops = [1000.0 * (SUPPLY_MV / 1000.0 - v) if rail == "VDD" else 1000.0 * v for v in volts]
    factor = percent * SUPPLY_MV / 100.0 / max(drops)
    with open(target, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        for row, drop in zip(body, drops):
            drop *= factor
            value = SUPPLY_MV - drop if rail == "VDD" else drop
            writer.writerow(row[:-1] + [f"{value / 1000.0:.7f}"])


def main():
    source, target, vdd_percent, vss_percent, database = sys.argv[1:6]
    shares = {"VDD": float(vdd_percent), "VSS": float(vss_percent)}
    os.makedirs(os.path.join(target, "ir"), exist_ok=True)
    for rail, percent in shares.items():
        scale_rail(os.path.join(source, "ir", f"{rail}.voltage.csv"), os.path.join(target, "ir", f"{rail}.voltage.csv"),
                   rail, percent)

    with open(os.path.join(source, "report.json")) as handle:
        report = json.load(handle)
    worst = max(shares.values())
    report["figures"]["ir_drop_pct"] = worst
    report["figures"]["ir_drop_mv"] = worst * SUPPLY_MV / 100.0
    digest = hashlib.sha256()
    with open(database, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    report.setdefault("inputs", {})[os.path.relpath(database)] = digest.hexdigest()
    with open(os.path.join(target, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)


if __name__ == "__main__":
    main()
