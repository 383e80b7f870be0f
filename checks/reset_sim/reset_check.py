#!/usr/bin/env python3
"""Four-state reset check of the slice and top netlists in Icarus."""

import argparse
import os
import re
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
SCAN = os.path.join(os.path.dirname(HERE), "scan_shift")
sys.path.insert(0, SCAN)
from scan_check import MACRO_MODELS, CheckError, clear, run  # noqa: E402

BENCHES = {"slice": "reset_slice_tb.v", "top": "reset_top_tb.v"}


def check_level(summary, netlists, build, options):
    level = summary["level"]
    clear(build, level)
    for path in netlists:
        if not os.path.isfile(path):
            raise CheckError(f"netlist {path} is missing")

    copies = []
    for index, path in enumerate(netlists):
        copy = os.path.join(build, f"{level}_netlist_{index}.v")
        output, _ = run([sys.executable, "-B", os.path.join(SCAN, "sim_netlist.py"), "--input", path,
                         "--output", copy], os.path.join(build, f"{level}_copy_{index}.log"), options.timeout)
        renamed = int(re.search(r"instances renamed: (\d+)", output).group(1))
        if renamed:
            summary["notes"].append(f"{path}: {output.strip()}; Verilog allows no instance named like a net,"
                                    " so the simulation copy renames them")
        copies.append(copy)
    cells = os.path.join(build, f"{level}_cells.v")
    cell_command = [sys.executable, "-B", os.path.join(SCAN, "cell_models.py"), "--output", cells,
                    "--skip", "fakeram_256x64", "--skip", "fakeregfile_64x64"]
    for path in netlists:
        cell_command += ["--netlist", path]
    run(cell_command, os.path.join(build, f"{level}_cells.log"), options.timeout)

    image = os.path.join(build, f"{level}_reset.vvp")
    bench = os.path.join(HERE, BENCHES[level])
    _, compile_seconds = run(["iverilog", "-o", image, bench] + copies + [cells] + MACRO_MODELS,
                             os.path.join(build, f"{level}_compile.log"), options.timeout, options.cpus)
    output, run_seconds = run(["vvp", "-n", image], os.path.join(build, f"{level}_reset.log"), options.timeout,
                              options.cpus)
    summary["seconds"] = (compile_seconds, run_seconds)
    verdicts = re.findall(r"^RESET (PASS|FAIL).*$", output, re.M)
    if len(verdicts) != 1:
        raise CheckError(f"the reset simulation gave no verdict (log {build}/{level}_reset.log)")
    summary["simulation"] = re.search(r"^RESET .*$", output, re.M).group(0)
    summary["lines"] = re.findall(r"^(?:control|data|value|reset released) .*$", output, re.M)
    controls = re.findall(r"^control (\S+) last unknown in cycle (-?\d+) of \d+, unknown after release (\d+),"
                          r" busy after release (\d+)", output, re.M)
    if not controls:
        raise CheckError(f"the reset simulation listed no control output (log {build}/{level}_reset.log)")
    unknown = [name for name, _, count, _ in controls if int(count)]
    busy = [name for name, _, _, count in controls if int(count)]
    if unknown:
        summary["problems"].append(f"{', '.join(unknown)} unknown after release")
    if busy:
        summary["problems"].append(f"{', '.join(busy)} not idle after release")
    if verdicts[0] != "PASS" and not summary["problems"]:
        summary["problems"].append(summary["simulation"])
    summary["known_from"] = max(int(cycle) for _, cycle, _, _ in controls)
    summary["data"] = re.findall(r"^data (\S+)(?: slice (\d+))? unknown bits (\d+) of (\d+)", output, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--slice", required=True, help="slice netlist")
    parser.add_argument("--top", help="top netlist; the slice netlist serves its ksd_slice instances")
    parser.add_argument("--levels", default="slice,top")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--cpus", default="8-11")
    options = parser.parse_args()
    os.makedirs(options.build, exist_ok=True)

    results = []
    failures = []
    for level in options.levels.split(","):
        netlists = [options.slice] if level == "slice" else [options.top or "", options.slice]
        summary = {"level": level, "notes": [], "problems": []}
        started = time.time()
        try:
            check_level(summary, netlists, options.build, options)
        except CheckError as error:
            summary["problems"].append(str(error))
        summary["elapsed"] = time.time() - started
        results.append(summary)
        failures.extend(f"{level}: {line}" for line in summary["problems"])

    report = os.path.join(options.build, "report.txt")
    with open(report, "w") as handle:
        handle.write("Four-state reset check\n")
        for summary in results:
            handle.write(f"\n{summary['level']} ({summary['elapsed']:.0f} s)\n")
            if "simulation" in summary:
                compile_seconds, run_seconds = summary["seconds"]
                handle.write(f"{summary['simulation']} (compile {compile_seconds:.0f} s, run {run_seconds:.0f} s)\n")
                handle.write("".join(line + "\n" for line in summary["lines"]))
            for line in summary["notes"]:
                handle.write(f"note: {line}\n")
            for line in summary["problems"]:
                handle.write(f"FAIL: {line}\n")

    for summary in results:
        for line in summary["notes"]:
            print(f"note: {summary['level']}: {line}")
    parts = []
    for summary in results:
        if summary["problems"]:
            continue
        data = {}
        for name, _, unknown, total in summary["data"]:
            if name == "scan_out":
                continue
            count, size = data.get(name, (0, 0))
            data[name] = (count + int(unknown), size + int(total))
        unknown_data = ", ".join(f"{name} {count} of {size} bits X" for name, (count, size) in data.items())
        parts.append(f"{summary['level']} control outputs known from cycle {summary['known_from'] + 1} of the reset"
                     f" and idle after release ({unknown_data})")
    if failures:
        passed = [summary["level"] for summary in results if not summary["problems"]]
        more = f" (and {len(failures) - 2} more)" if len(failures) > 2 else ""
        print(f"reset: FAIL {'; '.join(failures[:2])}{more}" + (f"; {', '.join(passed)} passed" if passed else "")
              + f" (report {report})")
        return 1
    print(f"reset: PASS {'; '.join(parts)} (report {report})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
