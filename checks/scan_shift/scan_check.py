#!/usr/bin/env python3
"""Scan shift check of the slice and top netlists: chain trace, then a shift simulation in Icarus."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
MACRO_MODELS = ["rtl/macros/fakeram_256x64.v", "rtl/macros/fakeregfile_64x64.v"]
LEVELS = {
    "slice": {"top": "ksd_slice", "chains": 4, "clocks": ["clk"], "hold": ["rst_n=1", "scan_en=1"]},
    "top": {"top": "ksd_top", "chains": 36, "clocks": ["clk", "axi_clk"],
            "hold": ["rst_n=1", "axi_rst_n=1", "scan_en=1", "test_mode=1"]},
}


class CheckError(Exception):
    pass


def run(command, log, timeout, cpus=None):
    """Runs a step with its output in a log; a failure, crash or time-out stops the level."""
    name = os.path.basename(next((word for word in command if word.endswith(".py")), command[0]))
    if cpus:
        command = ["taskset", "-c", cpus] + command
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name} timed out after {timeout} s (log {log})")
    with open(log) as handle:
        output = handle.read()
    if result.returncode != 0:
        errors = [line.strip() for line in output.splitlines() if "error" in line.lower()][:3]
        raise CheckError(f"{name} failed with code {result.returncode}: {'; '.join(errors) or 'see ' + log}")
    return output, time.time() - started


def clear(build, level):
    """Removes what an earlier run of the level left, so that no stale result is read."""
    for name in os.listdir(build):
        path = os.path.join(build, name)
        if name.startswith(level + "_") and os.path.isfile(path):
            os.remove(path)


def check_level(summary, netlists, reference, build, options):
    level = summary["level"]
    settings = LEVELS[level]
    clear(build, level)
    for path in netlists + (reference or []):
        if not os.path.isfile(path):
            raise CheckError(f"netlist {path} is missing")

    # Chain trace
    chains_json = os.path.join(build, f"{level}_chains.json")
    chains_report = os.path.join(build, f"{level}_chains.txt")
    trace_command = [sys.executable, "-B", os.path.join(HERE, "chain_trace.py"), "--top", settings["top"],
                     "--chains", str(settings["chains"]), "--json", chains_json, "--report", chains_report]
    for path in reference or netlists:
        trace_command += ["--netlist", path]
    try:
        run(trace_command, os.path.join(build, f"{level}_trace.log"), options.timeout)
    except CheckError:
        pass
    if not os.path.isfile(chains_json):
        raise CheckError(f"the chain trace wrote nothing (log {build}/{level}_trace.log)")
    with open(chains_json) as handle:
        trace = json.load(handle)
    summary["trace"] = trace
    summary["problems"].extend(f"trace: {line}" for line in trace["problems"])
    summary["notes"].extend(trace["notes"])
    if reference:
        summary["notes"].append(f"chains traced on {', '.join(reference)}, simulated on {', '.join(netlists)}")

    # Simulation copies, cell models and bench
    copies = []
    for index, path in enumerate(netlists):
        copy = os.path.join(build, f"{level}_netlist_{index}.v")
        output, _ = run([sys.executable, "-B", os.path.join(HERE, "sim_netlist.py"), "--input", path,
                         "--output", copy], os.path.join(build, f"{level}_copy_{index}.log"), options.timeout)
        renamed = int(re.search(r"instances renamed: (\d+)", output).group(1))
        if renamed:
            summary["notes"].append(f"{path}: {output.strip()}; Verilog allows no instance named like a net,"
                                    " so the simulation copy renames them")
        copies.append(copy)
    cells = os.path.join(build, f"{level}_cells.v")
    cell_command = [sys.executable, "-B", os.path.join(HERE, "cell_models.py"), "--output", cells,
                    "--skip", "fakeram_256x64", "--skip", "fakeregfile_64x64"]
    for path in netlists:
        cell_command += ["--netlist", path]
    run(cell_command, os.path.join(build, f"{level}_cells.log"), options.timeout)
    bench = os.path.join(build, f"{level}_shift_tb.v")
    bench_command = [sys.executable, "-B", os.path.join(HERE, "shift_bench.py"), "--chains", chains_json,
                     "--output", bench, "--extra", str(options.extra)]
    for clock in settings["clocks"]:
        bench_command += ["--clock", clock]
    for hold in settings["hold"]:
        bench_command += ["--hold", hold]
    run(bench_command, os.path.join(build, f"{level}_bench.log"), options.timeout)

    # Icarus
    image = os.path.join(build, f"{level}_shift.vvp")
    _, compile_seconds = run(["iverilog", "-o", image, bench] + copies + [cells] + MACRO_MODELS,
                             os.path.join(build, f"{level}_compile.log"), options.timeout, options.cpus)
    output, run_seconds = run(["vvp", "-n", image], os.path.join(build, f"{level}_shift.log"),
                              options.timeout * (4 if level == "top" else 1), options.cpus)
    summary["seconds"] = (compile_seconds, run_seconds)
    verdicts = re.findall(r"^SHIFT (PASS|FAIL).*$", output, re.M)
    if len(verdicts) != 1:
        raise CheckError(f"the shift simulation gave no verdict (log {build}/{level}_shift.log)")
    summary["simulation"] = re.search(r"^SHIFT .*$", output, re.M).group(0)
    summary["chain_lines"] = re.findall(r"^chain \d+ .*$", output, re.M)
    for line in re.findall(r"^mismatch: .*$", output, re.M)[:6]:
        summary["problems"].append(f"shift simulation: {line[len('mismatch: '):]}")
    for line in summary["chain_lines"]:
        match = re.match(r"chain (\d+) length \S+ parity \S+ compared (\d+) mismatches (\d+)", line)
        if match and (int(match.group(3)) or not int(match.group(2))):
            summary["problems"].append(f"shift simulation: chain {match.group(1)} has {match.group(3)} mismatches"
                                       f" in {match.group(2)} compared bits")
    if verdicts[0] != "PASS" and not summary["problems"]:
        summary["problems"].append(f"shift simulation: {summary['simulation']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--slice", required=True, help="slice netlist")
    parser.add_argument("--top", help="top netlist; the slice netlist serves its ksd_slice instances")
    parser.add_argument("--levels", default="slice,top")
    parser.add_argument("--reference", help="trace the chains on this slice netlist and simulate --slice")
    parser.add_argument("--extra", type=int, default=128)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--cpus", default="8-11")
    options = parser.parse_args()
    os.makedirs(options.build, exist_ok=True)

    results = []
    failures = []
    for level in options.levels.split(","):
        netlists = [options.slice] if level == "slice" else [options.top or "", options.slice]
        reference = None
        if options.reference:
            reference = [options.reference] if level == "slice" else [options.top, options.reference]
        started = time.time()
        summary = {"level": level, "notes": [], "problems": []}
        try:
            check_level(summary, netlists, reference, options.build, options)
        except CheckError as error:
            summary["problems"].append(str(error))
        summary["elapsed"] = time.time() - started
        results.append(summary)
        failures.extend(f"{level}: {line}" for line in summary["problems"])

    report = os.path.join(options.build, "report.txt")
    with open(report, "w") as handle:
        handle.write("Scan shift check\n")
        for summary in results:
            handle.write(f"\n{summary['level']} ({summary['elapsed']:.0f} s)\n")
            trace_report = os.path.join(options.build, f"{summary['level']}_chains.txt")
            if "trace" in summary and os.path.isfile(trace_report):
                with open(trace_report) as trace_handle:
                    handle.write(trace_handle.read())
            if "simulation" in summary:
                compile_seconds, run_seconds = summary["seconds"]
                handle.write(f"\n{summary['simulation']} (compile {compile_seconds:.0f} s, run {run_seconds:.0f} s)\n")
                handle.write("".join(line + "\n" for line in summary["chain_lines"]))
            for line in summary["notes"]:
                handle.write(f"note: {line}\n")
            for line in summary["problems"]:
                handle.write(f"FAIL: {line}\n")

    parts = []
    for summary in results:
        chains = summary.get("trace", {}).get("chains", [])
        lengths = [entry["length"] for entry in chains]
        if lengths and not summary["problems"]:
            parities = sorted({"odd" if entry["parity"] else "even" for entry in chains})
            parts.append(f"{summary['level']} {len(chains)} chains of {min(lengths)} to {max(lengths)} flops "
                         f"({'/'.join(parities)}) shifted without a mismatch")
    for summary in results:
        for line in summary["notes"]:
            print(f"note: {summary['level']}: {line}")
    if failures:
        passed = [summary["level"] for summary in results if not summary["problems"]]
        print(f"scan: FAIL {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else "")
              + (f"; {', '.join(passed)} passed" if passed else "") + f" (report {report})")
        return 1
    print(f"scan: PASS {', '.join(parts)} (report {report})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
