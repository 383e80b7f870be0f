#!/usr/bin/env python3
"""Physical targets that sign-off does not measure: utilization, channels, pin sides, Vt mix, IR share."""

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

UTILIZATION_TARGET = 53.0
UTILIZATION_BAND = 2.0
CHANNEL_LIMIT_UM = 12.0
SLVT_LIMIT_PCT = 28.0
SLICES = 8
SUPPLY_MV = 700.0
IR_SHARE_PCT = {"slice": 1.0, "top": 2.0}
IR_TOTAL_PCT = 3.0
TOP_IR_NOTE = ("note: the top's IR share is our own run of its grid with each slice's power spread over the vias "
               "onto its M6 pins; the sign-off ir figure of the top stands open, because the command loads each "
               "slice at one node")
RAILS = ("VDD", "VSS")
SLICE_SUPPLY_LAYER = "M6"

# Planned neighbours: slices 0 to 3 left to right on the long arm, 4 to 7 upwards on the short arm
NEIGHBOURS = [(0, 1, "x"), (1, 2, "x"), (2, 3, "x"), (4, 5, "y"), (5, 6, "y"), (6, 7, "y")]

# Pins per edge group: 512 digit bits, 4 count bits, valid, last and the credit input for each copy
# or slice, and the 1,024-bit fill bus with valid, ready and last at the top
DIGIT_PINS = 512 + 4 + 3
FILL_PINS = 1024 + 3

# AXI4-Lite pins by channel: write address, write data, write response, read address, read data
AXI_PINS = 14 + 38 + 4 + 14 + 36


class Unreadable(Exception):
    pass


def measure(level, database, build, timeout):
    if not os.path.isfile(database):
        raise Unreadable(f"no database {database}")
    facts = os.path.join(build, f"{level}.facts")
    log = os.path.join(build, f"{level}.log")
    if os.path.exists(facts):
        os.remove(facts)
    environment = dict(os.environ, KSD_CHECK_DB=database, KSD_FACTS=facts)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", "-log", log,
               os.path.join(HERE, f"measure_{level}.tcl")]
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL,
                                stderr=subprocess.DEVNULL, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"measurement of {database} ran past {timeout} s ({log})")
    if result.returncode != 0:
        raise Unreadable(f"measurement of {database} stopped with code {result.returncode} ({log})")
    return read_facts(facts)


