#!/usr/bin/env python3
"""Copy of a top IR run (check-top-ir) with each rail's drop scaled to a given share, recorded as a run of DATABASE."""

import hashlib
import os
import re
import sys

from spoil_ir import SUPPLY_MV, scale_rail


def main():
    source, target, vdd_percent, vss_percent, database = sys.argv[1:6]
    shares = {"VDD": float(vdd_percent), "VSS": float(vss_percent)}
    os.makedirs(os.path.join(target, "reports"), exist_ok=True)
    for rail, percent in shares.items():
        scale_rail(os.path.join(source, "reports", f"ir_{rail}.csv"), os.path.join(target, "reports", f"ir_{rail}.csv"),
                   rail, percent)

    digest = hashlib.sha256()
    with open(database, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    with open(os.path.join(source, "reports", "ir_summary.txt")) as handle:
        lines = handle.read().splitlines()
    spoiled = []
    for line in lines:
        if line.startswith("database "):
            line = f"database {os.path.abspath(database)} sha256 {digest.hexdigest()}"
        rail = line.split(":")[0]
        if rail in shares:
            drop = shares[rail] * SUPPLY_MV / 100.0
            line = re.sub(r"worst drop [0-9.]+ mV, [0-9.]+%", f"worst drop {drop:.3f} mV, {shares[rail]:.3f}%", line)
        spoiled.append(line)
    with open(os.path.join(target, "reports", "ir_summary.txt"), "w") as handle:
        handle.write("\n".join(spoiled) + "\n")


if __name__ == "__main__":
    main()
