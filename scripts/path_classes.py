#!/usr/bin/env python3
"""Sorts the endpoints of a timing report (scripts/endpoint_paths.tcl) into path
classes by register and pin names, and gives each class its endpoint count,
worst slack, failing and near endpoints and the breakdown of its worst path.

Every line must parse and every endpoint must fall into a class, or the script
fails (exit 1) and names what it could not read.
"""
import argparse
import re
import sys

HEADER = ["endpoint", "startpoint", "group", "slack", "start", "cells", "cell_delay", "wire_delay",
          "arrival", "required"]

LANE = r"g_lane\[\d+\]\.u_lane\."
LANE_BANK = LANE + r"g_bank\[\d+\]\.u_bank\.u_macro/"
REORDER_BANK = r"u_reorder_buffer\.g_pair\[\d+\]\.g_half\[\d+\]\.u_bank\.u_macro/"
SCORE_MACRO = r"u_scoreboard\.u_pages\.u_macro/"
RETURN_MACRO = r"u_return_ingress\.g_buffer\[\d+\]\.u_ram\.u_macro/"
HOST_MACRO = r"u_host_ingress\.g_buffer\[\d+\]\.u_ram\.u_macro/"
WEST_PORT = r"(request_valid|request_ready|request_data\[\d+\]|return_\w+(\[\d+\])?|host_(valid|last|ready|data\[\d+\]))$"
EAST_PORT = r"(program_\w+(\[\d+\])?)$"

# class, path group (None for any), endpoint pattern, startpoint pattern; the
# first rule that matches wins
RULES = [
    ("resets (recovery)", "asynchronous", r".*/RESETN$", r"\w+_rst_n$"),
    ("crossings and resets (max delay)", "path_delay", r".*", r".*"),
    ("scan chain (shift input)", None, r".*/SI$", r".*"),
    ("synchronizer second stages", None, r".*_sync(\[\d+\]\.u_sync)?\.q\$", r".*_sync(\[\d+\]\.u_sync)?\.first_stage\$"),
    ("synchronizer second stages", None, r"u_\w+_reset_sync\.stages\[1\]\$", r"u_\w+_reset_sync\.stages\[0\]\$"),
    ("west ports", None, WEST_PORT, r".*"),
    ("west ports", None, r".*", WEST_PORT),
    ("east ports", None, EAST_PORT, r".*"),
    ("east ports", None, r".*", EAST_PORT),
    ("lane bank read", "core_clk", LANE + r"g_bank\[\d+\]\.captured\[\d+\]", LANE_BANK),
    ("reorder pair read", "core_clk", r".*", REORDER_BANK),
    ("scoreboard page read", "core_clk", r".*", SCORE_MACRO),
    ("return buffer read", "core_clk", r".*", RETURN_MACRO),
    ("host buffer read into parser", "core_clk", r"u_host_ingress\.u_parser\.", HOST_MACRO),
    ("lane flip and write data", "core_clk", LANE + r"g_bank\[\d+\]\.write_data\[\d+\]", r".*"),
    ("lane bank inputs (bank mux)", "core_clk", LANE_BANK, r".*"),
    ("reorder pair inputs", "core_clk", REORDER_BANK, r".*"),
    ("scoreboard page inputs", "core_clk", SCORE_MACRO, r".*"),
    ("return buffer inputs, read side", "core_clk", RETURN_MACRO, r".*"),
    ("return buffer inputs, write side", "chan_clk", RETURN_MACRO, r".*"),
    ("host buffer inputs, read side", "core_clk", HOST_MACRO, r".*"),
    ("host buffer inputs, write side", "host_clk", HOST_MACRO, r".*"),
    ("clock gate enables", None, r".*\.u_cell/ENA$", r".*"),
    ("lane loop: syndrome to flips", "core_clk", LANE + r"u_syndrome\.flips\[\d+\]", r".*"),
    ("lane loop: flips into syndrome", "core_clk", LANE + r"u_syndrome\.syndrome\[\d+\]\[\d+\]", r".*"),
    ("lane loop: zero check", "core_clk", LANE + r"u_syndrome\.zero", r".*"),
    ("lane control", "core_clk", LANE, r".*"),
    ("scoreboard", "core_clk", r"u_scoreboard\.", r".*"),
    ("reorder buffer", "core_clk", r"u_reorder_buffer\.", r".*"),
    ("egress", "core_clk", r"u_egress\.", r".*"),
    ("return dispatcher", "core_clk", r"u_return_ingress\.u_dispatch\.", r".*"),
    ("return write side", "chan_clk", r"u_return_ingress\.u_write\.", r".*"),
    ("host parser", "core_clk", r"u_host_ingress\.u_parser\.", r".*"),
    ("host write side", "host_clk", r"u_host_ingress\.u_write\.", r".*"),
    ("top-level state", None, r"(generation\[\d+\]|\w+_reset_previous|u_\w+_reset_core_sync\.)", r".*"),
]
COMPILED = [(name, group, re.compile(end), re.compile(start)) for name, group, end, start in RULES]


