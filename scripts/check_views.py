#!/usr/bin/env python3
"""Hold the hand-off views to the routed block: abstract pins, timing models, pin order and constraints."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import view_tables  # noqa: E402

CORNERS = {"SS": "slow", "FF": "fast"}
OPTIMISM = 5.0         # ps, how much better a port's slack may be in the model than flat
GRID = 0.054           # um, raster of the obstruction check
MACRO_LAYERS = ("M1", "M2", "M3", "M4")
SUPPLY_LAYERS = ("M8", "M9")
BROKEN_DELAY = 50.0    # ps added to the broken pin's budget in the wrapper


class Unreadable(Exception):
    pass


def read_lef(path):
    """Size, pins {name: (direction, use, {layer: [rects]})} and obstructions {layer: [rects]} of the block."""
    if not Path(path).is_file():
        raise Unreadable(f"no abstract {path}")
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    if not size:
        raise Unreadable(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        pins[match.group(1)] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes(body))
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", text, re.M | re.S)
    return tuple(float(value) for value in size.groups()), pins, shapes(obstruction.group(1)) if obstruction else {}


def shapes(body):
    found = {}
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return found


def raster(rects, width, height):
    image = numpy.zeros((int(height / GRID) + 2, int(width / GRID) + 2), dtype=bool)
    for x1, y1, x2, y2 in rects:
        image[int(y1 / GRID):int(numpy.ceil(y2 / GRID)) + 1, int(x1 / GRID):int(numpy.ceil(x2 / GRID)) + 1] = True
    return image


def covered(image, box):
    x1, y1, x2, y2 = box
    inner = image[int(numpy.ceil(y1 / GRID)) + 1:int(y2 / GRID) - 1, int(numpy.ceil(x1 / GRID)) + 1:int(x2 / GRID) - 1]
    return float(inner.mean()) if inner.size else 0.0


def macro_boxes(def_path):
    sizes = {}
    for name in ("fakeram_256x128", "fakeram7_128x64", "fakeregfile_128x64"):
        lef = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef" / f"{name}.lef"
        size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", lef.read_text())
        sizes[name] = (float(size.group(1)), float(size.group(2)))
    boxes = {}
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*- (\S+) (fake\w+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)", line)
            if match:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(3)) / 1000, int(match.group(4)) / 1000
                boxes[match.group(1).replace("\\", "")] = (x, y, x + width, y + height)
            elif line.startswith("END COMPONENTS"):
                break
    return boxes


def supply_wires(def_path):
    """Centre lines of the supply grid's stripes and rails below M8, {layer: [(x1, y1, x2, y2)]} in um."""
    wires = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                match = re.search(r"(?:ROUTED|NEW) (M[1-7]) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN) "
                                  r"\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
                if match and int(match.group(2)) > 0:
                    x1, y1 = int(match.group(3)), int(match.group(4))
                    x2 = x1 if match.group(5) == "*" else int(match.group(5))
                    y2 = y1 if match.group(6) == "*" else int(match.group(6))
                    wires.setdefault(match.group(1), []).append((x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000))
    return wires


def check_abstract(views, def_path, broken):
    """(a) the abstract's pins and their sides, its supply pins and its obstructions."""
    misses = []
    (width, height), lef_pins, obstructions = read_lef(views / "fold_engine.lef")
    box, def_pins = view_tables.read_def(def_path)
    if (width, height) != (box[2] - box[0], box[3] - box[1]):
        misses.append(f"abstract is {width} x {height} um, the die {box[2] - box[0]} x {box[3] - box[1]}")
    signals = {name for name, pin in def_pins.items() if pin[1] not in ("POWER", "GROUND")}
    for name in sorted(signals ^ {name for name, pin in lef_pins.items() if pin[1] not in ("POWER", "GROUND")}):
        misses.append(f"pin {name} is in {'the DEF' if name in signals else 'the abstract'} alone")
    for name in sorted(signals & set(lef_pins), key=view_tables.port_key):
        direction, _, layer, x, y = def_pins[name]
        rects = [rect for layer_rects in lef_pins[name][2].values() for rect in layer_rects]
        centre_x = sum((rect[0] + rect[2]) / 2 for rect in rects) / len(rects)
        centre_y = sum((rect[1] + rect[3]) / 2 for rect in rects) / len(rects)
        if name == broken:
            centre_x, centre_y = width - centre_x, height - centre_y
        side = view_tables.edge_of((0, 0, width, height), centre_x, centre_y)
        expected = view_tables.edge_of(box, x, y)
        if side != expected or layer not in lef_pins[name][2] or lef_pins[name][0] != direction:
            misses.append(f"pin {name}: abstract {lef_pins[name][0].lower()} on {side} ({'/'.join(lef_pins[name][2])}), "
                          f"DEF {direction.lower()} on {expected} ({layer})")
    for supply in ("VDD", "VSS"):
        layers = set(lef_pins.get(supply, ("", "", {}))[2])
        if not set(SUPPLY_LAYERS) <= layers:
            misses.append(f"supply pin {supply} has {sorted(layers) or 'no shapes'}, not {' and '.join(SUPPLY_LAYERS)}")
    boxes = macro_boxes(def_path)
    if len(boxes) != 19:
        raise Unreadable(f"{def_path}: {len(boxes)} macros, not 19")
    for layer in MACRO_LAYERS:
        image = raster(obstructions.get(layer, []), width, height)
        for name, macro in boxes.items():
            share = covered(image, macro)
            if share < 0.999:
                misses.append(f"macro {name} is {share:.1%} obstructed on {layer}")
    wires = supply_wires(def_path)
    if not wires:
        raise Unreadable(f"{def_path}: no supply stripes")
    for layer, centres in sorted(wires.items()):
        image = raster(obstructions.get(layer, []), width, height)
        open_points = 0
        for x1, y1, x2, y2 in centres:
            for step in (0.1, 0.5, 0.9):
                x, y = x1 + (x2 - x1) * step, y1 + (y2 - y1) * step
                open_points += not image[int(round(y / GRID)), int(round(x / GRID))]
        if open_points:
            misses.append(f"{open_points} points of the supply grid on {layer} lie outside the obstructions")
    print(f"(a) abstract: {len(signals & set(lef_pins))} signal pins compared, supply pins on "
          f"{', '.join(sorted(set(lef_pins.get('VDD', ('', '', {}))[2])))}, "
          f"{len(boxes)} macros on {', '.join(MACRO_LAYERS)}, "
          f"supply grid on {', '.join(sorted(wires))} ({sum(map(len, wires.values()))} stripes), obstructions on {', '.join(sorted(obstructions))}")
    return misses


def check_pin_order(views, def_path, broken):
    """(c) the pin order table against the placed pins."""
    path = views / "pin_order.txt"
    if not path.is_file():
        raise Unreadable(f"no pin order table {path}")
    lines = [line.split() for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines or lines[0][:3] != ["edge", "order", "pin"]:
        raise Unreadable(f"{path}: no header")
    table = {row[2]: row[:7] + [" ".join(row[7:])] for row in lines[1:]}
    if broken in table:
        row = table[broken]
        table[broken] = row[:6] + [f"{float(row[6]) + 1:.3f}"] + row[7:]
    placed = {row[2]: [str(cell) for cell in row] for row in view_tables.pin_rows(def_path)}
    misses = []
    for name in sorted(set(table) | set(placed), key=view_tables.port_key):
        if table.get(name) != placed.get(name):
            misses.append(f"pin {name}: table {' '.join(table.get(name, ['none']))}, "
                          f"placed {' '.join(placed.get(name, ['none']))}")
    print(f"(c) pin order: {len(table)} rows against {len(placed)} placed pins")
    return misses


# port timing
def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 22), b""):
                total.update(chunk)
    return total.hexdigest()