def read_facts(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no measurement written ({path})")
    facts = {"cells": {}, "vt": {}, "vt_unknown": {}, "slices": {}, "pins": [], "supplies": [],
             "unnamed": []}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                key = words[0]
                if ended:
                    raise ValueError
                if key == "end" and len(words) == 1:
                    ended = True
                elif key == "database" and len(words) == 2:
                    facts["database"] = words[1]
                elif key in ("die", "core") and len(words) == 5:
                    facts[key] = [float(value) for value in words[1:]]
                elif key == "notch" and len(words) == 3:
                    facts["notch"] = (float(words[1]), float(words[2]))
                elif key == "cells" and len(words) == 4:
                    facts["cells"][words[1]] = (int(words[2]), float(words[3]))
                elif key == "vt" and len(words) == 3:
                    facts["vt"][words[1]] = int(words[2])
                elif key == "vt_unknown" and len(words) == 3:
                    facts["vt_unknown"][words[1]] = int(words[2])
                elif key == "slice" and len(words) == 7:
                    facts["slices"][int(words[1])] = (words[2], [float(value) for value in words[3:]])
                elif key == "slice_unnamed" and len(words) == 2:
                    facts["unnamed"].append(words[1])
                elif key == "supply" and len(words) == 4 and words[2] in ("POWER", "GROUND"):
                    facts["supplies"].append((words[1], words[2], words[3].split(",")))
                elif key == "pin" and len(words) in (6, 7) and words[1] in ("ok", "off"):
                    status, wanted, name = words[1:4]
                    found = words[4] if len(words) == 7 else ""
                    x, y = float(words[-2]), float(words[-1])
                    facts["pins"].append((status, wanted, name, found, x, y))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise Unreadable(f"unparsed line {number} of {path}: {line.strip()!r}")
    if not ended:
        raise Unreadable(f"measurement in {path} is cut short")
    return facts


class Verdicts:
    def __init__(self):
        self.items = []
        self.details = []

    def add(self, item, passed, figure, limit):
        line = f"physical {item}: {'PASS' if passed else 'FAIL'} {figure} ({limit})"
        self.items.append((item, passed, line))
        print(line, flush=True)

    def note(self, text):
        self.details.append(text)


def utilization(verdicts, slice_facts):
    limit = f"{UTILIZATION_TARGET:g}% +/- {UTILIZATION_BAND:g} points"
    if isinstance(slice_facts, Unreadable):
        verdicts.add("utilization", False, str(slice_facts), limit)
        return
    x0, y0, x1, y1 = slice_facts["core"]
    core_area = (x1 - x0) * (y1 - y0)
    cells = slice_facts["cells"]
    used = sum(cells[kind][1] for kind in ("standard", "tap", "decap", "macro"))
    percent = 100.0 * used / core_area
    passed = abs(percent - UTILIZATION_TARGET) <= UTILIZATION_BAND
    verdicts.add("utilization", passed, f"{percent:.2f}% of the slice core", limit)
    verdicts.note(f"utilization: standard cells {cells['standard'][1]:.1f} um2, taps {cells['tap'][1]:.1f}, "
                  f"decaps {cells['decap'][1]:.1f}, macros {cells['macro'][1]:.1f}, "
                  f"over a core of {x1 - x0:.3f} x {y1 - y0:.3f} = {core_area:.1f} um2 (fill left out)")


def channels(verdicts, top_facts):
    limit = f"at most {CHANNEL_LIMIT_UM:g} um"
    if isinstance(top_facts, Unreadable):
        verdicts.add("channels", False, str(top_facts), limit)
        return
    slices = top_facts["slices"]
    problems = []
    if sorted(slices) != list(range(SLICES)) or top_facts["unnamed"]:
        problems.append(f"slices found {sorted(slices)}, unnamed {top_facts['unnamed']}")
    widest = None
    for first, second, axis in NEIGHBOURS:
        if first not in slices or second not in slices:
            continue
        a = slices[first][1]
        b = slices[second][1]
        if axis == "x":
            gap = round(b[0] - a[2], 3)
            facing = min(a[3], b[3]) - max(a[1], b[1])
        else:
            gap = round(b[1] - a[3], 3)
            facing = min(a[2], b[2]) - max(a[0], b[0])
        verdicts.note(f"channel between slices {first} and {second}: {gap:.3f} um, facing over {facing:.3f} um")
        if facing <= 0:
            problems.append(f"slices {first} and {second} do not face each other")
        if gap < 0:
            problems.append(f"slices {first} and {second} overlap by {-gap:.3f} um")
        if widest is None or gap > widest[0]:
            widest = (gap, first, second)
    if widest is None:
        verdicts.add("channels", False, "no pair of neighbouring slices", limit)
        return
    passed = not problems and widest[0] <= CHANNEL_LIMIT_UM
    figure = f"{widest[0]:.3f} um widest, slices {widest[1]}-{widest[2]}"
    if problems:
        figure += ", " + "; ".join(problems)
    verdicts.add("channels", passed, figure, limit)


def pin_summary(verdicts, level, facts, expected):
    off = [pin for pin in facts["pins"] if pin[0] == "off"]
    counts = {}
    for pin in facts["pins"]:
        counts[pin[1]] = counts.get(pin[1], 0) + 1
    problems = []
    for group, count in expected.items():
        if counts.get(group, 0) != count:
            problems.append(f"{counts.get(group, 0)} pins in {group}, {count} expected")
    for status, wanted, name, found, x, y in off[:20]:
        where = f" on {found}" if found else ""
        verdicts.note(f"pins/{level}: {name} wanted in {wanted}, found{where} at ({x:.3f}, {y:.3f})")
    if len(off) > 20:
        verdicts.note(f"pins/{level}: {len(off) - 20} more pins off their side")
    verdicts.note(f"pins/{level}: " + ", ".join(f"{group} {count}" for group, count in sorted(counts.items())))
    return off, problems


def pins(verdicts, slice_facts, top_facts):
    if isinstance(slice_facts, Unreadable):
        verdicts.add("pins/slice", False, str(slice_facts), "0 off their edge")
    else:
        expected = {"north": DIGIT_PINS, "east": DIGIT_PINS}
        off, problems = pin_summary(verdicts, "slice", slice_facts, expected)
        if not any(pin[1] == "south_west" for pin in slice_facts["pins"]):
            problems.append("no pins in south_west")
        unplanned = [pin[2] for pin in slice_facts["pins"] if pin[1] == "none"]
        if unplanned:
            problems.append(f"{len(unplanned)} pins of no planned group ({' '.join(unplanned[:5])})")
        kinds = {kind for name, kind, layers in slice_facts["supplies"]}
        if kinds != {"POWER", "GROUND"}:
            problems.append("supply pins missing")
        for name, kind, layers in slice_facts["supplies"]:
            if layers != [SLICE_SUPPLY_LAYER]:
                problems.append(f"supply pin {name} on {','.join(layers)}")
        total = len(slice_facts["pins"])
        figure = f"{len(off)} of {total} signal pins off their edge"
        if problems:
            figure += ", " + "; ".join(problems)
        verdicts.add("pins/slice", not off and not problems, figure, f"0, supply pins on {SLICE_SUPPLY_LAYER}")

    if isinstance(top_facts, Unreadable):
        verdicts.add("pins/top", False, str(top_facts), "0 off their edge")
    else:
        expected = {"fill": FILL_PINS, "axi": AXI_PINS}
        expected.update({f"front{index}": DIGIT_PINS for index in range(SLICES)})
        off, problems = pin_summary(verdicts, "top", top_facts, expected)
        if "notch" not in top_facts:
            problems.append("no placement blockage over the notch, so no inner edge")
        total = len(top_facts["pins"])
        figure = f"{len(off)} of {total} fill, AXI, digit and credit pins off their edge"
        if problems:
            figure += ", " + "; ".join(problems)
        verdicts.add("pins/top", not off and not problems, figure, "0")


def vt_counts(facts):
    problems = []
    if facts["vt_unknown"]:
        names = " ".join(sorted(facts["vt_unknown"]))
        problems.append(f"{sum(facts['vt_unknown'].values())} cells of no known flavour ({names})")
    if facts["cells"].get("other", (0, 0))[0]:
        problems.append(f"{facts['cells']['other'][0]} instances of no known kind")
    slvt = facts["vt"].get("SLVT", 0)
    counted = sum(facts["vt"].values()) + sum(facts["vt_unknown"].values())
    return slvt, counted, problems


def vt_item(verdicts, item, slvt, counted, problems):
    limit = f"at most {SLVT_LIMIT_PCT:g}%"
    if counted == 0:
        problems = problems + ["no standard cells counted"]
        percent = 0.0
    else:
        percent = 100.0 * slvt / counted
    figure = f"{percent:.2f}% SLVT, {slvt} of {counted} cells"
    if problems:
        figure += ", " + "; ".join(problems)
    verdicts.add(item, not problems and percent <= SLVT_LIMIT_PCT, figure, limit)


def vt_mix(verdicts, slice_facts, top_facts):
    levels = {}
    for level, facts in (("slice", slice_facts), ("top", top_facts)):
        if isinstance(facts, Unreadable):
            verdicts.add(f"vt/{level}", False, str(facts), f"at most {SLVT_LIMIT_PCT:g}%")
            continue
        levels[level] = vt_counts(facts)
        vt_item(verdicts, f"vt/{level}", *levels[level])
        verdicts.note(f"vt/{level}: " + ", ".join(f"{flavour} {count}" for flavour, count in sorted(facts["vt"].items()))
                      + "; left out: " + ", ".join(f"{kind} {facts['cells'][kind][0]}"
                                                   for kind in ("fill", "decap", "tap", "macro")))
    if len(levels) < 2:
        verdicts.add("vt/block", False, "needs both levels", f"at most {SLVT_LIMIT_PCT:g}%")
        return
    slice_slvt, slice_counted, slice_problems = levels["slice"]
    top_slvt, top_counted, top_problems = levels["top"]
    vt_item(verdicts, "vt/block", SLICES * slice_slvt + top_slvt, SLICES * slice_counted + top_counted,
            slice_problems + top_problems)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def rail_drop(path, rail):
    """Worst drop of one rail in mV, from the solver's node voltages, with where it lies."""
    if not os.path.isfile(path):
        raise Unreadable(f"no {path}")
    worst = None
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[-1].strip() != "Voltage":
            raise Unreadable(f"{path} has no Voltage column")
        for number, row in enumerate(rows, 2):
            try:
                volts = float(row[-1])
            except (ValueError, IndexError):
                raise Unreadable(f"unparsed row {number} of {path}")
            drop = SUPPLY_MV - 1000.0 * volts if rail == "VDD" else 1000.0 * volts
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], row[3], row[4])
    if worst is None:
        raise Unreadable(f"{path} holds no voltages")
    return worst