class Unreadable(Exception):
    pass


def read_endpoints(path):
    rows = []
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Unreadable(f"{path}: header is not {' '.join(HEADER)}")
        total = None
        for number, line in enumerate(source, start=2):
            if total is not None:
                raise Unreadable(f"{path}:{number}: a line after the count of endpoints")
            if line.startswith("# endpoints "):
                total = int(line.split()[2])
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise Unreadable(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}: {line.strip()[:120]}")
            row = dict(zip(HEADER, fields))
            try:
                for key in ("slack", "start", "cell_delay", "wire_delay", "arrival", "required"):
                    row[key] = float(row[key])
                row["cells"] = int(row["cells"])
            except ValueError as error:
                raise Unreadable(f"{path}:{number}: {error}")
            rows.append(row)
    if total is None:
        raise Unreadable(f"{path}: cut short, no count of endpoints at its end")
    if total != len(rows) or not rows:
        raise Unreadable(f"{path}: {len(rows)} endpoints read, {total} written")
    return rows


def class_of(row):
    for name, group, end, start in COMPILED:
        if group is not None and row["group"] != group:
            continue
        if end.match(row["endpoint"]) and start.match(row["startpoint"]):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="endpoint report of scripts/endpoint_paths.tcl")
    parser.add_argument("--margin", type=float, default=20.0, help="near endpoints: slack below this (ps)")
    parser.add_argument("--worst", help="write the worst endpoint of each class here, one line each")
    args = parser.parse_args()

    try:
        rows = read_endpoints(args.report)
    except (OSError, Unreadable) as error:
        print(f"FAIL: {error}")
        return 1

    classes = {}
    unclassified = []
    for row in rows:
        name = class_of(row)
        if name is None:
            unclassified.append(row)
        else:
            classes.setdefault(name, []).append(row)
    if unclassified:
        for row in unclassified[:10]:
            print(f"FAIL: no class for {row['endpoint']} from {row['startpoint']} ({row['group']})")
        print(f"FAIL: {len(unclassified)} of {len(rows)} endpoints have no class")
        return 1

    order = list(dict.fromkeys(name for name, *_ in RULES))
    print(f"{'class':34} {'ends':>6} {'worst':>7} {'failing':>7} {f'< {args.margin:g}':>6}  "
          f"{'start':>6} {'cells':>5} {'cell':>6} {'wire':>6} {'required':>8}")
    worst_rows = []
    for name in order:
        members = classes.get(name)
        if not members:
            continue
        worst = min(members, key=lambda row: row["slack"])
        failing = sum(1 for row in members if row["slack"] < 0)
        near = sum(1 for row in members if row["slack"] < args.margin)
        print(f"{name:34} {len(members):6} {worst['slack']:7.1f} {failing:7} {near:6}  "
              f"{worst['start']:6.1f} {worst['cells']:5} {worst['cell_delay']:6.1f} {worst['wire_delay']:6.1f} "
              f"{worst['required']:8.1f}")
        worst_rows.append((name, worst))
    print(f"{'all':34} {len(rows):6} {min(row['slack'] for row in rows):7.1f} "
          f"{sum(1 for row in rows if row['slack'] < 0):7} {sum(1 for row in rows if row['slack'] < args.margin):6}")

    if args.worst:
        with open(args.worst, "w") as out:
            out.write("class\t" + "\t".join(HEADER) + "\n")
            for name, row in worst_rows:
                out.write(name + "\t" + "\t".join(str(row[key]) for key in HEADER) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