def run_timer(env, log):
    run = subprocess.run(["openroad", "-no_init", "-exit", str(ROOT / "scripts" / "port_timing.tcl")], cwd=ROOT,
                         env=dict(os.environ, **env), capture_output=True, text=True, timeout=1800)
    Path(log).write_text(run.stdout + run.stderr)
    if run.returncode != 0 or re.search(r"^(\[ERROR|Error)", run.stdout + run.stderr, re.M):
        raise Unreadable(f"the timer failed: see {log}")


def read_timing(path):
    slacks = {}
    references = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "port":
            slacks[words[1]] = tuple(float(value) if value not in ("", "INF") else None for value in words[2:4])
        elif words[0] == "reference":
            references[words[1], words[3]] = float(words[4])
    return slacks, references


def flat_timing(def_path, spef, corner, build):
    """Port slacks of the routed block, kept while its layout and constraints stay the same."""
    key = digest([def_path, spef, ROOT / "constraints/func.sdc", ROOT / "scripts/port_timing.tcl"])
    table = build / f"flat_{corner}.tsv"
    stamp = build / f"flat_{corner}.key"
    if not (table.is_file() and stamp.is_file() and stamp.read_text() == key):
        run_timer({"CORNER": corner, "DEF": str(def_path), "SPEF": str(spef), "OUT": str(table)}, build / f"flat_{corner}.log")
        stamp.write_text(key)
    return read_timing(table)


