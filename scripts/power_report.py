#!/usr/bin/env python3
"""Break the fold_engine's sign-off power down by part, unit, macro and register group."""

import argparse
import json
import math
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CELL_NAME = re.compile(r"^([A-Z0-9]+?)(?:x\w+)?_ASAP7_75t_(?:R|L|SL)$")
LOGIC = re.compile(r"^(AND|NAND|OR|NOR|XOR|XNOR)\d$|^(AO|AOI|OA|OAI)\d+$"
                   r"|^(A2O1A1I|A2O1A1O1I|O2A1O1I|MAJ|MAJI|FA|HA|TIEHI|TIELO)$")
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
INVERTERS = {"INV", "CKINVDC"}
REGISTERS = {"SDFH", "SDFL", "DFFHQN", "DFFHQ", "DFFLQN", "DFFLQ", "DFFASRHQN", "ASYNC_DFFH", "DHL", "DLL"}
PHYSICAL = {"TAPCELL", "DECAP", "FILLER"}
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}

MACRO_GROUPS = [
    (re.compile(r"g_lane\[\d+\]\..*\.u_macro$"), "lane banks"),
    (re.compile(r"u_reorder_buffer\..*\.u_macro$"), "reorder banks"),
    (re.compile(r"u_return_ingress\..*\.u_macro$"), "read-return buffers"),
    (re.compile(r"u_host_ingress\..*\.u_macro$"), "host buffers"),
    (re.compile(r"u_scoreboard\..*\.u_macro$"), "scoreboard pages"),
]
MACRO_PORTS = {
    "fakeram_256x128": [("clk", "ce_in")],
    "fakeram7_128x64": [("clk", "ce_in")],
    "fakeregfile_128x64": [("wclk", "wen_in"), ("rclk", "ren_in")],
}
UNITS = [
    (re.compile(r"g_lane\[(\d+)\]\."), "lane {}"),
    (re.compile(r"u_reorder_buffer\."), "reorder buffer"),
    (re.compile(r"u_scoreboard\."), "scoreboard"),
    (re.compile(r"u_return_ingress\."), "return ingress"),
    (re.compile(r"u_host_ingress\."), "host ingress"),
    (re.compile(r"u_egress\."), "egress"),
]
TOP = "top level"
CLOCK = "clock tree outside the units"
REPAIR = "repair and port buffers"

HELD_SHARE = 0.05    # a group whose bits change in at most this share of cycles holds
FIT_MINIMUM = 20     # gated and ungated flops of a cell type needed for its own fit


class BadInput(Exception):
    pass


def need(path):
    if not path.is_file():
        raise BadInput(f"missing {path}")
    return path


def family(cell):
    if cell.startswith("fake"):
        return "MACRO"
    match = CELL_NAME.match(cell)
    return match.group(1) if match else None


def kind_of(cell):
    name = family(cell)
    if name == "MACRO":
        return "macro"
    if name in REGISTERS:
        return "register"
    if name == "ICG":
        return "gate"
    if name in BUFFERS:
        return "buffer"
    if name in INVERTERS:
        return "inverter"
    if name in PHYSICAL:
        return "physical"
    if name and LOGIC.match(name):
        return "logic"
    return None


def read_power(folder):
    path = need(folder / "power" / "instances.tsv")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise BadInput(f"{path}: the header is not {' '.join(COLUMNS)}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != len(COLUMNS):
            raise BadInput(f"{path}:{number}: {len(words)} columns, not {len(COLUMNS)}")
        try:
            internal, switching, leakage, total = (float(word) for word in words[2:])
        except ValueError:
            raise BadInput(f"{path}:{number}: a power that is not a number")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise BadInput(f"{path}:{number}: a power that is not finite")
        if abs(internal + switching + leakage - total) > 1e-6 * max(total, 1e-9) + 1e-15:
            raise BadInput(f"{path}:{number}: total_w is not the sum of its parts")
        power[words[0]] = (words[1], internal, switching, leakage)
    if not power:
        raise BadInput(f"{path} has no instances")
    return power


def read_figures(folder):
    path = need(folder / "report.json")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError):
        raise BadInput(f"{path} holds no figures")
    wanted = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
              "combinational_power_mw", "leakage_power_mw", "workload_ns"]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BadInput(f"{path} lacks {', '.join(missing)}")
    return figures


