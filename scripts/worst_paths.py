#!/usr/bin/env python3
"""Print the worst setup and hold path of each mode and corner from a sign-off run's timing reports."""

import argparse
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def paths(report):
    text = report.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    found = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        lines = block.rstrip().splitlines()
        slack = None
        for index, line in enumerate(lines):
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
                lines = lines[:index + 1]
                break
        if slack is None:
            raise ValueError(f"{report}: a path without a slack line")
        found.append((slack, "\n".join(lines)))
    if not found:
        raise ValueError(f"{report}: no path")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off output folder, for example build/signoff/full")
    arguments = parser.parse_args()

    timing = arguments.run / "timing"
    out = []
    try:
        for mode in ("func", "shift"):
            for corner in ("SS", "TT", "FF"):
                for check, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                    report = timing / mode / corner / name
                    if not report.is_file():
                        raise ValueError(f"no report {report}")
                    slack, text = min(paths(report), key=lambda item: item[0])
                    out.append(f"== {mode} {corner} {check}: worst slack {slack * 1000:.1f} ps\n\n{text}\n")
    except ValueError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
