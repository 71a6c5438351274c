#!/usr/bin/env python3
"""Four-state reset check: from an all-X start, the three resets for 20 ns,
then idle inputs; no control output may be unknown after the release."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

CONTROLS = ["return_ready", "host_ready", "request_valid", "program_valid", "program_last", "program_kind"]
DATA = ["request_data", "program_data", "scan_out"]


class CheckError(Exception):
    pass


# self-test: a copy of the egress whose unit choice has no reset
def break_reset(sources, build):
    broken_dir = build / "broken_rtl"
    broken_dir.mkdir(parents=True, exist_ok=True)
    result = []
    changed = False
    for source in sources:
        if source.name == "egress.sv":
            text, count = re.subn(r"(if \(core_reset\) begin\n)\s*unit <= UNIT_CHOOSE;\n", r"\1", source.read_text(), count=1)
            if count != 1:
                raise CheckError(f"no reset of unit found in {source} to remove")
            copy = broken_dir / source.name
            copy.write_text(text)
            result.append(copy)
            changed = True
        else:
            result.append(source)
    if not changed:
        raise CheckError("egress.sv is not among the sources")
    return result


# signals whose last value in the dump holds x or z
def unknown_signals(vcd_path):
    codes = defaultdict(list)
    values = {}
    scopes = []
    with open(vcd_path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                if words[1] != "parameter":
                    codes[words[3]].append(".".join(scopes + [words[4]]))
            elif words[0] == "$enddefinitions":
                break
        for line in dump:
            line = line.strip()
            if not line or line[0] in "#$":
                continue
            if line[0] in "bBrR":
                value, code = line[1:].split()
                values[code] = value
            else:
                values[line[1:]] = line[0]
    if not codes:
        raise CheckError(f"{vcd_path} declares no signals")
    unknown = []
    for code, names in codes.items():
        value = values.get(code, "x").lower()
        if "x" in value or "z" in value:
            unknown.extend(names)
    return sorted(unknown)


def run(arguments):
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    sources = [Path(path) for path in arguments.sources]
    for path in sources + [Path(arguments.harness)]:
        if not path.is_file():
            raise CheckError(f"source {path} is missing")
    if arguments.break_reset:
        sources = break_reset(sources, build)

    # the harness goes first, so that its time unit holds for the sources
    files_path = build / "files.f"
    files_path.write_text("\n".join(str(path.resolve()) for path in [Path(arguments.harness)] + sources) + "\n")
    dump_path = build / "xcheck.vcd"
    if dump_path.exists():
        dump_path.unlink()

    command = shlex.split(arguments.sim) + ["-f", str(files_path), "--top", "xcheck_tb", "--seed", str(arguments.seed),
                                            f"+dump={dump_path.resolve()}"]
    log_path = build / "sim.log"
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation ran over {arguments.timeout} s, see {log_path}")
    simulated = time.monotonic()

    log_text = log_path.read_text()
    if not re.search(r"^XCHECK done \d+", log_text, re.M):
        raise CheckError(f"simulation exited with {result.returncode} before the end of its run, see {log_path}")

    # failed assertions and other errors, counted by place
    errors = defaultdict(int)
    error_first = {}
    for match in re.finditer(r"^(?:ERROR|Error|FATAL|Fatal)\b:?\s*(.*)\n(?:\s+Time: (\d+)\s+Scope: (\S+))?", log_text, re.M):
        place = match.group(3) or match.group(1).strip()
        errors[place] += 1
        error_first.setdefault(place, match.group(2))
    if result.returncode != 0 and not errors:
        raise CheckError(f"simulation exited with {result.returncode} and named no error, see {log_path}")

    outputs = {}
    for match in re.finditer(r"^XCHECK output (\w+) after_release (\d+) first (\d+) in_reset (\d+)$", log_text, re.M):
        outputs[match.group(1)] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
    end_bits = {}
    for match in re.finditer(r"^XCHECK end_bits (\w+)((?: \d+)*)$", log_text, re.M):
        end_bits[match.group(1)] = match.group(2).split()
    missing = [name for name in CONTROLS + DATA if name not in outputs] + \
              [f"end bits of {name}" for name in DATA if name not in end_bits]
    if missing:
        raise CheckError(f"no result for {', '.join(missing)} in {log_path}")
    released = re.search(r"^XCHECK released (\d+)$", log_text, re.M)
    if not released:
        raise CheckError(f"no reset release in {log_path}")

    unknown = unknown_signals(dump_path)
    if arguments.netlist:
        # registers of a flat netlist, by the flops' outputs, with bits and
        # the synthesis suffix taken off their names
        registers = defaultdict(int)
        for name in unknown:
            scope, _, signal = name.rpartition(".")
            if signal in ("Q", "QN") and scope.startswith("xcheck_tb.u_dut."):
                flop = scope.removeprefix("xcheck_tb.u_dut.")
                registers[re.sub(r"(\[\d+\])*(\$\S*)?$", "", flop)] += 1
        unknown = [f"{name} {count}" for name, count in sorted(registers.items())]
    unknown_path = build / "unknown_at_end.txt"
    unknown_path.write_text("\n".join(unknown) + "\n")
    finished = time.monotonic()

    # report
    lines = [f"resets released at {released.group(1)} ps, idle run to the end", ""]
    lines.append(f"{'output':<14} {'kind':<8} {'unknown after release':>22} {'first at (ps)':>14} {'unknown in reset':>17}")
    failed = []
    for name in CONTROLS + DATA:
        count, first, in_reset = outputs[name]
        kind = "control" if name in CONTROLS else "data"
        lines.append(f"{name:<14} {kind:<8} {count:>22} {first if count else '-':>14} {in_reset:>17}")
        if count and name in CONTROLS:
            failed.append(name)
    lines.append("")
    for name in DATA:
        if end_bits[name]:
            lines.append(f"note: {name} ends with {len(end_bits[name])} unknown bits: {' '.join(end_bits[name][:16])}"
                         + (" ..." if len(end_bits[name]) > 16 else ""))
        elif outputs[name][0]:
            lines.append(f"note: {name} was unknown after the release, known at the end")

    # unknown state left at the end, by scope
    by_scope = defaultdict(list)
    for name in unknown:
        scope, _, signal = name.rpartition(".")
        by_scope[scope.removeprefix("xcheck_tb.")].append(signal)
    if arguments.netlist:
        lines.append(f"{sum(registers.values())} flops of {len(registers)} registers hold x at the end:")
        lines.extend(f"  {entry}" for entry in unknown)
    else:
        lines.append(f"{len(unknown)} signals in {len(by_scope)} scopes hold x at the end (list in {unknown_path}):")
        for scope in sorted(by_scope):
            lines.append(f"  {scope}: {' '.join(by_scope[scope])}")
    if errors:
        lines.append(f"{sum(errors.values())} errors from the simulation (see {log_path}):")
        for place in sorted(errors, key=lambda place: -errors[place]):
            first = f", first at simulator time {error_first[place]}" if error_first[place] else ""
            lines.append(f"  {place}: {errors[place]}{first}")
    lines.append("")
    lines.append(f"time: simulation {simulated - started:.1f} s, check {finished - simulated:.1f} s")
    if failed:
        lines.append(f"FAIL: control outputs unknown after reset: {', '.join(failed)}")
    if errors:
        lines.append(f"FAIL: the simulation reported errors, exit {result.returncode}")
    if not failed and not errors:
        lines.append("PASS: every control output is known after reset")
    report = "\n".join(lines) + "\n"
    (build / "xcheck.txt").write_text(report)
    sys.stdout.write(report)
    return 1 if failed or errors else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="+", help="RTL and macro models, package first, or a netlist and its models")
    parser.add_argument("--harness", default="tests/xcheck/xcheck_tb.sv")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--build", default="build/xcheck")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--break-reset", action="store_true",
                        help="self-test: run on a copy of the egress without the reset of its unit choice")
    parser.add_argument("--netlist", action="store_true", help="the sources are cell models, macros and a flat netlist")
    arguments = parser.parse_args()
    if arguments.netlist and arguments.break_reset:
        parser.error("the self-test runs on the RTL only")
    try:
        status = run(arguments)
    except (CheckError, OSError) as error:
        print(f"FAIL: {error}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
