#!/usr/bin/env python3
"""Writes design_1500.json, the 1.5 GHz grade's design, from design.json.

The two differ only in core_clk's period, which sign-off hands the bench as
+period_ns. With --rtl-prefix the RTL files are taken from a patched copy of the
sources (an ECO's design, eco/design_*.json). With --check the script fails if
the committed file differs.
"""
import argparse
import json
import sys


def grade_design(design, period_ns, rtl_prefix=""):
    grade = json.loads(json.dumps(design))
    grade["files"] = [rtl_prefix + path for path in grade["files"]]
    clocks = [clock for clock in grade["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1 or grade["clocks"][0]["port"] != "core_clk":
        raise SystemExit("design.json: core_clk must be the first clock, and only once")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    return json.dumps(grade, indent=1) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="design_1500.json")
    parser.add_argument("--period-ns", type=float, default=0.667)
    parser.add_argument("--rtl-prefix", default="", help="folder of a patched copy of the sources")
    parser.add_argument("--check", action="store_true", help="compare with the committed file, write nothing")
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        text = grade_design(json.load(source), arguments.period_ns, arguments.rtl_prefix)

    if arguments.check:
        try:
            committed = open(arguments.out).read()
        except OSError as error:
            print(f"FAIL: {arguments.out}: {error.strerror}")
            return 1
        if committed != text:
            print(f"FAIL: {arguments.out} differs from design.json with core_clk at {arguments.period_ns} ns"
                  f"{' and RTL from ' + arguments.rtl_prefix if arguments.rtl_prefix else ''}; run make design-1500 or eco-design")
            return 1
        print(f"pass: {arguments.out} is design.json with core_clk at {arguments.period_ns} ns"
              f"{' and RTL from ' + arguments.rtl_prefix if arguments.rtl_prefix else ''}")
        return 0

    with open(arguments.out, "w") as target:
        target.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