def read_activity(folder):
    path = need(folder / "activity" / "activity.tcl")
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise BadInput(f"{path} sets no activity")
    return activity


def read_budgets(path):
    budgets = {}
    files = [path]
    while files:
        path = files.pop(0)
        try:
            settings = tomllib.loads(need(path).read_text())
        except tomllib.TOMLDecodeError as error:
            raise BadInput(f"{path}: {error}")
        included = settings.get("include", [])
        files += [ROOT / name for name in ([included] if isinstance(included, str) else included)]
        budgets = settings.get("power", {}).get("macro_mw", {}) | budgets
    if not all(isinstance(value, (int, float)) and value > 0 for value in budgets.values()):
        raise BadInput(f"{path}: power.macro_mw holds a budget that is not a positive number")
    return budgets


def read_components(path):
    components = {}
    inside = False
    with need(path).open() as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return components
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                components[words[1].replace("\\", "")] = words[2]
    raise BadInput(f"{path} has no complete COMPONENTS section")


def read_netlist(path):
    text = need(path).read_text()
    cells = {}
    body = re.compile(r"^\s*(\S+)\s+\\?(\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        match = body.match(statement)
        if not match:
            raise BadInput(f"{path}: cannot read '{statement[:80]}'")
        pins = {}
        for pin, nets in connection.findall(match.group(3)):
            nets = nets.strip("{} \n")
            pins[pin] = [net.strip().lstrip("\\") for net in nets.split(",") if net.strip()]
        cells[match.group(2)] = (match.group(1), pins)
    if not cells:
        raise BadInput(f"{path} has no cells")
    return cells


def read_liberty(paths):
    """Energy of one transition at each clock pin of each macro, in joules."""
    energies = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
        # internal energy is in the capacitance unit times the voltage unit squared
        units = re.search(r'capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)', text)
        volts = re.search(r'voltage_unit\s*:\s*"?([0-9.]+)(m?)V"?', text)
        if not units or not volts or units.group(2).lower() not in ("pf", "ff"):
            raise BadInput(f"{path} has no capacitance or voltage unit")
        farads = float(units.group(1)) * (1e-12 if units.group(2).lower() == "pf" else 1e-15)
        joules = farads * (float(volts.group(1)) * (1e-3 if volts.group(2) else 1.0)) ** 2
        for cell in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            block = group_text(text, cell.end() - 1)
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", block):
                inner = group_text(block, pin.end() - 1)
                if not re.search(r"clock\s*:\s*true", inner):
                    continue
                tables = re.findall(r'(?:rise|fall)_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*"([^"]*)"', inner)
                values = [float(value) for table in tables for value in table.split(",")]
                if not values:
                    raise BadInput(f"{path}: clock pin {cell.group(1)}/{pin.group(1)} has no internal power")
                energies[cell.group(1), pin.group(1)] = statistics.mean(values) * joules
    return energies


def group_text(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise BadInput("a Liberty group is not closed")


def rate(activity, name, pin):
    key = f"{name}.{pin}"
    if key not in activity:
        raise BadInput(f"no activity for {key}")
    return activity[key]


def trace_clocks(netlist, activity, ports):
    """Clock sinks with their domain and whether a clock gate lies ahead, and the cells of the trees."""
    loads = defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, nets in pins.items():
            if pin not in OUTPUTS:
                for net in nets:
                    loads[net].append((name, pin))
    sinks = {}
    tree = {}
    for port in ports:
        seen = set()
        work = [(port, False)]
        while work:
            net, gated = work.pop()
            if (net, gated) in seen:
                continue
            seen.add((net, gated))
            for name, pin in loads[net]:
                cell, pins = netlist[name]
                kind = kind_of(cell)
                if kind == "macro" and cell in MACRO_PORTS and pin in dict(MACRO_PORTS[cell]):
                    sinks[name, pin] = (port, gated)
                elif kind == "register" and pin == "CLK":
                    sinks[name, pin] = (port, gated)
                elif kind == "gate" and pin == "CLK":
                    tree[name] = "clock gates"
                    work += [(out, True) for out in pins.get("GCLK", [])]
                elif kind in ("buffer", "inverter"):
                    tree[name] = "clock buffers"
                    work += [(out, gated) for out in pins.get("Y", [])]
                elif kind == "logic":
                    # only the input that the workload selects passes a clock mux
                    selected = rate(activity, name, "Y")[0]
                    if abs(rate(activity, name, pin)[0] - selected) <= 0.01 * selected:
                        tree[name] = "clock muxes"
                        work += [(out, gated) for out in pins.get("Y", [])]
    return sinks, tree


def unit_of(name):
    for pattern, label in UNITS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return None


def attribute(netlist, power, tree):
    """Unit of every cell by its name, or else by the units of the cells it drives or is driven by."""
    units = {}
    free = set()
    for name, (cell, _, _, _) in power.items():
        kind = kind_of(cell)
        if kind == "physical":
            continue
        unit = unit_of(name)
        if unit:
            units[name] = unit
        elif name in tree:
            units[name] = CLOCK
        elif kind in ("register", "macro", "gate"):
            units[name] = TOP
        elif kind in ("buffer", "inverter") and not re.fullmatch(r"_\d+_", name):
            units[name] = REPAIR
            free.add(name)
        else:
            free.add(name)
    # connections
    driver = {}
    sinks = defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUTS:
                    driver[net] = name
                else:
                    sinks[net].append(name)

    def loads(name):
        return [load for pin, nets in netlist[name][1].items() if pin in OUTPUTS for net in nets for load in sinks[net]]

    def drivers(name):
        return [driver[net] for pin, nets in netlist[name][1].items() if pin not in OUTPUTS for net in nets if net in driver]

    # repair buffers pass a unit on without keeping it
    known = {name: unit for name, unit in units.items() if name not in free}
    for neighbours in (loads, drivers):
        while True:
            found = {}
            for name in sorted(free - known.keys()):
                votes = Counter(known[other] for other in neighbours(name) if other in known and known[other] != CLOCK)
                if votes:
                    found[name] = min(votes, key=lambda unit: (-votes[unit], unit))
            if not found:
                break
            known.update(found)
    connected = {name for name in free if units.get(name) != REPAIR}
    for name in connected:
        units[name] = known.get(name, TOP)
    return units, connected


def fit_clock_energy(flops):
    """Internal energy of one clock transition for each register cell type, by least squares over its flops."""
    def solve(rows):
        size = len(rows[0][1])
        normal = [[sum(row[1][i] * row[1][j] for row in rows) for j in range(size)] for i in range(size)]
        right = [sum(row[0] * row[1][i] for row in rows) for i in range(size)]
        for column in range(size):
            pivot = max(range(column, size), key=lambda r: abs(normal[r][column]))
            if abs(normal[pivot][column]) < 1e-30:
                return None
            normal[column], normal[pivot] = normal[pivot], normal[column]
            right[column], right[pivot] = right[pivot], right[column]
            for other in range(size):
                if other != column:
                    scale = normal[other][column] / normal[column][column]
                    normal[other] = [a - scale * b for a, b in zip(normal[other], normal[column])]
                    right[other] -= scale * right[column]
        return [right[i] / normal[i][i] for i in range(size)]

    def error(fit, rows):
        residual = [(row[0] - sum(a * b for a, b in zip(fit, row[1]))) ** 2 for row in rows]
        return math.sqrt(statistics.mean(residual)) / statistics.mean(row[0] for row in rows)

    def own(members):
        gated = sum(flop["gated"] for flop in members)
        if gated >= FIT_MINIMUM and len(members) - gated >= FIT_MINIMUM:
            fit = solve([(flop["internal"], flop["rates"]) for flop in members])
            if fit and fit[0] > 0:
                return fit
        return None

    # a cell type without enough gated and ungated flops takes the fit of its size over every threshold voltage
    by_cell = defaultdict(list)
    by_size = defaultdict(list)
    for flop in flops:
        by_cell[flop["cell"]].append(flop)
        by_size[flop["cell"].split("_")[0]].append(flop)
    pooled = own(flops)
    if not pooled:
        raise BadInput("the flops' internal power does not fit their clock activity")
    fits = {}
    for cell, members in by_cell.items():
        size = cell.split("_")[0]
        for fit, how in ((own(members), "own"), (own(by_size[size]), size), (pooled, "all")):
            if fit:
                rows = [(flop["internal"], flop["rates"]) for flop in members]
                fits[cell] = (fit[0], len(members), sum(flop["gated"] for flop in members), how, error(fit, rows))
                break
    return fits


def register_group(name):
    return re.sub(r"(\[\d+\])+$", "", name.split("$", 1)[0])


def table(headers, rows, note=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(str(header)), *(len(row[i]) for row in cells)) for i, header in enumerate(headers)]
    text = [any(value and not re.fullmatch(r"[-+]?[0-9.]+", value) for value in column) for column in zip(*cells)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(value.ljust(width) if left else value.rjust(width)
                                 for value, width, left in zip(row, widths, text)).rstrip()
    print(rule)
    print(line([str(header) for header in headers]))
    print(rule)
    for row in cells:
        print(line(row))
    print(rule)
    if note:
        print(note)
    print()


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


def check_instances(power, components, netlist):
    if power.keys() != components.keys():
        lost = sorted(components.keys() - power.keys())
        extra = sorted(power.keys() - components.keys())
        raise BadInput("the power table and the DEF differ: " + ", ".join(
            f"{len(names)} instances {where}, such as {names[0]}"
            for names, where in ((lost, "without power"), (extra, "not in the layout")) if names))
    for name, (cell, *_) in power.items():
        if components[name] != cell:
            raise BadInput(f"{name} is {cell} in the power table and {components[name]} in the DEF")
        kind = kind_of(cell)
        if kind is None:
            raise BadInput(f"cannot classify {name} ({cell})")
        if kind != "physical" and netlist.get(name, (None,))[0] != cell:
            raise BadInput(f"{name} ({cell}) is not in the netlist as that cell")
        if kind == "macro" and (cell not in MACRO_PORTS or not any(pattern.match(name) for pattern, _ in MACRO_GROUPS)):
            raise BadInput(f"cannot classify macro {name} ({cell})")
    unpowered = sorted(netlist.keys() - power.keys())
    if unpowered:
        raise BadInput(f"{len(unpowered)} netlist cells have no power, such as {unpowered[0]}")


def part_of(name, cell, tree):
    kind = kind_of(cell)
    if kind == "macro":
        return next(label for pattern, label in MACRO_GROUPS if pattern.match(name))
    if name in tree:
        return tree[name]
    if kind == "gate":
        raise BadInput(f"clock gate {name} is on no clock path")
    return {"register": "flops", "buffer": "buffers", "inverter": "inverters", "logic": "other logic",
            "physical": "taps, decap and fill"}[kind]


def report_parts(power, parts, budget_watts, figures):
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage) in power.items():
        entry = sums[parts[name]]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
    whole = sum(sum(entry[1:]) for entry in sums.values()) + budget_watts
    layout = [
        ("macros", ["lane banks", "reorder banks", "read-return buffers", "host buffers", "scoreboard pages"]),
        ("registers", ["flops"]),
        ("clock tree", ["clock buffers", "clock gates", "clock muxes"]),
        ("combinational", ["buffers", "inverters", "other logic"]),
        ("physical", ["taps, decap and fill"]),
    ]
    macro_count = sum(sums[label][0] for label in layout[0][1])
    rows = [["macros", "analysis budgets", macro_count, "", "", "", mw(budget_watts), share(budget_watts, whole)]]
    part_watts = {}
    for heading, labels in layout:
        for label in labels:
            entry = sums[label]
            rows.append([heading, label, entry[0], *map(mw, entry[1:]), mw(sum(entry[1:])), share(sum(entry[1:]), whole)])
        part_watts[heading] = sum(sum(sums[label][1:]) for label in labels) + (budget_watts if heading == "macros" else 0)
        if len(labels) > 1:
            values = [sum(sums[label][i] for label in labels) for i in (1, 2, 3)]
            rows.append([heading, "all", sum(sums[label][0] for label in labels), *map(mw, values),
                         mw(part_watts[heading]), share(part_watts[heading], whole)])
    leakage = sum(entry[3] for entry in sums.values())
    rows.append(["total", "", sum(entry[0] for entry in sums.values()), mw(sum(e[1] for e in sums.values())),
                 mw(sum(e[2] for e in sums.values())), mw(leakage), mw(whole), "100.0"])
    table(["part", "item", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)", "share (%)"], rows,
          "Each item is the internal, switching and leakage power of its cells in the sign-off table, and the macros' "
          "budgets are power.macro_mw of the sign-off configuration. The clock tree is every cell on a path from a clock "
          "port to a register or macro clock pin, through the input of a clock mux that the workload selects. "
          "Registers are the flops, and combinational is every other standard cell.")
    if abs(whole * 1e3 - figures["power_mw"]) > 0.005:
        raise BadInput(f"the parts add up to {whole * 1e3:.4f} mW, and sign-off reports {figures['power_mw']:.4f} mW")
    print(f"The parts add up to {whole * 1e3:.4f} mW against power_mw {figures['power_mw']:.4f} mW, and leakage to "
          f"{leakage * 1e3:.3f} mW against leakage_power_mw {figures['leakage_power_mw']:.3f} mW. Sign-off's own split "
          f"is macro {figures['macro_power_mw']:.3f}, clock {figures['clock_power_mw']:.3f}, sequential "
          f"{figures['sequential_power_mw']:.3f} and combinational {figures['combinational_power_mw']:.3f} mW "
          f"(here {part_watts['macros'] * 1e3:.3f}, {part_watts['clock tree'] * 1e3:.3f}, "
          f"{part_watts['registers'] * 1e3:.3f} and {part_watts['combinational'] * 1e3:.3f} mW).")
    print()
    return whole


def report_units(power, parts, units, connected, budgets, whole):
    columns = ["macros", "registers", "clock tree", "combinational"]
    column_of = {"flops": "registers", "clock buffers": "clock tree", "clock gates": "clock tree",
                 "clock muxes": "clock tree", "buffers": "combinational", "inverters": "combinational",
                 "other logic": "combinational"}
    by_unit = defaultdict(lambda: defaultdict(float))
    counted = Counter()
    attributed = Counter()
    for name, (cell, internal, switching, leakage) in power.items():
        if parts[name] == "taps, decap and fill":
            continue
        column = column_of.get(parts[name], "macros")
        by_unit[units[name]][column] += internal + switching + leakage + budgets.get(cell, 0) / 1e3
        counted[units[name]] += 1
        if name in connected:
            attributed[units[name]] += 1
    order = sorted((unit for unit in by_unit if unit.startswith("lane ")), key=lambda unit: int(unit.split()[1]))
    order += [label for _, label in UNITS[1:]] + [TOP, CLOCK, REPAIR]
    order += sorted(by_unit.keys() - set(order))
    rows = []
    for unit in [unit for unit in order if unit in by_unit]:
        values = [by_unit[unit][column] for column in columns]
        rows.append([unit, counted[unit], attributed[unit], *map(mw, values), mw(sum(values)), share(sum(values), whole)])
    unit_total = sum(sum(values.values()) for values in by_unit.values())
    rows.append(["total", sum(counted.values()), sum(attributed.values()),
                 *(mw(sum(by_unit[unit][column] for unit in by_unit)) for column in columns), mw(unit_total), "100.0"])
    table(["unit", "cells", "by connection", "macros (mW)", "registers (mW)", "clock tree (mW)", "combinational (mW)",
           "total (mW)", "share (%)"], rows,
          "By connection: synthesized logic with no unit in its name, given the unit of most of the cells it drives "
          "(or else of its drivers), seen through repair buffers.")
    if abs(unit_total - whole) > 5e-6:
        raise BadInput(f"the units add up to {unit_total * 1e3:.4f} mW, not {whole * 1e3:.4f} mW")


def report_macros(power, activity, sinks, clocks, energies, budgets, gate_watts, gates, whole):
    rows = []
    saving = 0.0
    for name in sorted(name for name, (cell, *_) in power.items() if kind_of(cell) == "macro"):
        cell, internal, switching, leakage = power[name]
        clock_watts = access_watts = 0.0
        pins = []
        for pin, enable in MACRO_PORTS[cell]:
            if (cell, pin) not in energies:
                raise BadInput(f"no clock pin energy for {cell}/{pin} in the Liberty")
            if (name, pin) not in sinks:
                raise BadInput(f"{name}/{pin} is reached by no running clock")
            domain, gated = sinks[name, pin]
            toggles = rate(activity, name, pin)[0]
            duty = rate(activity, name, enable)[1]
            clock_watts += energies[cell, pin] * toggles
            access_watts += energies[cell, pin] * min(toggles, 2 * clocks[domain] * duty)
            clocked = toggles / (2 * clocks[domain])
            pins.append([pin, domain, f"{clocked:.3f}", "yes" if gated else "no", enable, f"{duty:.3f}"])
        macro_saving = clock_watts - access_watts - len(pins) * gate_watts
        saving += macro_saving
        for index, pin in enumerate(pins):
            figures = [f"{budgets.get(cell, 0):.3f}", mw(internal + switching + leakage), mw(clock_watts),
                       mw(access_watts), mw(macro_saving)]
            rows.append([name, *pin, *(figures if index == 0 else [""] * len(figures))])
    macros = [name for name in power if kind_of(power[name][0]) == "macro"]
    rows.append(["total", "", "", "", "", "", "", f"{sum(budgets.get(power[n][0], 0) for n in macros):.3f}",
                 mw(sum(sum(power[name][1:]) for name in macros)), "", "", mw(saving)])
    table(["macro", "clock pin", "domain", "clocked share", "gated", "enable", "enable duty", "budget (mW)",
           "Liberty (mW)", "clock pins (mW)", "clocked on access (mW)", "saving (mW)"], rows,
          "Clocked share is the clock pulses at the pin in a cycle of its domain, and enable duty the share of time "
          "that the enable is high. Energy of a clock transition in the Liberty: "
          + ", ".join(f"{cell}/{pin} {joules * 1e12:.3f} pJ" for (cell, pin), joules in sorted(energies.items()))
          + f". A clock gate costs {gate_watts * 1e6:.2f} uW, the mean of the {gates} in the layout. With every macro "
          f"clock pin clocked only on access, the total would be {(whole - saving) * 1e3:.3f} mW.")


def report_registers(power, netlist, activity, sinks, clocks, gate_watts, top, every_group):
    # flops and their clock energy
    flops = []
    disagree = []
    for name, (cell, internal, switching, leakage) in power.items():
        if kind_of(cell) != "register":
            continue
        pins = netlist[name][1]
        domain, gated = sinks[name, "CLK"]
        clock_rate = rate(activity, name, "CLK")[0]
        outputs = [rate(activity, name, pin)[0] for pin in ("Q", "QN") if pin in pins]
        if not outputs:
            raise BadInput(f"register {name} has no output")
        inputs = [rate(activity, name, pin)[0] if pin in pins else 0.0 for pin in ("D", "SI")]
        if gated != (clock_rate < 0.99 * 2 * clocks[domain]):
            disagree.append(name)
        flops.append({"name": name, "cell": cell, "internal": internal, "watts": internal + switching + leakage,
                      "domain": domain, "gated": gated, "clock": clock_rate, "output": max(outputs),
                      "rates": [clock_rate, max(outputs), *inputs]})
    if disagree:
        print(f"{len(disagree)} registers behind a clock gate run at their domain's rate, or the reverse, "
              f"such as {disagree[0]}.")
        print()
    fits = fit_clock_energy(flops)
    table(["register cell", "flops", "behind a gate", "clock energy (fJ)", "fit", "error (%)"],
          [[cell, count, gated, f"{energy * 1e15:.3f}", how, f"{100 * error:.1f}"]
           for cell, (energy, count, gated, how, error) in sorted(fits.items(), key=lambda item: -item[1][1])],
          "Clock energy is that of one transition at the clock pin, fitted to the flops' internal power against the "
          "toggles of CLK, Q or QN, D and SI. The fit is the cell's own, that of its size over every threshold voltage, "
          "or that of all flops, and its error is the rms residual against the mean internal power.")

    # register groups
    groups = defaultdict(list)
    for flop in flops:
        groups[register_group(flop["name"])].append(flop)
    ranked = []
    for group, members in groups.items():
        domain = Counter(flop["domain"] for flop in members).most_common(1)[0][0]
        changes = [flop["output"] / clocks[domain] for flop in members]
        mean_change = statistics.mean(changes)
        # a bit loaded with fresh data changes half the time, a counter's lowest bit every time
        loads = min(1.0, max(max(changes), 2 * mean_change))
        clock_pin = sum(fits[flop["cell"]][0] * flop["clock"] for flop in members)
        gated = any(flop["gated"] for flop in members)
        enables = sum(bool(re.search(r"\$_[A-Z]*FF[A-Z]*E_", flop["name"])) for flop in members)
        ranked.append({"group": group, "count": len(members), "watts": sum(flop["watts"] for flop in members),
                       "enable": "yes" if enables == len(members) else "some" if enables else "no",
                       "domain": domain, "gated": gated, "mean": mean_change, "max": max(changes), "loads": loads,
                       "clock_pin": clock_pin, "saving": 0.0 if gated else clock_pin * (1 - loads) - gate_watts})
    held = [entry for entry in ranked if entry["max"] <= HELD_SHARE]
    print(f"There are {len(ranked)} register groups ({len(flops)} flops), {sum(e['gated'] for e in ranked)} of them "
          f"behind a clock gate. {len(held)} groups ({sum(e['count'] for e in held)} flops) hold, with no bit changing "
          f"in more than {HELD_SHARE:.0%} of cycles. The clock pins take {mw(sum(e['clock_pin'] for e in ranked))} mW "
          f"of the flops' {mw(sum(e['watts'] for e in ranked))} mW, {mw(sum(e['clock_pin'] for e in held))} mW of it "
          f"in the groups that hold.")
    print()

    headers = ["flops", "domain", "enable", "power (mW)", "mean change", "max change", "holds", "clock pins (mW)"]
    legend = ("Enable tells whether synthesis made the flops as registers with a load enable. Change is the share of "
              "cycles in which a bit's output toggles, and holds is 1 - max(max change, 2 x mean change).")

    def row(entry):
        return [entry["group"], entry["count"], entry["domain"], entry["enable"], mw(entry["watts"]),
                f"{entry['mean']:.3f}", f"{entry['max']:.3f}", f"{1 - entry['loads']:.3f}", mw(entry["clock_pin"])]

    if every_group:
        listed = sorted(ranked, key=lambda entry: entry["group"])
    else:
        listed = sorted((entry for entry in ranked if entry["gated"]), key=lambda entry: -entry["watts"])
    table(["register group" if every_group else "register group behind a clock gate", *headers, "gated"],
          [[*row(entry), "yes" if entry["gated"] else "no"] for entry in listed], legend)

    # gating candidates
    candidates = sorted((entry for entry in ranked if not entry["gated"]), key=lambda entry: -entry["saving"])
    chosen = candidates[:top]
    positive = [entry for entry in candidates if entry["saving"] > 0]
    rows = [[*row(entry), mw(entry["saving"])] for entry in chosen]
    rows.append(["total", sum(e["count"] for e in chosen), "", "", mw(sum(e["watts"] for e in chosen)), "", "", "",
                 mw(sum(e["clock_pin"] for e in chosen)), mw(sum(e["saving"] for e in chosen))])
    table(["ungated register group", *headers, "saving (mW)"], rows,
          f"{legend} Saving is the clock pins' power times holds, less one clock gate. The {len(positive)} ungated "
          f"groups with a saving above zero save {mw(sum(e['saving'] for e in positive))} mW together.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", nargs="?", default=ROOT / "build" / "signoff" / "full", type=Path,
                        help="sign-off folder of the run (default build/signoff/full)")
    parser.add_argument("flow", nargs="?", default=ROOT / "build" / "flow", type=Path,
                        help="flow folder with final.v and final.def (default build/flow)")
    parser.add_argument("--config", default=ROOT / "signoff" / "fold_engine.toml", type=Path,
                        help="sign-off configuration with the macros' analysis budgets")
    parser.add_argument("--top", default=40, type=int, help="ungated register groups to rank")
    parser.add_argument("--all", action="store_true", help="list every register group, not only the gated ones")
    args = parser.parse_args()

    # inputs
    figures = read_figures(args.signoff)
    power = read_power(args.signoff)
    activity = read_activity(args.signoff)
    budgets = read_budgets(args.config)
    components = read_components(args.flow / "final.def")
    netlist = read_netlist(args.flow / "final.v")
    energies = read_liberty(sorted((args.signoff / "power").glob("macro*.lib")))
    check_instances(power, components, netlist)

    # clocks and their trees
    clocks = {}
    for key in sorted(figures):
        match = re.fullmatch(r"period_(\w+_clk)_ns", key)
        if match and activity.get(match.group(1), (0,))[0] > 0:
            clocks[match.group(1)] = activity[match.group(1)][0] / 2
    if not clocks:
        raise BadInput("no clock of report.json toggles in the activity")
    sinks, tree = trace_clocks(netlist, activity, clocks)
    # the spare flops have their clock tied off
    unclocked = [name for name, (cell, *_) in power.items()
                 if kind_of(cell) == "register" and (name, "CLK") not in sinks and not name.startswith("spare_")]
    if unclocked:
        raise BadInput(f"{len(unclocked)} registers are reached by no running clock, such as {unclocked[0]}")
    gates = [sum(power[name][1:]) for name in tree if tree[name] == "clock gates"]
    gate_watts = statistics.mean(gates) if gates else 0.0

    # tables
    print(f"Run of {figures['power_mw']:.3f} mW over a workload of {figures['workload_ns']:.0f} ns, at "
          + ", ".join(f"{clock} {frequency / 1e9:.3f} GHz" for clock, frequency in clocks.items()) + ".")
    print()
    parts = {name: part_of(name, cell, tree) for name, (cell, *_) in power.items()}
    budget_watts = sum(budgets.get(cell, 0) for cell, *_ in power.values()) / 1e3
    whole = report_parts(power, parts, budget_watts, figures)
    report_units(power, parts, *attribute(netlist, power, tree), budgets, whole)
    report_macros(power, activity, sinks, clocks, energies, budgets, gate_watts, len(gates), whole)
    report_registers(power, netlist, activity, sinks, clocks, gate_watts, args.top, args.all)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BadInput as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(2)