def ir_level(verdicts, level, folder, database):
    """Drop of each rail in percent of the supply, with any reason to distrust the run."""
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise Unreadable(f"no sign-off report {report_path}")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        figure = float(report["figures"]["ir_drop_pct"])
        figure_mv = float(report["figures"]["ir_drop_mv"])
    except (ValueError, KeyError, TypeError):
        raise Unreadable(f"{report_path} has no ir_drop_pct (was ir run?)")
    if figure and abs(100.0 * figure_mv / figure - SUPPLY_MV) > 1.0:
        raise Unreadable(f"{report_path} counts its drop against {100.0 * figure_mv / figure:.1f} mV, not {SUPPLY_MV:g}")

    drops = {}
    for rail in RAILS:
        drop, instance, x, y = rail_drop(os.path.join(folder, "ir", f"{rail}.voltage.csv"), rail)
        drops[rail] = 100.0 * drop / SUPPLY_MV
        verdicts.note(f"ir/{level}/{rail}: {drop:.3f} mV at {instance} ({x}, {y})")
    if abs(max(drops.values()) - figure) > 0.01:
        raise Unreadable(f"voltage files give {max(drops.values()):.3f}% and report.json {figure:.3f}%")

    # The run must be of the database that the other items read
    inputs = report.get("inputs", {})
    recorded = inputs.get(os.path.relpath(database)) or next(
        (digest for path, digest in inputs.items() if path.endswith("6_final.odb")), None)
    problems = []
    if recorded is None:
        verdicts.note(f"ir/{level}: the run names no database, so it was not compared with {database}")
    elif not os.path.isfile(database) or sha256(database) != recorded:
        problems.append(f"the run in {folder} is of another database than {database}")
    return drops, problems