def read_budgets(path):
    lines = [line.split() for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines or lines[0][:2] != ["port", "direction"]:
        raise Unreadable(f"{path}: no header")
    budgets = {}
    for words in lines[1:]:
        if len(words) >= 9 and words[6:8] == ["mean", "register"]:
            budgets[words[0]] = {"direction": words[1], "clock": words[2], "max": float(words[4]), "min": float(words[5])}
    if not budgets:
        raise Unreadable(f"{path}: no port budget against the mean clock arrival")
    return budgets


def write_wrapper(path, def_path):
    _, pins = view_tables.read_def(def_path)
    buses = {}
    for name, (direction, use, *_) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        base, index = view_tables.port_key(name)
        buses.setdefault(base, [direction, []])[1].append(index)
    declarations = []
    for base, (direction, indexes) in sorted(buses.items()):
        width = f"[{max(indexes)}:0] " if max(indexes) >= 0 else ""
        declarations.append(f"    {'input' if direction == 'INPUT' else 'output'} {width}{base}")
    connections = ",\n".join(f"        .{base}({base})" for base in sorted(buses))
    Path(path).write_text("module fold_engine_wrapper (\n" + ",\n".join(declarations) + "\n);\n"
                          f"    fold_engine u_block (\n{connections}\n    );\nendmodule\n")


def write_wrapper_sdc(path, budgets, references, broken):
    # The clocks, exceptions, drivers and loads stand as in the block's SDC, and
    # the derates stay out, because the model's arcs carry them already.
    kept = ("create_clock", "set_clock_uncertainty", "set_case_analysis", "set_driving_cell", "set_load",
            "set_max_delay", "set_false_path")
    # the lines ahead of the first clock set the period variables that the others use
    lines = []
    clocks_seen = False
    for line in (ROOT / "constraints/func.sdc").read_text().splitlines():
        clocks_seen = clocks_seen or line.startswith("create_clock")
        if not clocks_seen and line.strip() and not line.lstrip().startswith("#"):
            lines.append(line)
        elif line.startswith(kept) or re.match(r"set_input_delay -clock \w+ 0 \[get_ports \w+_rst_n\]$", line):
            lines.append(line)
    # the model gives its clock tree's insertion, which counts only on a propagated clock
    lines.append("set_propagated_clock [all_clocks]")
    for port, budget in sorted(budgets.items()):
        clock = budget["clock"]
        if (clock, "max") not in references or (clock, "min") not in references:
            raise Unreadable(f"no reference arrival of {clock} in the flat timing")
        command = "set_input_delay" if budget["direction"] == "input" else "set_output_delay"
        late, early = references[clock, "max"], references[clock, "min"]
        extra = BROKEN_DELAY if port == broken else 0.0
        if command == "set_input_delay":
            delays = (("max", budget["max"] + late + extra), ("min", budget["min"] + early))
        else:
            delays = (("max", budget["max"] - early + extra), ("min", budget["min"] - late))
        for side, value in delays:
            lines.append(f"{command} -clock {clock} -{side} {value:.3f} [get_ports {{{port}}}]")
    Path(path).write_text("\n".join(lines) + "\n")


def check_models(views, def_path, spef, build, broken):
    """(b) each model in a wrapper against the flat timing of the routed block, port by port."""
    misses = []
    budgets = read_budgets(views / "port_budgets.txt")
    wrapper = build / "wrapper.v"
    write_wrapper(wrapper, def_path)
    for corner, name in CORNERS.items():
        model = views / f"fold_engine_{name}.lib"
        if not model.is_file():
            raise Unreadable(f"no timing model {model}")
        flat, references = flat_timing(def_path, spef, corner, build)
        constraints = build / f"wrapper_{corner}.sdc"
        write_wrapper_sdc(constraints, budgets, references, broken)
        table = build / f"model_{corner}.tsv"
        run_timer({"CORNER": corner, "MODEL": str(model), "ABSTRACT": str(views / "fold_engine.lef"),
                   "WRAPPER": str(wrapper), "WRAPPER_SDC": str(constraints),
                   "OUT": str(table)}, build / f"model_{corner}.log")
        modelled, _ = read_timing(table)
        # The wrapper takes the reference register's late arrival against the
        # model's early insertion, or the other way round, and has no common
        # path to credit, so the model may be pessimistic by up to the spread of
        # that arrival, which the derates make about a tenth of the tree.
        worst = {"setup": [0.0, "", 0.0, ""], "hold": [0.0, "", 0.0, ""]}
        compared = 0
        for port in sorted(budgets, key=view_tables.port_key):
            if port not in flat or port not in modelled:
                raise Unreadable(f"{port} has no slack at {corner}")
            clock = budgets[port]["clock"]
            spread = references[clock, "max"] - references[clock, "min"]
            for check, flat_slack, model_slack in zip(("setup", "hold"), flat[port], modelled[port]):
                if flat_slack is None and model_slack is None:
                    continue
                if flat_slack is None or model_slack is None:
                    misses.append(f"{corner} {check} {port}: flat {flat_slack}, model {model_slack}")
                    continue
                compared += 1
                gap = model_slack - flat_slack
                if gap < worst[check][0]:
                    worst[check][:2] = [gap, port]
                if gap > worst[check][2]:
                    worst[check][2:] = [gap, port]
                if gap > OPTIMISM or gap < -spread:
                    misses.append(f"{corner} {check} {port}: model {model_slack:.1f} ps, flat {flat_slack:.1f} ps, "
                                  f"{gap:+.1f} ps, allowed -{spread:.1f} to +{OPTIMISM:.0f}")
        print(f"(b) {corner}: {compared} port slacks, model minus flat: "
              f"setup {worst['setup'][0]:+.1f} ps ({worst['setup'][1]}) to {worst['setup'][2]:+.1f} ps ({worst['setup'][3]}), "
              f"hold {worst['hold'][0]:+.1f} ps ({worst['hold'][1]}) to {worst['hold'][2]:+.1f} ps ({worst['hold'][3]}); "
              f"reference arrivals {', '.join(f'{clock} {side} {time:.1f}' for (clock, side), time in sorted(references.items()))}")
    return misses


# constraints, read by a bare Tcl interpreter as a top level that sets no variable reads them
SDC_READER = r"""
proc unknown {args} { return "" }
proc create_clock {args} {
    set name ""
    set period ""
    foreach {option value} [lrange $args 0 end-1] {
        if {$option eq "-name"} { set name $value }
        if {$option eq "-period"} { set period $value }
    }
    puts "clock $name $period"
}
proc set_max_delay {args} { puts "max_delay [string trim [regsub -all {\s+} [join $args] " "]]" }
if {[llength $argv] > 1} { set ::CORE_CLK_PERIOD [lindex $argv 1] }
source [lindex $argv 0]
"""
SDC_SOURCES = {"constraints.func.sdc": "constraints/func.sdc", "constraints.shift.sdc": "constraints/shift.sdc",
               "fold_engine.undriven.sdc": "constraints/func.sdc", "fold_engine.func.sdc": None,
               "fold_engine.shift.sdc": None}


def read_sdc(path, build, period=None):
    """Clocks {name: period} and the maximum-delay lines of one constraint file."""
    reader = build / "sdc_reader.tcl"
    reader.write_text(SDC_READER)
    env = {key: value for key, value in os.environ.items() if key != "CORE_CLK_PERIOD"}
    command = ["tclsh", str(reader), str(path)] + ([str(period)] if period is not None else [])
    result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise Unreadable(f"{path}: not read: {result.stderr.strip()[-300:]}")
    clocks, delays = {}, []
    for line in result.stdout.splitlines():
        words = line.split(" ", 1)
        if words[0] == "clock" and len(line.split()) == 3:
            clocks[line.split()[1]] = float(line.split()[2])
        elif words[0] == "max_delay":
            delays.append(words[1])
        else:
            raise Unreadable(f"{path}: unparsed reader line '{line}'")
    return clocks, delays


def signoff_period(config):
    """core_clk's period in ps that the configuration's functional mode hands the constraints, or None."""
    settings = tomllib.loads(Path(config).read_text())
    modes = [mode for mode in settings.get("mode", []) if mode.get("name") == "func"]
    if len(modes) != 1:
        raise Unreadable(f"{config}: {len(modes)} functional modes, one expected")
    period = modes[0].get("vars", {}).get("CORE_CLK_PERIOD")
    return float(period) if period else None


def check_constraints(views, config, build, plain):
    """(d) every constraint file among the views, read without variables, gives the period sign-off used."""
    period = signoff_period(config)
    if period is None:
        period = read_sdc(ROOT / "constraints/func.sdc", build)[0]["core_clk"]
    misses = []
    for name, source in SDC_SOURCES.items():
        path = views / name
        if plain and name == "constraints.func.sdc":
            path = build / "plain.func.sdc"
            path.write_text((ROOT / source).read_text())
        if not path.is_file():
            raise Unreadable(f"no constraint file {views / name}")
        clocks, delays = read_sdc(path, build)
        if not clocks:
            raise Unreadable(f"{path}: no clock")
        if "core_clk" in clocks and abs(clocks["core_clk"] - period) > 0.001:
            misses.append(f"{name}: core_clk at {clocks['core_clk']:g} ps, sign-off used {period:g} ps")
        if source:
            expected_clocks, expected_delays = read_sdc(ROOT / source, build, int(period))
            if clocks != expected_clocks:
                misses.append(f"{name}: clocks {clocks}, sign-off read {expected_clocks}")
            for got, want in zip(delays, expected_delays):
                if got != want:
                    misses.append(f"{name}: set_max_delay {got}, sign-off read {want}")
            if len(delays) != len(expected_delays):
                misses.append(f"{name}: {len(delays)} maximum delays, sign-off read {len(expected_delays)}")
    print(f"(d) constraints: {len(SDC_SOURCES)} files read without variables against core_clk at {period:g} ps "
          f"({config})")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="folder of the views")
    parser.add_argument("--layout", type=Path, required=True, help="folder with final.def and final.spef")
    parser.add_argument("--build", type=Path, required=True, help="folder for the timer's files")
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration of the views' layout")
    parser.add_argument("--break-pin", default="", help="move this pin in the views' copies read here")
    parser.add_argument("--plain-sdc", action="store_true",
                        help="read a plain copy of the functional constraints as constraints.func.sdc")
    args = parser.parse_args()

    def_path = args.layout / "final.def"
    spef = args.layout / "final.spef"
    args.build.mkdir(parents=True, exist_ok=True)
    misses = []
    try:
        for path in (def_path, spef):
            if not path.is_file():
                raise Unreadable(f"no {path}")
        misses += [f"(a) {miss}" for miss in check_abstract(args.views, def_path, args.break_pin)]
        misses += [f"(b) {miss}" for miss in check_models(args.views, def_path, spef, args.build, args.break_pin)]
        misses += [f"(c) {miss}" for miss in check_pin_order(args.views, def_path, args.break_pin)]
        misses += [f"(d) {miss}" for miss in check_constraints(args.views, args.config, args.build, args.plain_sdc)]
    except (Unreadable, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 2
    for miss in misses:
        print(f"FAIL: {miss}")
    print(f"{len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
