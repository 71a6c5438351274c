#!/usr/bin/env python3
"""A metal-only ECO's stage report against its configuration's [frozen] table and goals."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

COUNTS = ("added", "removed", "resized", "moved")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--report", required=True, help="the ECO stage's report")
    parser.add_argument("--plan", required=True, help="the ECO plan")
    arguments = parser.parse_args()

    config = tomllib.loads(Path(arguments.config).read_text())
    frozen = config.get("frozen")
    problems = []
    if frozen is None:
        sys.exit(f"FAIL: {arguments.config} has no [frozen] table")
    for kept in ("base_layers", "pins", "pin_order", "outline"):
        if kept not in frozen.get("keep", []):
            problems.append(f"[frozen] keep lacks {kept}")
    if frozen.get("except"):
        problems.append(f"[frozen] has except entries: {frozen['except']}")
    goals = {goal["figure"]: goal.get("max") for goal in config.get("goal", [])}

    report = Path(arguments.report).read_text()
    counts = re.search(r"^cells added (\d+) removed (\d+) resized (\d+) moved (\d+) nets touched (\d+)$", report, re.M)
    if counts is None:
        sys.exit(f"FAIL: {arguments.report} has no line of cell counts")
    figures = dict(zip(COUNTS + ("touched",), (int(value) for value in counts.groups())))
    for name in COUNTS:
        limit = goals.get(f"cells_{name}")
        if limit is None:
            problems.append(f"no goal for cells_{name}")
        elif figures[name] > limit or figures[name] != 0:
            problems.append(f"cells {name} {figures[name]}, a metal-only change allows none")
    limit = goals.get("nets_rerouted")
    if limit is None:
        problems.append("no goal for nets_rerouted")
    elif figures["touched"] > limit:
        problems.append(f"{figures['touched']} nets touched, over the goal of {limit} rerouted")

    used = re.findall(r"^use (\S+) ", Path(arguments.plan).read_text(), re.M)
    if not used:
        problems.append(f"{arguments.plan} uses no spare")
    problems += [f"{name} is no spare cell" for name in used if not name.startswith("spare_")]
    reported = re.findall(r"^spare (\S+) ", report, re.M)
    if sorted(reported) != sorted(used):
        problems.append(f"the report names {len(reported)} spares and the plan uses {len(used)}")

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        return 1
    print(f"PASS: {len(used)} spares used; cells added, removed, resized and moved 0; "
          f"{figures['touched']} nets touched, goal {limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
