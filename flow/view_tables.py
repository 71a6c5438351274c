#!/usr/bin/env python3
"""Tables and manifest of the hand-off views, from the routed layout and its constraints."""

import argparse
import fnmatch
import hashlib
import re
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
INTERFACES = (
    ("return_*", "read return"),
    ("host_clk", "clocks"),
    ("host_rst_n", "resets"),
    ("host_*", "host ingress"),
    ("request_*", "read requests"),
    ("program_*", "program stream"),
    ("*_clk", "clocks"),
    ("*_rst_n", "resets"),
    ("scan_*", "scan"),
    ("test_mode", "scan"),
)
EDGE_ORDER = ("west", "north", "east", "south")


def interface(port):
    base = port.split("[")[0]
    for pattern, name in INTERFACES:
        if fnmatch.fnmatchcase(base, pattern):
            return name
    return "other"


def write_table(path, title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [f"# {line}" for line in title]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    Path(path).write_text("\n".join(lines) + "\n")


def port_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# routed DEF
def read_def(path):
    """Die box and the pins of a DEF: {name: (direction, use, layer, x, y)} in microns."""
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    box = [float(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for block in re.split(r"\n(?=\s*- )", section):
        head = re.match(r"\s*- (\S+) .*?\+ DIRECTION (\w+)", block, re.S)
        if not head:
            continue
        use = re.search(r"\+ USE (\w+)", block)
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not layers or not place:
            raise SystemExit(f"{path}: pin {head.group(1)} has no shape or no location")
        if place.group(3) != "N":
            raise SystemExit(f"{path}: pin {head.group(1)} is placed {place.group(3)}, which this reader does not turn")
        layer, x1, y1, x2, y2 = layers[0]
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        x = (origin_x + (int(x1) + int(x2)) / 2) / units
        y = (origin_y + (int(y1) + int(y2)) / 2) / units
        pins[head.group(1).replace("\\", "")] = (head.group(2), use.group(1) if use else "SIGNAL", layer, x, y)
    return box, pins


def edge_of(box, x, y):
    gaps = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    return min(gaps, key=gaps.get)


def pin_rows(def_path):
    box, pins = read_def(def_path)
    rows = []
    for name, (direction, use, layer, x, y) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        edge = edge_of(box, x, y)
        along = y if edge in ("west", "east") else x
        rows.append((edge, along, name, direction.lower(), layer, x, y))
    rows.sort(key=lambda row: (EDGE_ORDER.index(row[0]), row[1], port_key(row[2])))
    table = []
    for edge in EDGE_ORDER:
        for number, (_, _, name, direction, layer, x, y) in enumerate([row for row in rows if row[0] == edge], 1):
            table.append([edge, number, name, direction, layer, f"{x:.3f}", f"{y:.3f}", interface(name)])
    return table


def pins_command(args):
    rows = pin_rows(args.def_path)
    counts = ", ".join(f"{edge} {sum(row[0] == edge for row in rows)}" for edge in EDGE_ORDER)
    write_table(args.out, [f"pin order of fold_engine by edge, from {args.def_path}",
                           "position is the pin shape's centre in um from the die's lower left corner; "
                           "order runs south to north on west and east, west to east on south and north",
                           f"pins: {counts}; VDD and VSS are straps over the die on M8 and M9 (see the LEF)"],
                ["edge", "order", "pin", "direction", "layer", "x_um", "y_um", "interface"], rows)


# port budgets from the timer's written SDC
def sdc_commands(path):
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def ports_of(line):
    found = re.findall(r"\[get_ports \{([^}]*)\}\]", line)
    return [name for group in found for name in group.split()]


def budgets_command(args):
    _, pins = read_def(args.def_path)
    budget = {}
    drivers = {}
    loads = {}
    notes = {}
    clocks = {}
    for line in sdc_commands(args.sdc):
        words = line.split()
        if words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line).group(1)
            edge = "fall" if "-clock_fall" in words else "rise"
            reference = "mean register arrival" if "-reference_pin" in words else "clock port"
            sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
            for port in ports_of(line):
                entry = budget.setdefault(port, {"clock": clock, "edge": edge, "reference": reference})
                for side in sides:
                    entry[side] = float(words[1])
        elif words[0] == "set_driving_cell":
            cell = re.search(r"-lib_cell (\S+)", line).group(1)
            for port in ports_of(line):
                drivers[port] = cell
        elif words[0] == "set_load":
            value = re.search(r"set_load (?:-pin_load )?(?:-\w+ )*([0-9.]+)", line).group(1)
            for port in ports_of(line):
                loads[port] = f"{float(value):g}"
        elif words[0] == "set_case_analysis":
            for port in ports_of(line):
                notes[port] = f"held at {words[1]}"
        elif words[0] == "create_clock":
            name = re.search(r"-name (\S+)", line).group(1)
            period = re.search(r"-period ([0-9.]+)", line).group(1)
            for port in ports_of(line):
                clocks[port] = f"clock {name}, period {float(period):g} ps"
        elif words[0] == "set_max_delay" and "-from" in words:
            value = words[-1]
            for port in ports_of(line.split("-to")[0]):
                notes[port] = f"max delay {float(value):g} ps, no hold"
    rows = []
    for name in sorted(pins, key=port_key):
        direction, use, *_ = pins[name]
        if use in ("POWER", "GROUND"):
            continue
        entry = budget.get(name, {})
        side = "input" if direction == "INPUT" else "output"
        rows.append([name, direction.lower(), entry.get("clock", "-"), entry.get("edge", "-"),
                     f"{entry['max']:g}" if "max" in entry else "-", f"{entry['min']:g}" if "min" in entry else "-",
                     entry.get("reference", "-"), drivers.get(name, "-") if side == "input" else "-",
                     loads.get(name, "-") if side == "output" else "-", clocks.get(name, notes.get(name, ""))])
    write_table(args.out, [f"port budgets of fold_engine in func mode, from {args.sdc}",
                           "delays in ps outside the block, against the clock's edge at the reference: "
                           "the mean arrival at the block's registers, or the clock port",
                           "input rows give input delays and the driving cell, output rows output delays and the load in fF"],
                ["port", "direction", "clock", "edge", "delay_max", "delay_min", "reference", "driver", "load_ff", "note"],
                rows)


# macro clock offsets
def read_schedule(path):
    schedule = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            pattern, offset = line.split()
            schedule.append((pattern, float(offset)))
    return schedule


def offsets_command(args):
    schedule = read_schedule(args.schedule)
    macro_pins = []
    for line in Path(args.macros).read_text().splitlines():
        if line.strip():
            instance, pin, clock = re.fullmatch(r"\{?(.*?)\}? (\S+) (\S+)", line.strip()).groups()
            macro_pins.append((instance.replace("\\", "") + "/" + pin, clock))
    arrivals = {}
    for corner in ("SS", "FF"):
        path = Path(args.tables) / f"func_{corner}.tsv"
        middles = {}
        macros = {}
        for line in path.read_text().splitlines():
            tree, kind, pin, early, late = line.split("\t")
            middle = (float(early) + float(late)) / 2
            if kind == "register":
                middles.setdefault(tree, []).append(middle)
            elif kind == "macro":
                macros[pin.replace("\\", "")] = (tree, middle)
        for pin, (tree, middle) in macros.items():
            arrivals[pin, corner] = statistics.fmean(middles[tree]) - middle
    rows = []
    for pin, clock in macro_pins:
        plan = next(offset for pattern, offset in schedule if fnmatch.fnmatchcase(pin, pattern))
        row = [pin, clock, f"{plan:.0f}"]
        for corner in ("SS", "FF"):
            if (pin, corner) not in arrivals:
                raise SystemExit(f"{pin} has no routed arrival at {corner} in {args.tables}")
            offset = arrivals[pin, corner]
            row += [f"{offset:.1f}", f"{offset - plan:+.1f}"]
        rows.append(row)
    if len(rows) != 25:
        raise SystemExit(f"{args.macros} lists {len(rows)} macro clock pins, not 25")
    write_table(args.out, ["macro clock offsets of fold_engine in func mode: how early each macro clock pin is clocked "
                           "against the mean arrival at its tree's registers, in ps",
                           f"schedule from flow/clock_offsets.txt (set at SS, held to +-15 ps there by the clock check); "
                           f"routed arrivals from {args.tables}"],
                ["pin", "clock", "scheduled", "routed_SS", "diff_SS", "routed_FF", "diff_FF"], rows)


# constraint copies
PERIOD_BLOCK = re.compile(r"^# core_clk, at \d+ ps unless.*?\n(?:#.*\n)*if \{\[info exists ::CORE_CLK_PERIOD\]\}.*?\n\} else \{\n"
                          r"\s*set core_period (\d+)\n\}\n", re.M | re.S)


def sdc_command(args):
    """A constraint file with core_clk's period written out, as the flow's environment resolves it."""
    text = Path(args.source).read_text()
    blocks = PERIOD_BLOCK.findall(text)
    if "-name core_clk" in text:
        if len(blocks) != 1:
            raise SystemExit(f"{args.source}: {len(blocks)} blocks that set core_clk's period, one expected")
        period = args.period or blocks[0]
        text = PERIOD_BLOCK.sub(f"# core_clk\nset core_period {period}\n", text)
    if args.undriven:
        text = "".join(line for line in text.splitlines(keepends=True) if not line.startswith("set_driving_cell"))
    Path(args.out).write_text(text)


# manifest
def manifest_command(args):
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                             capture_output=True, text=True, check=True).stdout
    lines = [f"design fold_engine", f"run {args.run}", f"commit {head}",
             f"tree {'clean' if not changes.strip() else 'modified'}",
             "corners SS (slow), TT (typ) and FF (fast); fold_engine.spef serves all three, "
             "because the extraction rules hold a single model", ""]
    for name in args.files:
        digest = hashlib.sha256()
        with open(Path(args.views) / name, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
        lines.append(f"{digest.hexdigest()}  {name}")
    Path(args.out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("--def", dest="def_path", required=True)
    pins.add_argument("--out", required=True)
    budgets = commands.add_parser("budgets")
    budgets.add_argument("--sdc", required=True)
    budgets.add_argument("--def", dest="def_path", required=True)
    budgets.add_argument("--out", required=True)
    offsets = commands.add_parser("offsets")
    offsets.add_argument("--schedule", required=True)
    offsets.add_argument("--macros", required=True)
    offsets.add_argument("--tables", required=True)
    offsets.add_argument("--out", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--source", required=True)
    sdc.add_argument("--period", default="", help="core_clk's period in ps, the file's own default if empty")
    sdc.add_argument("--undriven", action="store_true", help="without set_driving_cell")
    sdc.add_argument("--out", required=True)
    manifest = commands.add_parser("manifest")
    manifest.add_argument("--views", required=True)
    manifest.add_argument("--run", required=True)
    manifest.add_argument("--out", required=True)
    manifest.add_argument("files", nargs="+")
    args = parser.parse_args()
    {"pins": pins_command, "budgets": budgets_command, "offsets": offsets_command,
     "sdc": sdc_command, "manifest": manifest_command}[args.command](args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
