#!/usr/bin/env python3
"""The [frozen] except list of an ECO's configuration against the ECO stage's report."""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--report", required=True, help="the ECO stage's report")
    parser.add_argument("--plan", required=True, help="the ECO plan, for the new registers")
    arguments = parser.parse_args()

    entries = tomllib.loads(Path(arguments.config).read_text())["frozen"]["except"]
    report = Path(arguments.report).read_text()
    swept = re.search(r"^swept (\d+) cells: ?(.*)$", report, re.M)
    if swept is None:
        sys.exit(f"FAIL: {arguments.report} has no swept line")
    swept_names = swept.group(2).split()
    if len(swept_names) != int(swept.group(1)):
        sys.exit(f"FAIL: {arguments.report} counts {swept.group(1)} swept cells and names {len(swept_names)}")
    registers = re.findall(r"^register \{(\S+)\}", Path(arguments.plan).read_text(), re.M)
    if not registers:
        sys.exit(f"FAIL: {arguments.plan} lists no new register")

    names = swept_names + registers
    problems = []
    for name in names:
        if not any(fnmatch.fnmatchcase(name, entry) for entry in entries):
            problems.append(f"{name} is swept or added to the tree but not excepted")
    for entry in entries:
        if not any(fnmatch.fnmatchcase(name, entry) for name in names):
            problems.append(f"except entry {entry} matches no swept cell or new register")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        return 1
    print(f"PASS: {len(entries)} except entries cover {len(swept_names)} swept cells and {len(registers)} new registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
