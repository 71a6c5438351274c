#!/usr/bin/env python3
"""Hold a placed fold_engine DEF and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

PIN_SIDES = [
    (re.compile(r"(core|chan|host|scan)_clk$|(core|chan|host)_rst_n$|test_mode$|scan_"), "south"),
    (re.compile(r"(return|host|request)_"), "west"),
    (re.compile(r"program_"), "east"),
]
MACRO_ORIENTS = {"N", "FN"}  # R0 and MY
CHAINS = 16


def flow_settings():
    settings = {}
    for line in (ROOT / "flow" / "flow.mk").read_text().splitlines():
        match = re.match(r"export (\w+) := ([0-9.]+)$", line)
        if match:
            settings[match.group(1)] = float(match.group(2))
    return settings


def lef_sizes():
    sizes = {}
    for lef in sorted((PLATFORM / "lef").glob("*.lef")):
        name = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                width = height = kind = None
            elif name and words[:1] == ["SIZE"]:
                width, height = float(words[1]), float(words[3])
            elif name and words[:1] == ["CLASS"]:
                kind = words[1]
            if name and width is not None and kind is not None:
                sizes[name] = (width, height, kind)
                name = None
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"FAIL: the DEF has no {name} section")
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, nx, ny, sx, sy = (float(v) for v in match.groups())
        rows.append((x / scale, y / scale, (x + nx * sx) / scale, y / scale))
    components = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        if match:
            components[words[1]] = (words[2], float(match.group(2)) / scale, float(match.group(3)) / scale, match.group(4))
        else:
            components[words[1]] = (words[2], None, None, None)
    pins = {}
    for statement in section(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        if not layer or not place:
            raise SystemExit(f"FAIL: pin {name} has no placed shape")
        pins[name] = (layer.group(1), float(place.group(2)) / scale, float(place.group(3)) / scale)
    nets = {}
    for statement in section(text, "NETS"):
        head = statement.split("+")[0]
        name = head.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
    return die, rows, components, pins, nets


def box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master][:2]
    if orient in {"E", "W", "FE", "FW"}:
        width, height = height, width
    return (x, y, x + width, y + height)


def utilization(components, rows, sizes):
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows) + 0.27)
    area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values())
    return 100 * area / ((core[2] - core[0]) * (core[3] - core[1])), core


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage (default: 2_1_floorplan.def beside the placed one)")
    args = parser.parse_args()
    floorplan = args.floorplan or str(Path(args.placed).with_name("2_1_floorplan.def"))

    settings = flow_settings()
    limits = tomllib.loads((ROOT / "signoff" / "fold_engine.limits.toml").read_text())
    sizes = lef_sizes()
    failures = []

    # starting utilization, from the netlist as the floorplan sized it
    _, start_rows, start_components, _, _ = read_def(floorplan)
    start, _ = utilization(start_components, start_rows, sizes)
    target = settings["FLOORPLAN_UTILIZATION"]
    print(f"starting utilization {start:.1f}% (target {target:.0f}%)")
    if abs(start - target) > 1.5:
        failures.append(f"starting utilization {start:.1f}% is not {target:.0f}%")

    die, rows, components, pins, nets = read_def(args.placed)
    unplaced = sorted(n for n, c in components.items() if c[1] is None)
    if unplaced:
        failures.append(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")
        components = {n: c for n, c in components.items() if c[1] is not None}
    placed, core = utilization(components, rows, sizes)
    print(f"placed utilization {placed:.1f}%, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    if abs((core[3] - core[1]) / (core[2] - core[0]) - 2) > 0.01:
        failures.append("the core is not 1:2 with its long edges east and west")

    # macros: orientation, channels to each other and to the core edge, keep-out
    macros = {n: c for n, c in components.items() if sizes[c[0]][2] == "BLOCK"}
    channel = settings["FLOORPLAN_CHANNEL"]
    halo = settings["MACRO_HALO"]
    print(f"{len(macros)} macros")
    for name, component in macros.items():
        if component[3] not in MACRO_ORIENTS:
            failures.append(f"macro {name} is in {component[3]}, not R0 or MY")
    boxes = {n: box(c, sizes) for n, c in macros.items()}
    gaps = []
    names = sorted(boxes)
    for i, first in enumerate(names):
        a = boxes[first]
        for second in names[i + 1:]:
            b = boxes[second]
            if min(a[3], b[3]) - max(a[1], b[1]) > 0.001:
                gaps.append((first, second, max(a[0], b[0]) - min(a[2], b[2])))
            if min(a[2], b[2]) - max(a[0], b[0]) > 0.001:
                gaps.append((first, second, max(a[1], b[1]) - min(a[3], b[3])))
        for edge, gap in (("west", a[0] - core[0]), ("east", core[2] - a[2]), ("south", a[1] - core[1]), ("north", core[3] - a[3])):
            gaps.append((first, f"the {edge} core edge", gap))
    for first, second, gap in gaps:
        if gap < -0.001:
            failures.append(f"{first} overlaps {second}")
        elif 0.001 < gap < channel - 0.001:
            failures.append(f"channel of {gap:.2f} um between {first} and {second}")
    for name, component in components.items():
        master = component[0]
        if sizes[master][2] == "BLOCK" or master.startswith("TAPCELL"):
            continue
        x0, y0, x1, y1 = box(component, sizes)
        for macro, (a0, b0, a1, b1) in boxes.items():
            if x0 < a1 + halo - 0.001 and x1 > a0 - halo + 0.001 and y0 < b1 + halo - 0.001 and y1 > b0 - halo + 0.001:
                failures.append(f"cell {name} lies within the keep-out of {macro}")
                break

    # pins by side
    for name, (layer, x, y) in pins.items():
        base = re.sub(r"\\?\[\d+\\?\]$", "", name)
        side = next((s for pattern, s in PIN_SIDES if pattern.match(base)), None)
        if side is None:
            failures.append(f"pin {name} has no side in the interface")
            continue
        at = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1])}[side]
        if at > 0.5:
            failures.append(f"pin {name} is not on the {side} edge")

    # routing layers: the flow's setting and every pin stay at or under the top layer
    top = int(limits["routing"]["top_layer"][1:])
    place_script = (ROOT / "flow" / "place.tcl").read_text()
    setting = re.search(r"set_routing_layers -signal M(\d+)-M(\d+)(?: -clock M(\d+)-M(\d+))?", place_script)
    if not setting:
        failures.append("flow/place.tcl sets no signal routing layers")
    elif max(int(v) for v in setting.groups() if v) > top:
        failures.append(f"the flow routes signals above M{top}")
    for name, (layer, _, _) in pins.items():
        if int(layer[1:]) > top:
            failures.append(f"pin {name} is on {layer}, above M{top}")

    # scan: every flop but the reset synchronizers' and the spares' is a scan
    # flop on a chain
    flops = {n: c[0] for n, c in components.items()
             if re.match(r"(DFF|SDF|DHL|DLL)", c[0]) and not n.startswith("spare_")}
    scan = {n for n, master in flops.items() if master.startswith("SDFH")}
    plain = sorted(n for n in flops if n not in scan and "_reset_sync." not in n)
    print(f"{len(flops)} flops, {len(scan)} scan flops")
    if not scan:
        failures.append("no scan flops")
    for name in plain[:10]:
        failures.append(f"flop {name} ({flops[name]}) is no scan flop")
    if len(plain) > 10:
        failures.append(f"and {len(plain) - 10} more flops are no scan flops")
    # chains run from scan_in to scan_out through SI and QN, and through the
    # buffers and inverters that repair puts on the way
    net_of = {}
    loads = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))
    passing = {n for n, c in components.items() if re.match(r"(BUF|INV|HB|AND2)", c[0])}

    def reached(net, depth=0):
        found = []
        for inst, pin in loads.get(net, []):
            if inst in scan and pin == "SI":
                found.append(inst)
            elif inst == "PIN" and pin.startswith("scan_out"):
                found.append(pin)
            elif inst in passing and pin == "A" and depth < 16 and (inst, "Y") in net_of:
                found += reached(net_of[(inst, "Y")], depth + 1)
        return found

    on_chain = set()
    chains = 0
    for index in range(CHAINS):
        net = net_of.get(("PIN", f"scan_in[{index}]"), net_of.get(("PIN", f"scan_in\\[{index}\\]")))
        last = None
        length = 0
        while net is not None:
            following = [f for f in reached(net) if f in scan]
            outputs = [f for f in reached(net) if f not in scan]
            if len(following) == 1 and following[0] not in on_chain:
                last = following[0]
                on_chain.add(last)
                length += 1
                net = net_of.get((last, "QN"))
            else:
                break
        if length and outputs:
            chains += 1
            if "first_stage" in last:
                failures.append(f"chain {index} ends on the synchronizer stage {last}")
        else:
            failures.append(f"scan_in[{index}] starts no chain that reaches a scan_out")
    print(f"{chains} chains holding {len(on_chain)} scan flops")
    if len(on_chain) != len(scan):
        failures.append(f"{len(scan) - len(on_chain)} scan flops are on no chain")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("floorplan check:", "failed" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
