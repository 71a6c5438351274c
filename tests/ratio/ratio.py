#!/usr/bin/env python3
"""Runs the bench of design.json at several core_clk periods and clock phases."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

PERIODS = "0.625,0.640,0.650,0.667,0.690,0.709,0.760"
# chan_clk and host_clk start offsets against core_clk in ps; "drawn" keeps the seed's own
PHASES = "drawn,0/0,417/707,833/293"

BAD_LINE = re.compile(r"BENCH FAIL|%Error|%Fatal|Assertion failed|[Aa]ssertion .*fail")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/ratio", help="build folder, under the repository root")
    parser.add_argument("--source", default=".", help="root of the RTL and macro models")
    parser.add_argument("--periods", default=PERIODS, help="core_clk periods in ns, comma separated")
    parser.add_argument("--phases", default=PHASES,
                        help="phase sets, comma separated: CHAN/HOST in ps after core_clk, or drawn")
    parser.add_argument("--runs", default="", help="runs to keep, comma separated names (all of design.json)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side, and the compile jobs")
    parser.add_argument("--opt", default="-O1", help="C++ optimization of the bench")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run may take")
    return parser.parse_args()


def run_name(plusargs):
    return plusargs.replace("+test=", "").replace(" +", ",").replace("+", "")


def build(args, build_dir, design):
    source = Path(args.source)
    files = sorted(str(source / "macros" / name) for name in os.listdir(source / "macros") if name.endswith(".sv"))
    files += [str(source / name) for name in design["files"]]
    files += [str(ROOT / name) for name in design["bench"]["files"]]
    obj = build_dir / ("obj" + args.opt.replace("-", "_"))
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "--assert",
               "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", "4", "--output-split-cfuncs", "1000",
               "--top-module", design["bench"]["top"], "--prefix", "Vbench", "--Mdir", str(obj), "-o", "bench"] + files

    digest = hashlib.sha256(" ".join(command + [args.opt]).encode())
    for name in files:
        digest.update(Path(name).read_bytes())
    stamp = obj / "inputs.sha256"
    binary = obj / "bench"
    if binary.exists() and stamp.exists() and stamp.read_text().strip() == digest.hexdigest():
        print(f"bench up to date: {binary}")
        return binary

    print(f"build: {binary} ({args.opt}, -j {args.jobs})", flush=True)
    start = time.time()
    stamp.unlink(missing_ok=True)
    with open(build_dir / "build.log", "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
        if status == 0:
            # The testbench's initial processes land in one C++ file of about 48 MB, which
            # takes nine minutes to compile at -O1 and little of the run time at -O0. It is
            # moved to the classes compiled at OPT_SLOW, which have a precompiled header of
            # their own.
            largest = max(obj.glob("Vbench___024root__*.cpp"), key=lambda path: path.stat().st_size)
            classes = obj / "Vbench_classes.mk"
            fast, slow = classes.read_text().split("VM_CLASSES_SLOW += \\\n", 1)
            entry = f"  {largest.stem} \\\n"
            classes.write_text(fast.replace(entry, "") + "VM_CLASSES_SLOW += \\\n" + entry + slow)
            status = subprocess.run(["make", "-s", "-C", str(obj), "-f", "Vbench.mk", "-j", str(args.jobs),
                                     f"OPT_FAST={args.opt}", f"OPT_GLOBAL={args.opt}", "OPT_SLOW=-O0"],
                                    stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not binary.exists():
        print(f"FAIL: the bench does not build, see {build_dir / 'build.log'}")
        return None
    stamp.write_text(digest.hexdigest() + "\n")
    print(f"built in {time.time() - start:.0f} s", flush=True)
    return binary


def phase_plusargs(phase):
    if phase == "drawn":
        return []
    chan, host = phase.split("/")
    return [f"+chan_phase_ps={int(chan)}", f"+host_phase_ps={int(host)}"]


def judge(log_text, exit_code):
    """Verdict of one run: pass only when the last bench line is BENCH PASS and nothing failed."""
    lines = [line for line in log_text.splitlines() if line.strip() and not line.startswith("- ")]
    bad = [line for line in lines if BAD_LINE.search(line)]
    if exit_code is None:
        return "TIMEOUT", bad
    if not lines:
        return "NO RUN", bad
    if bad:
        return "FAIL", bad
    if exit_code != 0:
        return f"EXIT {exit_code}", bad
    if lines[-1].strip() != "BENCH PASS":
        return "NO PASS", bad
    return "pass", bad


def run_one(binary, log_dir, job, args):
    period, phase, plusargs = job
    words = plusargs.split() + phase_plusargs(phase) + [f"+verilator+seed+{args.seed}", f"+seed={args.seed}",
                                                         f"+period_ns={period}"]
    name = f"{period}_{phase.replace('/', '-')}_{run_name(plusargs)}"
    log_path = log_dir / f"{name}.log"
    start = time.time()
    try:
        with open(log_path, "w") as log:
            exit_code = subprocess.run([str(binary)] + words, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                       timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        exit_code = None
    seconds = time.time() - start
    text = log_path.read_text(errors="replace") if log_path.exists() else ""
    verdict, bad = judge(text, exit_code)
    figures = re.findall(r"^FIGURE (\S+) (\S+)", text, re.MULTILINE)
    return {"period": period, "phase": phase, "run": run_name(plusargs), "verdict": verdict, "bad": bad[:3],
            "figures": figures, "seconds": seconds, "log": str(log_path), "command": " ".join(words)}


def table(results, periods, phases, runs):
    out = []
    figure_names = {}
    for result in results:
        names = figure_names.setdefault(result["run"], [])
        for name, _ in result["figures"]:
            if name not in names:
                names.append(name)
    for period in periods:
        out.append(f"core_clk {period} ns")
        header = ["run"] + phases
        rows = []
        for run in runs:
            label = run + (f" [{', '.join(figure_names[run])}]" if figure_names.get(run) else "")
            row = [label]
            for phase in phases:
                found = [r for r in results if r["period"] == period and r["phase"] == phase and r["run"] == run]
                if not found:
                    row.append("NOT RUN")
                    continue
                result = found[0]
                values = [value for _, value in result["figures"]]
                row.append(" ".join([result["verdict"]] + values))
            rows.append(row)
        widths = [max(len(str(row[c])) for row in rows + [header]) for c in range(len(header))]
        for row in [header, ["-" * w for w in widths]] + rows:
            out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        out.append("")
    return "\n".join(out)


def main():
    args = arguments()
    os.chdir(ROOT)
    design = json.loads((ROOT / "design.json").read_text())
    build_dir = ROOT / args.build
    build_dir.mkdir(parents=True, exist_ok=True)
    periods = [f"{float(p):.3f}" for p in args.periods.split(",") if p]
    phases = [p for p in args.phases.split(",") if p]
    plusargs = design["bench"]["plusargs"]
    if args.runs:
        keep = args.runs.split(",")
        plusargs = [p for p in plusargs if run_name(p).split(",")[0] in keep or run_name(p) in keep]
    runs = [run_name(p) for p in plusargs]
    if not periods or not phases or not runs:
        print("FAIL: no period, phase or run to run")
        return 1
    for phase in phases:
        if phase != "drawn" and not re.fullmatch(r"\d+/\d+", phase):
            print(f"FAIL: phase set {phase} is neither CHAN/HOST nor drawn")
            return 1

    start = time.time()
    binary = build(args, build_dir, design)
    if binary is None:
        return 1
    build_seconds = time.time() - start

    log_dir = build_dir / "runs"
    log_dir.mkdir(exist_ok=True)
    for old in log_dir.glob("*.log"):
        old.unlink()
    jobs = [(period, phase, p) for period in periods for phase in phases for p in plusargs]
    print(f"{len(jobs)} runs: {len(periods)} periods, {len(phases)} phase sets, {len(runs)} runs, "
          f"{args.jobs} side by side", flush=True)
    run_start = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_one(binary, log_dir, job, args), jobs))
    run_seconds = time.time() - run_start

    report = [table(results, periods, phases, runs)]
    failed = [r for r in results if r["verdict"] != "pass"]
    for result in failed:
        report.append(f"FAIL: {result['run']} at {result['period']} ns, phases {result['phase']}: {result['verdict']}, "
                      f"see {result['log']}")
        for line in result["bad"]:
            report.append(f"  {line.strip()}")
        report.append(f"  repeat: {binary} {result['command']}")
    serial = sum(r["seconds"] for r in results)
    report.append(f"wall time: build {build_seconds:.0f} s, runs {run_seconds:.0f} s "
                  f"({serial:.0f} s of run time on {args.jobs} jobs), the longest run {max(r['seconds'] for r in results):.1f} s")
    if failed:
        report.append(f"FAIL: {len(failed)} of {len(results)} runs")
    else:
        report.append(f"PASS: {len(results)} runs")
    text = "\n".join(report)
    print(text)
    (build_dir / "summary.txt").write_text(text + "\n")
    with open(build_dir / "results.json", "w") as out:
        json.dump(results, out, indent=1)
    return 1 if failed or len(results) != len(jobs) else 0


if __name__ == "__main__":
    sys.exit(main())
