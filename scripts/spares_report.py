#!/usr/bin/env python3
"""Count the spare cells of a fold_engine DEF and check their reach, ties and isolation."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SPARE = re.compile(r"spare_(\d+)_(\w+?)(?:_\d+)?$")

# kinds of a group, with their count and master family
GROUP = {
    "inverter": (2, r"INVx"),
    "buffer": (2, r"BUFx"),
    "nand": (1, r"NAND2x"),
    "nor": (1, r"NOR2x"),
    "aoi": (1, r"AOI\d+x"),
    "oai": (1, r"OAI\d+x"),
    "mux": (1, r"AO22x"),
    "mux_select": (1, r"INVx"),
    "flop": (1, r"SDFHx"),
    "tie": (2, r"TIE(LO|HI)x"),
}
CLOCK_PORTS = {"core_clk", "chan_clk", "host_clk", "scan_clk"}
SCAN_PORTS = re.compile(r"scan_(in|out|en)\b")


class ReadError(Exception):
    pass


def read_lef(directory):
    """Size, class and pin directions of every macro of the kit's LEF files."""
    masters = {}
    sites = {}
    site = None
    files = sorted(Path(directory).glob("*.lef"))
    if not files:
        raise ReadError(f"no LEF files in {directory}")
    for lef in files:
        name = pin = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": "", "pins": {}}
            elif name and pin is None and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and pin is None and words[0] == "CLASS":
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif pin and words == ["END", pin]:
                pin = None
            elif name and words == ["END", name]:
                name = None
    return masters, sites


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END {name}\b", text, re.S | re.M)
    if not match:
        raise ReadError(f"no {name} section")
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def read_def(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"cannot read {path}: {error}")
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise ReadError("no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    components = {}
    for statement in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise ReadError(f"unparsed component: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            components[name] = (master, int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        elif re.search(r"\+\s+UNPLACED", rest) or "+" not in rest:
            components[name] = (master, None, None, None)
        else:
            raise ReadError(f"unparsed component: {statement[:80]}")

    nets = {}
    for statement in section(text, "NETS"):
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        match = re.match(r"-\s+(\S+)(.*)$", head, re.S)
        if not match:
            raise ReadError(f"unparsed net: {statement[:80]}")
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        nets[match.group(1)] = {"terms": terms, "use": use.group(1) if use else "SIGNAL"}

    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", text, re.M):
        rows.append((match.group(1), int(match.group(2)), int(match.group(3))))
    if not rows:
        raise ReadError("no ROW statements")
    return scale, components, nets, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef-dir", default=str(PLATFORM / "lef"), help="folder of the kit's LEF files")
    parser.add_argument("--reach", type=float, default=30.0, help="largest distance from a cell to a spare group (um)")
    parser.add_argument("--used", help="file of the spare cells that an ECO connected, one a line")
    args = parser.parse_args()

    try:
        masters, sites = read_lef(args.lef_dir)
        scale, components, nets, rows = read_def(args.def_file)
    except (ReadError, OSError, ValueError) as error:
        print(f"FAIL: {args.def_file}: {error}")
        return 1
    missing_sites = sorted({row[0] for row in rows if row[0] not in sites})
    if missing_sites:
        print(f"FAIL: sites not in the LEF files: {', '.join(missing_sites)}")
        return 1
    failures = []

    unknown = sorted({c[0] for c in components.values() if c[0] not in masters})
    if unknown:
        print(f"FAIL: masters not in the LEF files: {', '.join(unknown[:5])}")
        return 1

    def area(master):
        width, height = masters[master]["size"]
        return width * height

    def centre(component):
        master, x, y, orient = component
        width, height = masters[master]["size"]
        if orient in {"E", "W", "FE", "FW"}:
            width, height = height, width
        return x + width / 2, y + height / 2

    # spares by group and kind
    groups = {}
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(int(match.group(1)), {}).setdefault(match.group(2), []).append(name)
    if not groups:
        print(f"FAIL: {args.def_file} holds no spare cells")
        return 1
    spares = {name for kinds in groups.values() for names in kinds.values() for name in names}
    used = set()
    if args.used:
        used = set(Path(args.used).read_text().split())
        if not used:
            failures.append(f"{args.used} names no spare cell")
        for name in sorted(used - spares):
            failures.append(f"{name} is used by the ECO but is no spare cell")
    kind_counts = {}
    for group, kinds in sorted(groups.items()):
        for kind, names in kinds.items():
            kind_counts[kind] = kind_counts.get(kind, 0) + len(names)
            if kind not in GROUP:
                failures.append(f"group {group}: unknown kind {kind} ({', '.join(names)})")
                continue
            for name in names:
                if not re.match(GROUP[kind][1], components[name][0]):
                    failures.append(f"{name} is a {components[name][0]}, not a {kind}")
        for kind, (count, _) in GROUP.items():
            found = len(kinds.get(kind, []))
            if found != count:
                failures.append(f"group {group} holds {found} of kind {kind}, not {count}")
    unplaced = sorted(name for name in spares if components[name][1] is None)
    for name in unplaced:
        failures.append(f"spare {name} is not placed")

    # area, against the standard cells and the rows
    def is_cell(name, master):
        return masters[master]["class"] == "CORE" and not master.startswith("TAPCELL")
    cells = {n: c for n, c in components.items() if is_cell(n, c[0])}
    cell_area = sum(area(c[0]) for c in cells.values())
    spare_area = sum(area(components[n][0]) for n in spares)
    row_area = sum(count_x * count_y * sites[site][0] * sites[site][1] for site, count_x, count_y in rows)

    # reach: every placed cell to the middle of its nearest group, of the cells
    # that are still free
    middles = {}
    for group, kinds in groups.items():
        points = [centre(components[n]) for names in kinds.values() for n in names
                  if components[n][1] is not None and n not in used]
        if points:
            middles[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    farthest = (0.0, None, None, None)
    unplaced_cells = 0
    for name, component in cells.items():
        if name in spares:
            continue
        if component[1] is None:
            unplaced_cells += 1
            continue
        x, y = centre(component)
        distance, group = min((math.hypot(x - gx, y - gy), g) for g, (gx, gy) in middles.items()) \
            if middles else (math.inf, None)
        if distance > farthest[0]:
            farthest = (distance, name, (x, y), group)
    if unplaced_cells:
        failures.append(f"{unplaced_cells} standard cells are not placed")
    distance, far_name, far_place, far_group = farthest
    if far_name is None:
        failures.append("no placed standard cell to measure")
    elif distance > args.reach:
        failures.append(f"cell {far_name} at ({far_place[0]:.2f}, {far_place[1]:.2f}) lies {distance:.1f} um "
                        f"from the nearest spare group, more than {args.reach:g} um")

    # connections: inputs on a tie of their own group, outputs open, and no
    # scan or clock net anywhere
    net_of = {}
    for net, entry in nets.items():
        for inst, pin in entry["terms"]:
            net_of.setdefault((inst, pin), []).append(net)
    scan_nets = set()
    clock_nets = set()
    for net, entry in nets.items():
        if entry["use"] == "CLOCK":
            clock_nets.add(net)
        for inst, pin in entry["terms"]:
            if inst == "PIN":
                base = re.sub(r"\\?\[\d+\\?\]$", "", pin)
                if base in CLOCK_PORTS:
                    clock_nets.add(net)
                if SCAN_PORTS.match(base):
                    scan_nets.add(net)
                continue
            if inst in spares or inst not in components:
                continue
            master = components[inst][0]
            if re.match(r"(SDF|DFF|DHL|DLL|ICG)", master) and pin in {"CLK", "GCLK"}:
                clock_nets.add(net)
            if masters[master]["class"] == "BLOCK" and re.search(r"clk", pin, re.I):
                clock_nets.add(net)
            if master.startswith("SDF") and pin in {"SI", "SE"}:
                scan_nets.add(net)
    for net, entry in nets.items():
        missing = [inst for inst, _ in entry["terms"] if inst != "PIN" and inst not in components]
        if missing:
            failures.append(f"net {net} names unknown cells such as {missing[0]}")

    tied_inputs = 0
    open_outputs = 0
    for name in sorted(used & spares):
        master = components[name][0]
        group = int(SPARE.match(name).group(1))
        for pin, info in masters[master]["pins"].items():
            if info["use"] in {"POWER", "GROUND"}:
                continue
            on = net_of.get((name, pin), [])
            if len(on) != 1:
                failures.append(f"used spare {name}/{pin} is on {len(on)} nets")
                continue
            terms = nets[on[0]]["terms"]
            if info["direction"] == "INPUT":
                ties = [i for i, _ in terms if i in spares and SPARE.match(i).group(2) == "tie"]
                if ties:
                    failures.append(f"used spare {name}/{pin} is still tied by {ties[0]}")
            elif info["direction"] == "OUTPUT" and len(terms) < 2:
                failures.append(f"used spare {name}/{pin} drives nothing")
    for name in sorted(spares - used):
        master = components[name][0]
        group = int(SPARE.match(name).group(1))
        is_tie = SPARE.match(name).group(2) == "tie"
        for pin, info in masters[master]["pins"].items():
            if info["use"] in {"POWER", "GROUND"}:
                continue
            on = net_of.get((name, pin), [])
            for net in on:
                if net in scan_nets:
                    failures.append(f"{name}/{pin} is on the scan net {net}")
                if net in clock_nets:
                    failures.append(f"{name}/{pin} is on the clock net {net}")
            if len(on) > 1:
                failures.append(f"{name}/{pin} is on {len(on)} nets")
                continue
            terms = nets[on[0]]["terms"] if on else []
            strangers = [f"{i}/{p}" for i, p in terms
                         if i == "PIN" or i not in spares or int(SPARE.match(i).group(1)) != group]
            if info["direction"] == "INPUT":
                drivers = [(i, p) for i, p in terms if i in spares and SPARE.match(i).group(2) == "tie"
                           and masters[components[i][0]]["pins"].get(p, {}).get("direction") == "OUTPUT"]
                if not on:
                    failures.append(f"{name}/{pin} is not connected")
                elif strangers or len(drivers) != 1:
                    failures.append(f"{name}/{pin} is not tied by its group: {on[0]} holds "
                                    f"{', '.join(strangers[:3]) or 'no tie cell'}")
                else:
                    tied_inputs += 1
            elif info["direction"] == "OUTPUT" and not is_tie:
                if len(terms) > 1:
                    failures.append(f"{name}/{pin} drives {on[0]}, which should be open")
                else:
                    open_outputs += 1
            elif is_tie and strangers:
                failures.append(f"tie {name} reaches {', '.join(strangers[:3])} outside its group")

    # report
    print(f"spare groups {len(groups)}, spare cells {len(spares)}")
    if args.used:
        untouched = [group for group, kinds in groups.items()
                     if not any(n in used for names in kinds.values() for n in names)]
        print(f"used by the ECO {len(used)}: {' '.join(sorted(used))}")
        print(f"spare cells left {len(spares - used)}, groups untouched {len(untouched)} of {len(groups)}")
    for kind in sorted(kind_counts, key=lambda k: list(GROUP).index(k) if k in GROUP else len(GROUP)):
        print(f"  {kind:<11} {kind_counts[kind]:5d}")
    print(f"spare area {spare_area:.1f} um2, {100 * spare_area / cell_area:.2f}% of the standard cells' "
          f"{cell_area:.1f} um2 and {100 * spare_area / row_area:.2f}% of the rows' {row_area:.1f} um2")
    if far_name is not None:
        print(f"farthest cell {far_name} at ({far_place[0]:.2f}, {far_place[1]:.2f}), {distance:.1f} um "
              f"from group {far_group} (limit {args.reach:g} um)")
    print(f"inputs tied {tied_inputs}, outputs open {open_outputs}, "
          f"scan nets {len(scan_nets)} and clock nets {len(clock_nets)} seen")
    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if len(failures) > 20:
        print(f"FAIL: and {len(failures) - 20} more")
    print("spares check:", "failed" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a crash is a failure, never a pass
        print(f"FAIL: spares check stopped: {type(error).__name__}: {error}")
        sys.exit(1)
