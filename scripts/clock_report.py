#!/usr/bin/env python3
"""Hold the routed clock trees to the clocking targets at each mode and corner."""

import argparse
import fnmatch
import os
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
INSERTION_LIMIT = 380.0  # core_clk, ps, late arrival at the slow corner
SKEW_LIMIT = 60.0        # ps, between registers of one tree
OFFSET_LIMIT = 150.0     # ps, largest scheduled offset
OFFSET_TOLERANCE = 15.0  # ps, routed arrival against schedule


class Unreadable(Exception):
    pass


def measure(build, mode, corner, tables):
    path = tables / f"{mode}_{corner}.tsv"
    if build is not None:
        tables.mkdir(parents=True, exist_ok=True)
        env = dict(os.environ, DEF=str(build / "final.def"), SPEF=str(build / "final.spef"),
                   MODE=mode, CORNER=corner, OUT=str(path))
        env.setdefault("FLOW_HOME", "/opt/orfs/flow")
        run = subprocess.run(["openroad", "-no_init", "-exit", str(ROOT / "scripts" / "clock_arrivals.tcl")],
                             cwd=ROOT, env=env, capture_output=True, text=True)
        (tables / f"{mode}_{corner}.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0 or "Error" in run.stdout + run.stderr:
            raise Unreadable(f"the timer failed in {mode} at {corner}: see {tables / f'{mode}_{corner}.log'}")
    if not path.is_file():
        raise Unreadable(f"no arrivals for {mode} at {corner} ({path})")
    rows = []
    gated = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if len(words) == 5 and words[1] == "gated" and mode == "shift":
            gated += 1
            continue
        try:
            tree, kind, pin, early, late = words
            rows.append((tree, kind, pin, float(early), float(late)))
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        if kind not in ("register", "macro"):
            raise Unreadable(f"{path}:{number}: unknown sink kind {kind}")
    if gated:
        print(f"{mode} {corner}: {gated} registers behind clock gates get no edge in the timer and are left out")
    if not any(row[0] == "core_clk" and row[1] == "register" for row in rows):
        raise Unreadable(f"{path}: no core_clk register")
    return rows


def read_schedule(path):
    if not path.is_file():
        raise Unreadable(f"no offset schedule {path}")
    schedule = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        try:
            pattern, offset = line.split()
            schedule.append((pattern, float(offset)))
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
    if not schedule:
        raise Unreadable(f"{path} schedules nothing")
    return schedule


def scheduled(schedule, pin):
    bare = pin.replace("\\", "")
    for pattern, offset in schedule:
        if fnmatch.fnmatchcase(bare, pattern):
            return offset
    raise Unreadable(f"no scheduled offset for {bare}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, help="folder with final.def and final.spef; timed afresh")
    parser.add_argument("--tables", type=Path, required=True, help="folder of the arrival tables")
    parser.add_argument("--offsets", type=Path, default=ROOT / "flow" / "clock_offsets.txt",
                        help="offset schedule at the slow corner")
    args = parser.parse_args()

    misses = []
    try:
        schedule = read_schedule(args.offsets)
        for pattern, offset in schedule:
            if not 0 < offset <= OFFSET_LIMIT:
                misses.append(f"the offset of {pattern} ({offset:.0f} ps) is outside 0 to {OFFSET_LIMIT:.0f} ps")
        print(f"{'mode':6} {'corner':6} {'tree':9} {'sinks':>6} {'insertion':>9} {'mean':>7} {'skew':>6} "
              f"{'offsets':>15} {'worst miss':>10}")
        for mode in MODES:
            for corner in CORNERS:
                rows = measure(args.build, mode, corner, args.tables)
                for tree in sorted({row[0] for row in rows}):
                    registers = [row for row in rows if row[0] == tree and row[1] == "register"]
                    macros = [row for row in rows if row[0] == tree and row[1] == "macro"]
                    if not registers:
                        raise Unreadable(f"{mode} {corner}: {tree} has no register")
                    middles = [(early + late) / 2 for _, _, _, early, late in registers]
                    mean = statistics.fmean(middles)
                    skew = max(middles) - min(middles)
                    insertion = max(late for *_, late in registers)
                    offsets = [(pin, mean - (early + late) / 2, scheduled(schedule, pin)) for _, _, pin, early, late in macros]
                    worst = max(offsets, key=lambda item: abs(item[1] - item[2]), default=None)
                    span = f"{min(o for _, o, _ in offsets):.1f} to {max(o for _, o, _ in offsets):.1f}" if offsets else "none"
                    miss = f"{worst[1] - worst[2]:+.1f}" if worst else ""
                    print(f"{mode:6} {corner:6} {tree:9} {len(registers) + len(macros):6} {insertion:9.1f} "
                          f"{mean:7.1f} {skew:6.1f} {span:>15} {miss:>10}")
                    if tree == "core_clk" and corner == "SS" and insertion > INSERTION_LIMIT:
                        misses.append(f"{mode} {corner}: core_clk insertion {insertion:.1f} ps is over {INSERTION_LIMIT:.0f}")
                    if skew > SKEW_LIMIT:
                        misses.append(f"{mode} {corner}: {tree} skew {skew:.1f} ps is over {SKEW_LIMIT:.0f}")
                    # the schedule is set at the slow corner, where the tree was built
                    if corner == "SS":
                        for pin, offset, plan in offsets:
                            if abs(offset - plan) > OFFSET_TOLERANCE:
                                misses.append(f"{mode} {corner}: {pin} is {offset:.1f} ps early, "
                                              f"scheduled {plan:.0f} +- {OFFSET_TOLERANCE:.0f}")
    except Unreadable as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 2
    for miss in misses:
        print(f"MISS: {miss}")
    print(f"{len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