SUMMARY_DATABASE = re.compile(r"database (\S+) sha256 ([0-9a-f]{64})$")
SUMMARY_POWER = re.compile(r"slice power ([0-9.]+) mW each \(([^)]*)\), .*; supply ([0-9.]+) V$")
SUMMARY_RAIL = re.compile(r"(VDD|VSS): (\d+) vias onto (\d+) slices \((\d+) to (\d+) each\), worst drop ([0-9.]+) mV, "
                          r"([0-9.]+)% of ([0-9.]+) V, at (.*)$")


def slice_power(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            return float(json.load(handle)["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError):
        raise Unreadable(f"no power_mw in {path}")


def ir_top(verdicts, folder, database, slice_folder):
    """Drop of each rail in percent of the supply, from our own run of the top's grid (flow/ksd_top/ir.tcl)."""
    path = os.path.join(folder, "reports", "ir_summary.txt")
    if not os.path.isfile(path):
        raise Unreadable(f"no summary {path} (did check-top-ir run?)")
    with open(path) as handle:
        lines = handle.read().splitlines()
    found = {"rails": {}}
    for line in lines:
        for key, pattern in (("database", SUMMARY_DATABASE), ("power", SUMMARY_POWER)):
            match = pattern.match(line)
            if match:
                found[key] = match.groups()
        match = SUMMARY_RAIL.match(line)
        if match:
            found["rails"][match.group(1)] = match.groups()[1:]
    missing = [key for key in ("database", "power") if key not in found]
    missing += [rail for rail in RAILS if rail not in found["rails"]]
    if missing:
        raise Unreadable(f"{path} has no line for {', '.join(missing)}")

    problems = []
    named, digest = found["database"]
    if not os.path.isfile(database) or sha256(database) != digest:
        problems.append(f"the run in {folder} is of {named}, not {database}")
    power, power_from, supply = found["power"]
    if abs(1000.0 * float(supply) - SUPPLY_MV) > 0.5:
        raise Unreadable(f"{path} counts its drop against {supply} V, not {SUPPLY_MV / 1000.0:g} V")
    wanted = slice_power(slice_folder)
    if power_from != "KSD_SLICE_MW" or abs(float(power) - wanted) > 0.001:
        problems.append(f"the run loads each slice with {float(power):.3f} mW ({power_from}), "
                        f"not the slice sign-off run's {wanted:.3f} mW")

    drops = {}
    for rail in RAILS:
        vias, slices, fewest, most, drop_mv, percent, volts, where = found["rails"][rail]
        worst = rail_drop(os.path.join(folder, "reports", f"ir_{rail}.csv"), rail)
        if abs(worst[0] - float(drop_mv)) > 0.01:
            raise Unreadable(f"ir_{rail}.csv gives {worst[0]:.3f} mV and {path} {drop_mv} mV")
        if int(slices) != SLICES:
            problems.append(f"{rail} loads {slices} slices, not {SLICES}")
        drops[rail] = 100.0 * worst[0] / SUPPLY_MV
        verdicts.note(f"ir/top/{rail}: {worst[0]:.3f} mV at {where}, {vias} vias onto the slices "
                      f"({fewest} to {most} each)")
    verdicts.note(f"ir/top: each slice draws {float(power):.3f} mW ({power_from}), run {path}")
    return drops, problems


def ir_share(verdicts, folders, databases):
    shares = {}
    readers = {"slice": lambda: ir_level(verdicts, "slice", folders["slice"], databases["slice"]),
               "top": lambda: ir_top(verdicts, folders["top"], databases["top"], folders["slice"])}
    for level in ("slice", "top"):
        limit = f"at most {IR_SHARE_PCT[level]:g}%"
        try:
            shares[level], problems = readers[level]()
        except Unreadable as problem:
            for rail in RAILS:
                verdicts.add(f"ir/{level}/{rail}", False, str(problem), limit)
            continue
        for rail in RAILS:
            percent = shares[level][rail]
            figure = ", ".join([f"{percent:.3f}%"] + problems)
            verdicts.add(f"ir/{level}/{rail}", percent <= IR_SHARE_PCT[level] and not problems, figure, limit)
    for rail in RAILS:
        limit = f"at most {IR_TOTAL_PCT:g}%"
        missing = [level for level in ("slice", "top") if level not in shares]
        if missing:
            verdicts.add(f"ir/total/{rail}", False, f"no figure for {' and '.join(missing)}", limit)
            continue
        total = shares["slice"][rail] + shares["top"][rail]
        verdicts.add(f"ir/total/{rail}", total <= IR_TOTAL_PCT,
                     f"{total:.3f}% ({shares['slice'][rail]:.3f} slice + {shares['top'][rail]:.3f} top)", limit)
    print(TOP_IR_NOTE, flush=True)
    verdicts.note(TOP_IR_NOTE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-db", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--slice-signoff", required=True)
    parser.add_argument("--top-ir", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)

    measured = {}
    for level, database in (("slice", arguments.slice_db), ("top", arguments.top_db)):
        try:
            measured[level] = measure(level, database, arguments.build, arguments.timeout)
        except Unreadable as problem:
            measured[level] = problem

    verdicts = Verdicts()
    utilization(verdicts, measured["slice"])
    channels(verdicts, measured["top"])
    pins(verdicts, measured["slice"], measured["top"])
    vt_mix(verdicts, measured["slice"], measured["top"])
    ir_share(verdicts, {"slice": arguments.slice_signoff, "top": arguments.top_ir},
             {"slice": arguments.slice_db, "top": arguments.top_db})

    missed = [item for item, passed, line in verdicts.items if not passed]
    if missed:
        summary = f"physical: FAIL {len(missed)} of {len(verdicts.items)} items ({', '.join(missed)})"
    else:
        summary = f"physical: PASS {len(verdicts.items)} items"
    print(summary)

    with open(os.path.join(arguments.build, "report.txt"), "w") as report:
        report.write(f"slice database {arguments.slice_db}\ntop database {arguments.top_db}\n")
        report.write(f"slice sign-off run {arguments.slice_signoff}, top IR run {arguments.top_ir}\n\n")
        for item, passed, line in verdicts.items:
            report.write(line + "\n")
        report.write(summary + "\n\n")
        report.write("Utilization counts standard cells, taps, decaps and macros over the core box, fill left out.\n"
                     "The Vt mix counts standard cells (logic, flops, clock gates, clock, hold and repair buffers,\n"
                     "tie cells) by the flavour in their names; fill, decap and tap cells and macros are left out.\n"
                     f"The whole block is {SLICES} times the slice plus the top's own cells.\n"
                     f"IR shares are each rail's worst node in the voltage files, over {SUPPLY_MV:g} mV: the slice's\n"
                     "from its sign-off run, the top's from our own run of its grid (check-top-ir).\n\n")
        for text in verdicts.details:
            report.write(text + "\n")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
