#!/usr/bin/env python3
"""Testbench runs of ksd_top with the bank schedule monitor bound in, on the RTL of a given folder."""

import argparse
import json
import os
import re
import subprocess
import sys

MONITOR = "tb/ksd_bank_window.sv"
SUMMARY = re.compile(r"^WINDOW CHECK (\d+) windows, (\d+) stalls, (\d+) fill pairs, (\d+) failed$")


def fail(text):
    print(f"window: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", default="rtl", help="folder that replaces rtl/ in the design's file list")
    parser.add_argument("--build", required=True)
    parser.add_argument("--cpus", default="")
    parser.add_argument("--period-ns", default="0.943")
    options = parser.parse_args()

    with open(options.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    sources = []
    for name in design["files"]:
        if name.startswith("rtl/"):
            name = os.path.join(options.rtl, name[len("rtl/"):])
        if not os.path.isfile(name):
            fail(f"{name} is missing")
        sources.append(name)
    sources += bench["files"] + [MONITOR]

    os.makedirs(options.build, exist_ok=True)
    pin = ["taskset", "-c", options.cpus] if options.cpus else []

    # Build
    obj = os.path.join(options.build, "obj")
    command = pin + ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
                     "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
                     "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "-j", "1",
                     "--top-module", bench["top"], "--Mdir", obj, "-o", "bench",
                     "-CFLAGS", "-O1"] + sources
    with open(os.path.join(options.build, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the build failed, see {options.build}/build.log")

    # Runs
    failures = []
    for plusargs in bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        log_name = os.path.join(options.build, f"run.{name}.log")
        command = pin + [os.path.join(obj, "bench")] + plusargs.split() + [f"+period_ns={options.period_ns}"]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=300)
            output = result.stdout + result.stderr
            code = result.returncode
        except subprocess.TimeoutExpired:
            output = ""
            code = "time-out"
        with open(log_name, "w") as log:
            log.write(output)
        lines = output.splitlines()
        summary = [SUMMARY.match(line) for line in lines]
        summary = [match for match in summary if match]
        window_lines = [line for line in lines if line.startswith("BENCH FAIL bank window:")]
        if code != 0:
            failures.append(f"{name}: exit {code}")
        elif not summary:
            failures.append(f"{name}: no WINDOW CHECK line")
        elif "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
            failures.append(f"{name}: " + (window_lines[0] if window_lines else "the bench failed"))
        elif int(summary[0].group(1)) == 0:
            failures.append(f"{name}: no window was judged")
        figures = summary[0].group(0) if summary else "no summary"
        print(f"window: {name}: {figures}")

    for line in failures:
        print(f"window: FAIL {line}")
    if failures:
        sys.exit(1)
    print(f"window: PASS {len(bench['plusargs'])} runs, every bank read and write as the schedule gives it")


if __name__ == "__main__":
    main()
