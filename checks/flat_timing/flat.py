#!/usr/bin/env python3
"""Flat timing of ksd_top across the hierarchy, one sta session per mode and corner."""

import argparse
import os
import pathlib
import shutil
import subprocess
import sys
import time

SKEW_LIMIT_PS = 30.0
SLICES = 8


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--sessions", nargs="+", default=["func:SS", "func:FF", "shift:SS", "shift:FF"])
    parser.add_argument("--sdc-func", default="constraints/ksd_top_func.sdc")
    parser.add_argument("--sdc-shift", default="constraints/ksd_top_shift.sdc")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", default="", help="empty for a top without parasitics")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--slice-paths", default="", help="instances that get the slice SPEF; default every slice")
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated",
                        help="ideal only to look at data paths before the top has a tree")
    parser.add_argument("--cores", nargs="+", default=["11", "12", "13", "14"])
    parser.add_argument("--timeout", type=int, default=2400, help="seconds for each session")
    parser.add_argument("--note", default="", help="appended to every verdict line")
    parser.add_argument("--judge-only", action="store_true", help="judge the sessions already in --out")
    return parser.parse_args()


def run_sessions(arguments, out):
    if "FLOW_HOME" not in os.environ:
        sys.exit("flat: FLOW_HOME is not set")
    # sta reads its script a command at a time, so each run gets a copy that no edit can reach
    script = out / "flat.tcl"
    shutil.copyfile(pathlib.Path(__file__).with_name("flat.tcl"), script)
    running = []
    for index, session in enumerate(arguments.sessions):
        mode, corner = session.split(":")
        folder = out / f"{mode}_{corner}"
        folder.mkdir(parents=True, exist_ok=True)
        for stale in folder.iterdir():
            stale.unlink()
        environment = dict(os.environ)
        environment.update({
            "FLAT_MODE": mode,
            "FLAT_CORNER": corner,
            "FLAT_OUT": str(folder),
            "FLAT_CLOCKS": arguments.clocks,
            "FLAT_SDC": arguments.sdc_func if mode == "func" else arguments.sdc_shift,
            "FLAT_TOP_NETLIST": arguments.top_netlist,
            "FLAT_TOP_SPEF": arguments.top_spef,
            "FLAT_SLICE_NETLIST": arguments.slice_netlist,
            "FLAT_SLICE_SPEF": arguments.slice_spef,
            "FLAT_SLICE_PATHS": arguments.slice_paths,
        })
        core = arguments.cores[index % len(arguments.cores)]
        command = ["taskset", "-c", core, "sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)]
        log = open(folder / "sta.log", "w")
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
        running.append((folder, process, log, time.time()))

    for folder, process, log, start in running:
        try:
            status = process.wait(timeout=max(1, arguments.timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = "timeout"
        log.close()
        (folder / "status").write_text(f"{status} {time.time() - start:.0f}\n")


def read_summary(folder):
    """Keys of summary.txt; repeated keys keep every value, each as a list of words."""
    summary = {}
    path = folder / "summary.txt"
    if not path.exists():
        return None
    for line in path.read_text().splitlines():
        words = line.split()
        if words:
            summary.setdefault(words[0], []).append(words[1:])
    return summary


def first(summary, key):
    return summary[key][0] if key in summary else None


def number(summary, key, position=0):
    values = first(summary, key)
    try:
        return float(values[position])
    except (TypeError, IndexError, ValueError):
        return None


def arrival(summary, clock, group):
    """(count, min, mean, max) of a register group, or None."""
    for values in summary.get("arrival_ps", []):
        if values[:2] == [clock, group] and values[2] != "0":
            return int(values[2]), float(values[3]), float(values[4]), float(values[5])
    return None


def crossing(summary, clock):
    for values in summary.get("crossing_ps", []):
        if values[0] == clock and values[1] != "0":
            return int(values[1]), float(values[2]), float(values[3]), float(values[4])
    return None


def excerpt(path, lines=16):
    if not path.exists():
        return [f"({path.name} missing)"]
    text = [line for line in path.read_text().splitlines() if line.strip()]
    return text[:lines]


def path_heads(path):
    """Start, end and slack of each path in a full report_checks listing."""
    if not path.exists():
        return [f"({path.name} missing)"]
    heads = []
    start = end = ""
    for line in path.read_text().splitlines():
        line = line.strip()
        if line.startswith("Startpoint:"):
            start = line.split(None, 1)[1]
        elif line.startswith("Endpoint:"):
            end = line.split(None, 1)[1]
        elif line.endswith(")") and "slack (" in line:
            heads.append(f"{line.split()[0]} ps from {start} to {end}")
    return heads


def input_faults(summary):
    faults = []
    for values in summary.get("missing", []):
        faults.append(f"missing file {values[0]}")
    for values in summary.get("missing_instance", []):
        faults.append(f"SPEF path {values[0]} matches no slice instance")
    for values in summary.get("duplicate_spef_path", []):
        faults.append(f"SPEF read twice at {values[0]}")
    slices = number(summary, "slice_instances")
    if slices is not None and slices != SLICES:
        faults.append(f"{slices:.0f} slice instances, not {SLICES}")
    for values in summary.get("slice_without_spef", []):
        faults.append(f"no SPEF read for {values[0]}")
    for values in summary.get("not_propagated", []):
        faults.append(f"clock {values[0]} not propagated")
    if first(summary, "top_spef") == ["none"]:
        faults.append("no top SPEF")
    for key, where in (("unannotated_top_drivers", "top"), ("unannotated_slice_drivers", "slices")):
        count = number(summary, key)
        if count is None:
            faults.append(f"parasitic annotation of the {where} not reported")
        elif count > 0:
            faults.append(f"{count:.0f} nets without parasitics in the {where}")
    return faults


def judge_timing(summary):
    faults = []
    figures = []
    setup_wns = number(summary, "setup_wns_ps")
    setup_tns = number(summary, "setup_tns_ps")
    hold_wns = number(summary, "hold_wns_ps")
    hold_tns = number(summary, "hold_tns_ps")
    if None in (setup_wns, setup_tns, hold_wns, hold_tns):
        faults.append("slack not reported")
    else:
        figures.append(f"setup WNS {setup_wns:.1f} ps TNS {setup_tns:.1f} ps, hold WNS {hold_wns:.1f} ps TNS {hold_tns:.1f} ps")
        if setup_wns < 0:
            faults.append("negative setup slack")
        if hold_wns < 0:
            faults.append("negative hold slack")
    unconstrained = number(summary, "unconstrained_endpoints")
    unclocked = number(summary, "unclocked")
    if unconstrained is None or unclocked is None:
        faults.append("constraint checks not reported")
    if unconstrained:
        faults.append(f"{unconstrained:.0f} unconstrained endpoints")
    if unclocked:
        faults.append(f"{unclocked:.0f} register clock pins without a clock")
    return faults, figures


def judge_revision_b(summary):
    faults = []
    figures = []
    for port, label in (("fill", "fill_* inputs"), ("digit", "digit_* outputs")):
        before = first(summary, f"revision_a_{port}_ps")
        after = first(summary, f"revision_b_{port}_ps")
        if not before or not after:
            faults.append(f"margin at {label} not reported")
            continue
        figures.append(f"{label} {float(after[0]):.1f} ps (revision A {float(before[0]):.1f}) at {after[1] if len(after) > 1 else '-'}")
        if float(after[0]) < 0:
            faults.append(f"negative slack at {label}")
    wns = number(summary, "revision_b_setup_wns_ps")
    if wns is None:
        faults.append("setup WNS under revision B not reported")
    else:
        figures.append(f"setup WNS {wns:.1f} ps")
        if wns < 0:
            faults.append("negative setup slack under revision B")
    return faults, figures


def judge_skew(summary):
    faults = []
    figures = []
    if first(summary, "clocks") != ["propagated"]:
        return ["clocks ideal, nothing measured"], []
    for values in summary.get("no_arrivals", []):
        faults.append(f"no clock arrival for {values[0]}")
    top_port = arrival(summary, "clk", "top_port")
    slices = arrival(summary, "clk", "slice")
    reference = arrival(summary, "clk", "top")
    if not top_port or not slices:
        faults.append("arrival at the top's port registers or the slices' registers not reported")
    else:
        difference = slices[2] - top_port[2]
        figures.append(f"slices' registers {difference:+.1f} ps from the top's port registers (limit {SKEW_LIMIT_PS:.0f})")
        if abs(difference) > SKEW_LIMIT_PS:
            faults.append(f"skew over {SKEW_LIMIT_PS:.0f} ps")
        if reference:
            figures.append(f"{slices[2] - reference[2]:+.1f} ps from the top's mean")
    for clock in ("clk", "axi_clk"):
        insertion = arrival(summary, clock, "all")
        if insertion:
            figures.append(f"{clock} insertion {insertion[1]:.1f}/{insertion[2]:.1f}/{insertion[3]:.1f} ps")
        else:
            faults.append(f"insertion delay of {clock} not reported")
    clk_side = crossing(summary, "clk")
    axi_side = crossing(summary, "axi_clk")
    if clk_side and axi_side:
        figures.append(f"crossing registers axi_clk {axi_side[2]:.1f} ps, clk {clk_side[2]:.1f} ps ({axi_side[2] - clk_side[2]:+.1f})")
    else:
        figures.append("no crossing registers found")
    slew = first(summary, "clock_pin_slew_ps")
    if slew:
        figures.append(f"slowest clock pin {float(slew[0]):.1f} ps")
    else:
        faults.append("clock pin slew not reported")
    return faults, figures


def verdict(name, faults, figures, note):
    state = "FAIL" if faults else "PASS"
    words = [f"{name}: {state}"]
    if faults:
        words.append("; ".join(faults) + (";" if figures else ""))
    words.append(", ".join(figures))
    if note:
        words.append(f"({note})")
    return " ".join(word for word in words if word)


def describe(summary, folder):
    lines = []
    for key in ("top_netlist", "top_spef", "slice_netlist", "slice_spef", "sdc", "clocks", "reference"):
        for values in summary.get(key, []):
            lines.append(f"  {key}: {' '.join(values)}")
    log = folder / "sta.log"
    if log.exists():
        for line in log.read_text(errors="replace").splitlines():
            if ".sdc line" in line or line.startswith("Error"):
                lines.append(f"  sta: {line}")
    for values in summary.get("constraint_warning", []):
        lines.append(f"  check_timing: {' '.join(values[1:])} ({values[0]})")
    if first(summary, "clocks") != ["propagated"]:
        lines.append("  clock arrivals: not measured, clocks ideal")
        summary = {key: value for key, value in summary.items() if key not in ("arrival_ps", "crossing_ps", "clock_pin_slew_ps")}
    for values in summary.get("arrival_ps", []):
        lines.append(f"  clock arrival {values[0]} {values[1]}: {values[2]} pins, min/mean/max {values[3]}/{values[4]}/{values[5]} ps")
    for values in summary.get("crossing_ps", []):
        lines.append(f"  crossing registers on {values[0]}: {values[1]}, min/mean/max {values[2]}/{values[3]}/{values[4]} ps")
    for values in summary.get("clock_pin_slew_ps", []):
        lines.append(f"  slow clock pin: {values[0]} ps at {' '.join(values[1:])}")
    for title, file in (("worst setup endpoints", "setup_ends.txt"), ("worst hold endpoints", "hold_ends.txt")):
        lines.append(f"  {title}:")
        lines.extend("    " + line for line in excerpt(folder / file))
    if (folder / "revision_b_digit_paths.txt").exists():
        for title, file in (("revision B, worst digit outputs", "revision_b_digit_paths.txt"),
                            ("revision B, worst fill inputs", "revision_b_fill_paths.txt")):
            lines.append(f"  {title}:")
            lines.extend("    " + line for line in path_heads(folder / file))
    return lines


def judge(arguments, out):
    lines = []
    details = []
    failed = False
    for session in arguments.sessions:
        mode, corner = session.split(":")
        folder = out / f"{mode}_{corner}"
        name = f"flat {mode} {corner}"
        status_file = folder / "status"
        status = status_file.read_text().split() if status_file.exists() else ["not run", "0"]
        summary = read_summary(folder)
        if summary is None:
            lines.append(verdict(name, [f"no summary (sta status {status[0]}, see {folder}/sta.log)"], [], arguments.note))
            failed = True
            continue
        faults = input_faults(summary)
        if any(key in summary for key in ("missing", "missing_instance", "duplicate_spef_path", "slice_without_spef")):
            # Nothing was timed: give the inputs alone
            names = [name] + ([f"flat revision B {corner}", f"flat skew {corner}"] if mode == "func" else [])
            missing = [fault for fault in faults if fault.startswith(("missing", "SPEF", "no SPEF"))]
            lines.extend(verdict(each, missing, [], arguments.note) for each in names)
            failed = True
            continue
        if status[0] != "0":
            faults.append(f"sta status {status[0]}")
        if first(summary, "complete") != ["1"]:
            faults.append(f"summary incomplete, see {folder}/sta.log")
        timing_faults, figures = judge_timing(summary)
        lines.append(verdict(name, faults + timing_faults, figures, arguments.note))
        failed |= bool(faults + timing_faults)
        if mode == "func":
            revision_faults, revision_figures = judge_revision_b(summary)
            lines.append(verdict(f"flat revision B {corner}", faults + revision_faults, revision_figures, arguments.note))
            skew_faults, skew_figures = judge_skew(summary)
            lines.append(verdict(f"flat skew {corner}", faults + skew_faults, skew_figures, arguments.note))
            failed |= bool(faults + revision_faults + skew_faults)
        details.append(f"{name} ({status[1] if len(status) > 1 else '?'} s)")
        details.extend(describe(summary, folder))
    report = out / "report.txt"
    report.write_text("\n".join(lines + [""] + details) + "\n")
    for line in lines:
        print(line)
    print(f"flat: report in {report}")
    return 1 if failed else 0


def main():
    arguments = parse_arguments()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    if not arguments.judge_only:
        run_sessions(arguments, out)
    return judge(arguments, out)


if __name__ == "__main__":
    sys.exit(main())
