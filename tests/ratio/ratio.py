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
    parser.add_argument("--seeds", default="", help="seeds, comma separated (the one of --seed)")
    parser.add_argument("--must-fail", default="",
                        help="seeds whose runs must fail with a line that matches --fail-line, comma separated; "
                             "the runs of other seeds are reported and must only reach a verdict")
    parser.add_argument("--fail-line", default="BENCH FAIL", help="regular expression for --must-fail")
    parser.add_argument("--misses", default="tests/ratio/misses.txt",
                        help="listed misses: runs that must fail with the given line (empty for none)")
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


def run_one(binary, log_dir, job, args, several_seeds):
    period, phase, plusargs, seed = job
    words = plusargs.split() + phase_plusargs(phase) + [f"+verilator+seed+{seed}", f"+seed={seed}",
                                                         f"+period_ns={period}"]
    name = f"{period}_{phase.replace('/', '-')}_{run_name(plusargs)}" + (f"_seed{seed}" if several_seeds else "")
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
    return {"period": period, "phase": phase, "run": run_name(plusargs), "seed": seed, "verdict": verdict,
            "bad": bad[:3], "figures": figures, "seconds": seconds, "log": str(log_path), "command": " ".join(words)}


def table(results, periods, phases, runs, seeds):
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
        for run, seed in [(run, seed) for run in runs for seed in seeds]:
            label = run + (f" seed {seed}" if len(seeds) > 1 else "")
            label += f" [{', '.join(figure_names[run])}]" if figure_names.get(run) else ""
            row = [label]
            for phase in phases:
                found = [r for r in results if r["period"] == period and r["phase"] == phase and r["run"] == run
                         and r["seed"] == seed]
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


def expected_failures(results, must_fail, fail_line, report):
    """Runs that broke the expectation: a seed of must_fail whose run did not fail with
    a matching line, or a run of another seed that reached no verdict of the bench."""
    pattern = re.compile(fail_line)
    missed = []
    for result in results:
        text = Path(result["log"]).read_text(errors="replace") if Path(result["log"]).exists() else ""
        matched = [line for line in text.splitlines() if BAD_LINE.search(line) and pattern.search(line)]
        name = f"{result['run']} at {result['period']} ns, phases {result['phase']}, seed {result['seed']}"
        if result["seed"] in must_fail:
            if result["verdict"] == "FAIL" and matched:
                report.append(f"failed as expected: {name}: {matched[0].strip()}")
            else:
                report.append(f"FAIL: {name} was expected to fail with /{fail_line}/ and ended {result['verdict']}")
                missed.append(result)
        elif result["verdict"] in ("pass", "FAIL"):
            report.append(f"reported: {name}: {result['verdict']}")
        else:
            report.append(f"FAIL: {name} reached no verdict: {result['verdict']}")
            missed.append(result)
    if missed:
        report.append(f"FAIL: {len(missed)} of {len(results)} runs did not end as expected")
    else:
        report.append(f"PASS: every run at seed {', '.join(map(str, must_fail))} failed as expected, "
                      f"{len(results)} runs")
    return missed


def read_misses(path):
    """Listed misses {(period, phase, run, seed): pattern}; a line that does not parse stops the run."""
    misses = {}
    if not path:
        return misses
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(None, 4)
        if len(words) != 5 or not re.fullmatch(r"\d\.\d{3}", words[0]) or not words[3].isdigit():
            raise ValueError(f"{path}:{number}: not PERIOD PHASES RUN SEED LINE: {line}")
        misses[(words[0], words[1], words[2], int(words[3]))] = re.compile(words[4])
    return misses


def judge_misses(results, misses, report):
    """Failed runs that are not listed, and listed runs that pass or fail otherwise."""
    wrong = []
    for result in results:
        key = (result["period"], result["phase"], result["run"], result["seed"])
        if key not in misses:
            if result["verdict"] != "pass":
                wrong.append(result)
            continue
        if result["verdict"] != "pass" and any(misses[key].search(line) for line in result["bad"]):
            report.append(f"listed miss: {result['run']} at {result['period']} ns, phases {result['phase']}, "
                          f"seed {result['seed']}: {result['bad'][0].strip()}")
        else:
            report.append(f"FAIL: listed miss {result['run']} at {result['period']} ns, phases {result['phase']}, "
                          f"seed {result['seed']} did not fail with its line ({result['verdict']})")
            wrong.append(result)
    return wrong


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
    seeds = [int(seed) for seed in args.seeds.split(",") if seed] or [args.seed]
    must_fail = [int(seed) for seed in args.must_fail.split(",") if seed]
    try:
        misses = {} if must_fail else read_misses(args.misses)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    if not periods or not phases or not runs:
        print("FAIL: no period, phase or run to run")
        return 1
    if any(seed not in seeds for seed in must_fail):
        print(f"FAIL: a seed that must fail ({args.must_fail}) is not run")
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
    jobs = [(period, phase, p, seed) for period in periods for phase in phases for p in plusargs for seed in seeds]
    seed_note = f", {len(seeds)} seeds" if len(seeds) > 1 else ""
    print(f"{len(jobs)} runs: {len(periods)} periods, {len(phases)} phase sets, {len(runs)} runs{seed_note}, "
          f"{args.jobs} side by side", flush=True)
    run_start = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_one(binary, log_dir, job, args, len(seeds) > 1), jobs))
    run_seconds = time.time() - run_start

    report = [table(results, periods, phases, runs, seeds)]
    failed = [r for r in results if r["verdict"] != "pass"]
    listed = [] if must_fail else [r for r in failed if (r["period"], r["phase"], r["run"], r["seed"]) in misses]
    for result in failed:
        seed = f", seed {result['seed']}" if len(seeds) > 1 else ""
        report.append(f"{'failed' if must_fail or result in listed else 'FAIL'}: {result['run']} at {result['period']} ns, "
                      f"phases {result['phase']}{seed}: {result['verdict']}, see {result['log']}")
        for line in result["bad"]:
            report.append(f"  {line.strip()}")
        report.append(f"  repeat: {binary} {result['command']}")
    serial = sum(r["seconds"] for r in results)
    report.append(f"wall time: build {build_seconds:.0f} s, runs {run_seconds:.0f} s "
                  f"({serial:.0f} s of run time on {args.jobs} jobs), the longest run {max(r['seconds'] for r in results):.1f} s")
    if must_fail:
        failed = expected_failures(results, must_fail, args.fail_line, report)
    else:
        failed = judge_misses(results, misses, report)
        if failed:
            report.append(f"FAIL: {len(failed)} of {len(results)} runs, {len(listed)} failed runs listed as misses")
        else:
            report.append(f"PASS: {len(results)} runs, of which {len(listed)} fail as listed misses "
                          f"({args.misses})")
    text = "\n".join(report)
    print(text)
    (build_dir / "summary.txt").write_text(text + "\n")
    with open(build_dir / "results.json", "w") as out:
        json.dump(results, out, indent=1)
    return 1 if failed or len(results) != len(jobs) else 0


if __name__ == "__main__":
    sys.exit(main())
