#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
BUFFER = re.compile(r"(BUF|INV|HB|CKINV)")
KINDS = ["syndrome fan-out", "bank data and address", "between units", "ports", "scan chain", "other"]

UNIT_NAMES = [
    (re.compile(r"g_lane\[(\d+)\]\.u_lane\.u_syndrome\."), "lane {}", "syndrome"),
    (re.compile(r"g_lane\[(\d+)\]\.u_lane\.g_bank\[(\d+)\]\."), "lane {}", "bank {}"),
    (re.compile(r"g_lane\[(\d+)\]\."), "lane {}", "control"),
    (re.compile(r"u_reorder_buffer\."), "reorder", ""),
    (re.compile(r"u_scoreboard\."), "scoreboard", ""),
    (re.compile(r"u_return_ingress\."), "return ingress", ""),
    (re.compile(r"u_host_ingress\."), "host ingress", ""),
    (re.compile(r"u_egress\."), "egress", ""),
]


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def readable(path, what):
    if not path or not Path(path).is_file():
        fail(f"no {what} at {path}")
    return Path(path)


def origin_of(name):
    for prefix, origin in (("rebuffer", "rebuffering"), ("load_slew", "slew"), ("hold", "hold"),
                           ("input", "port buffers"), ("output", "port buffers"), ("remap", "rebuilt logic")):
        if name.startswith(prefix):
            return origin
    if re.match(r"(clkbuf|macro_clock|\w+_clk_(delay|port|macro_root))", name):
        return "clock tree"
    return "other"


def plain(name):
    return name.replace("\\", "")


def label_of(name):
    name = plain(name)
    for pattern, unit, part in UNIT_NAMES:
        match = pattern.match(name)
        if match:
            groups = match.groups()
            return (unit.format(*groups[:1]), part.format(*groups[1:]) if groups[1:] else part)
    if "$" in name or name.startswith("u_"):
        return ("top level", "")
    return None


def read_lef(platform):
    masters = {}
    files = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted((platform / "lef").glob("fake*.lef"))
    if not files:
        fail(f"no cell or macro LEF in {platform / 'lef'}")
    for path in files:
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "block": False, "pins": {}, "outputs": set()}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[:2] == ["CLASS", "BLOCK"]:
                macro["block"] = True
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = [1e9, 1e9, -1e9, -1e9]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                macro["outputs"].add(pin)
            elif words[0] == "RECT" and pin:
                box = macro["pins"][pin]
                x0, y0, x1, y1 = (float(v) for v in words[1:5])
                macro["pins"][pin] = [min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1)]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_netlist(path):
    names = set()
    cell = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = cell.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                names.add(plain(match.group(2)))
    if not names:
        fail(f"{path} holds no instances")
    return names


def read_def(path):
    dbu = None
    section = None
    components = {}
    pins = {}
    nets = {}
    routed = collections.Counter()
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    net = None
    collecting = False
    pin = None
    declared = {}
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            first = words[0]
            if first == "UNITS":
                dbu = float(words[3])
            elif first in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = first
                declared[first] = int(words[1])
            elif first == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and first == "-":
                if "(" in words:
                    at = words.index("(")
                    components[words[1]] = (words[2], float(words[at + 1]) / dbu, float(words[at + 2]) / dbu, words[at + 4])
                else:
                    components[words[1]] = (words[2], None, None, None)
            elif section == "PINS":
                if first == "-":
                    pin = words[1]
                    pins[pin] = {"special": "SPECIAL" in words, "input": False, "at": None}
                if pin is not None:
                    if "DIRECTION" in words:
                        pins[pin]["input"] = words[words.index("DIRECTION") + 1] == "INPUT"
                    for status in ("PLACED", "FIXED"):
                        if status in words:
                            at = words.index(status)
                            pins[pin]["at"] = (float(words[at + 2]) / dbu, float(words[at + 3]) / dbu)
            elif section == "NETS":
                if first == "-":
                    net = words[1]
                    nets[net] = []
                    collecting = True
                if collecting:
                    head = line.split("+")[0].split(";")[0]
                    nets[net] += connection.findall(head)
                    if "+" in line or ";" in line:
                        collecting = False
                if "ROUTED" in words or "NEW" in words:
                    routed[net] += wire_length(words) / dbu
    if dbu is None or not components or not nets:
        fail(f"{path} has no units, components or nets")
    for name, found in (("COMPONENTS", components), ("PINS", pins), ("NETS", nets)):
        if declared.get(name) != len(found):
            fail(f"{path} declares {declared.get(name)} {name.lower()} and holds {len(found)}")
    pins = {name: pin for name, pin in pins.items() if not pin["special"]}
    return components, pins, nets, routed


def wire_length(words):
    total = 0.0
    last = None
    active = False
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            active = True
            last = None
        elif active and word in ("RECT", "VIRTUAL"):
            end = words.index(")", index)
            if word == "VIRTUAL":
                last = (float(words[index + 2]), float(words[index + 3]))
            index = end + 1
            continue
        elif active and word == "(":
            x, y = words[index + 1], words[index + 2]
            x = last[0] if x == "*" and last else float(x)
            y = last[1] if y == "*" and last else float(y)
            if last is not None:
                total += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = words.index(")", index) + 1
            continue
        index += 1
    return total


def pin_position(component, pin, masters):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    box = masters[master]["pins"].get(pin)
    if box is None or box[0] > box[2] or orient not in ("N", "S", "FN", "FS"):
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x + width / 2, y + height / 2)
    px, py = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    if orient in ("S", "FN"):
        px = width - px
    if orient in ("S", "FS"):
        py = height - py
    return (x + px, y + py)


def main():
    parser = argparse.ArgumentParser(
        description="Sort the buffers and inverters that repair added to a placed or routed fold_engine "
        "by the units and the kind of net they drive, with wire length, power and each lane's distance to its banks.")
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--power", help="per-instance power table of sign-off (instance, cell, ..., total_w)")
    parser.add_argument("--trees", help="write one line per buffered net to this file")
    parser.add_argument("--platform", default=str(PLATFORM))
    args = parser.parse_args()

    layout = readable(args.layout, "layout")
    synthesized = read_netlist(readable(args.netlist, "synthesized netlist"))
    power_path = readable(args.power, "power table") if args.power else None
    masters = read_lef(Path(args.platform))
    components, pins, nets, routed = read_def(layout)
    unknown = sorted({c[0] for c in components.values()} - set(masters))
    if unknown:
        fail(f"no LEF view of {', '.join(unknown[:3])}")
    unplaced = [name for name, c in components.items() if c[1] is None]
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")

    def area(name):
        width, height = masters[components[name][0]]["size"]
        return width * height

    logic = {name for name, c in components.items() if not c[0].startswith(PHYSICAL)}
    added = {name for name in logic if plain(name) not in synthesized}
    original = logic - added
    if len(original) < len(synthesized) / 2:
        fail(f"only {len(original)} of {len(synthesized)} synthesized instances are in the layout")
    buffers = {name for name in added if BUFFER.match(components[name][0])}
    macros = {name for name in logic if masters[components[name][0]]["block"]}

    # drivers and loads of every net
    driver = {}
    loads = collections.defaultdict(list)
    input_net = {}
    for net, ends in nets.items():
        for inst, pin in ends:
            if inst == "PIN":
                if pins.get(pin, {}).get("input"):
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
            elif pin in masters[components[inst][0]]["outputs"]:
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
                if inst in buffers:
                    input_net[inst] = net
    output_net = {inst: net for net, (inst, pin) in driver.items() if inst in buffers}

    # every buffer tree from the net of its original driver: its buffers, nets and ends
    trees = []
    owner = {}
    for net in nets:
        source = driver.get(net)
        if source is not None and source[0] in buffers:
            continue
        members, tree_nets, ends = [], [net], []
        stack = [net]
        while stack:
            for inst, pin in loads[stack.pop()]:
                if inst in buffers and inst not in owner and inst in output_net:
                    owner[inst] = len(trees)
                    members.append(inst)
                    tree_nets.append(output_net[inst])
                    stack.append(output_net[inst])
                elif inst not in buffers:
                    ends.append((inst, pin))
        trees.append({"root": net, "driver": source, "buffers": members, "nets": tree_nets, "ends": ends})
    loose = buffers - set(owner)

    # units: instance paths first, then the unnamed gates by the vote of
    # their neighbours across the buffer trees, leaving out wide, clock and
    # scan nets, which cross the units
    labels = {name: label_of(name) for name in logic - buffers if not masters[components[name][0]]["block"]}
    neighbours = collections.defaultdict(set)
    for tree in trees:
        members = [inst for inst, pin in tree["ends"] + [tree["driver"] or ("PIN", "")]
                   if inst in labels and pin not in ("SI", "SE", "CLK")]
        if len(members) <= 16:
            for inst in members:
                neighbours[inst].update(members)
    for _ in range(40):
        guesses = {}
        for inst, label in labels.items():
            if label is None:
                votes = collections.Counter(labels[other] for other in neighbours[inst] if labels[other])
                if votes:
                    guesses[inst] = min(votes, key=lambda label: (-votes[label], label))
        if not guesses:
            break
        labels.update(guesses)
    for name in macros:
        labels[name] = label_of(name)
        if labels[name] is None:
            fail(f"macro {name} belongs to no unit")

    def unit(end):
        if end[0] == "PIN":
            return "ports"
        label = labels.get(end[0])
        return label[0] if label else "unknown"

    # kind of each buffered net
    for tree in trees:
        ends = [end for end in tree["ends"] if end[1] != "SI"]
        every = ends + ([tree["driver"]] if tree["driver"] else [])
        units = {unit(end) for end in every}
        source = tree["driver"]
        if tree["ends"] and not ends:
            kind = "scan chain"
        elif "ports" in units:
            kind = "ports"
        elif any(end[0] in macros for end in every):
            kind = "bank data and address"
        elif len(units) > 1:
            kind = "between units"
        elif source and (labels.get(source[0]) or ("", ""))[1] == "syndrome":
            kind = "syndrome fan-out"
        else:
            kind = "other"
        tree["kind"] = kind
        tree["from"] = unit(source) if source else "none"
        tree["to"] = ", ".join(sorted({unit(end) for end in ends} - {tree["from"]})) or tree["from"]

    # wire: routed length where the layout has routes, else half perimeters
    has_routes = sum(routed.values()) > 0
    if has_routes:
        length = routed
    else:
        length = {}
        for net, ends in nets.items():
            points = [pins[pin]["at"] if inst == "PIN" else pin_position(components[inst], pin, masters)
                      for inst, pin in ends if inst != "PIN" or (pin in pins and pins[pin]["at"])]
            if len(points) > 1:
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                length[net] = max(xs) - min(xs) + max(ys) - min(ys)
    measure = "routed" if has_routes else "half-perimeter"

    print(f"layout {layout}")
    print(f"instances: {len(logic)} cells and macros, {len(original)} of them synthesized, {len(added)} added, "
          f"{len(synthesized - {plain(n) for n in original})} synthesized ones gone")

    print("\nadded cells by origin")
    print(f"  {'origin':16} {'cells':>7} {'buf/inv':>8} {'area um2':>9}")
    by_origin = collections.defaultdict(list)
    for name in added:
        by_origin[origin_of(plain(name))].append(name)
    for origin in sorted(by_origin, key=lambda o: -len(by_origin[o])):
        names = by_origin[origin]
        print(f"  {origin:16} {len(names):7} {sum(1 for n in names if n in buffers):8} {sum(map(area, names)):9.1f}")

    repair_origins = ["rebuffering", "slew", "port buffers", "hold"]
    counts = collections.defaultdict(collections.Counter)
    areas = collections.defaultdict(float)
    wires = collections.defaultdict(float)
    for tree in trees:
        for inst in tree["buffers"]:
            origin = origin_of(plain(inst))
            counts[tree["kind"]][origin] += 1
            if origin in repair_origins:
                areas[tree["kind"]] += area(inst)
        if tree["buffers"]:
            wires[tree["kind"]] += sum(length.get(net, 0.0) for net in tree["nets"])
    print("\nadded buffers and inverters by kind of net")
    print(f"  {'kind':22}" + "".join(f" {o:>12}" for o in repair_origins) + f" {'clock tree':>11} {'area um2':>9} {'wire um':>9}")
    for kind in KINDS:
        print(f"  {kind:22}" + "".join(f" {counts[kind][o]:12}" for o in repair_origins)
              + f" {counts[kind]['clock tree']:11} {areas[kind]:9.1f} {wires[kind]:9.0f}")
    print(f"  {'total':22}" + "".join(f" {sum(counts[k][o] for k in KINDS):12}" for o in repair_origins)
          + f" {sum(counts[k]['clock tree'] for k in KINDS):11} {sum(areas.values()):9.1f} {sum(wires.values()):9.0f}")
    if loose:
        print(f"  {len(loose)} added buffers or inverters are on no tree, such as {sorted(loose)[0]}")

    print("\nrebuffering by unit of driver and loads (first 24)")
    by_units = collections.Counter()
    by_units_kind = collections.defaultdict(collections.Counter)
    for tree in trees:
        count = sum(1 for inst in tree["buffers"] if origin_of(plain(inst)) == "rebuffering")
        if count:
            key = (tree["from"], tree["to"])
            by_units[key] += count
            by_units_kind[key][tree["kind"]] += count
    for (source, sinks), count in by_units.most_common(24):
        kinds = ", ".join(f"{k} {n}" for k, n in by_units_kind[(source, sinks)].most_common())
        print(f"  {count:6}  {source} -> {sinks} ({kinds})")

    all_buffers = [name for name in logic if BUFFER.match(components[name][0])]
    print(f"\nwire length ({measure}) {sum(length.values()):.0f} um over {len(nets)} nets")
    print(f"buffers and inverters {len(all_buffers)} cells, {sum(map(area, all_buffers)):.1f} um2, "
          f"of them added {len(buffers)} cells, {sum(map(area, buffers)):.1f} um2")

    if power_path:
        power = {}
        with open(power_path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if "instance" not in header or "total_w" not in header:
                fail(f"{power_path} has no instance or total_w column")
            name_at, total_at = header.index("instance"), header.index("total_w")
            for line in table:
                fields = line.rstrip("\n").split("\t")
                power[fields[name_at]] = float(fields[total_at])
        missing = [name for name in all_buffers if plain(name) not in power]
        if missing:
            fail(f"{len(missing)} buffers and inverters have no power in {power_path}, such as {missing[0]}")
        total = sum(power.values())
        every = sum(power[plain(n)] for n in all_buffers)
        extra = sum(power[plain(n)] for n in buffers)
        print(f"power: all instances {total * 1e3:.2f} mW, buffers and inverters {every * 1e3:.2f} mW "
              f"({100 * every / total:.1f}%), added ones {extra * 1e3:.2f} mW")
        for origin in repair_origins + ["clock tree"]:
            share = sum(power[plain(n)] for n in buffers if origin_of(plain(n)) == origin)
            print(f"  {origin:16} {share * 1e3:7.2f} mW")

    print("\nunits: synthesized cells, their area, centre and spread (um)")
    print(f"  {'unit':16} {'cells':>6} {'area um2':>9} {'x':>7} {'y':>7} {'spread':>7}")
    by_unit = collections.defaultdict(list)
    for name in original - macros:
        by_unit[labels[name][0] if labels.get(name) else "unknown"].append(name)
    for name_of_unit in sorted(by_unit):
        names = by_unit[name_of_unit]
        points = [pin_position(components[n], "", masters) for n in names]
        cx, cy = sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)
        spread = (sum((p[0] - cx) ** 2 + (p[1] - cy) ** 2 for p in points) / len(points)) ** 0.5
        print(f"  {name_of_unit:16} {len(names):6} {sum(map(area, names)):9.1f} {cx:7.1f} {cy:7.1f} {spread:7.1f}")

    print("\nlanes: centre of the synthesized cells against the centre of the two banks (um)")
    cells_by_lane = collections.defaultdict(list)
    banks_by_lane = collections.defaultdict(list)
    for name in original:
        label = labels.get(name)
        if label and label[0].startswith("lane "):
            master, x, y, _ = components[name]
            width, height = masters[master]["size"]
            (banks_by_lane if name in macros else cells_by_lane)[label[0]].append((x + width / 2, y + height / 2))
    if not banks_by_lane:
        fail("the layout has no lane banks")
    print(f"  {'lane':8} {'cells':>6} {'cells x':>8} {'cells y':>8} {'banks x':>8} {'banks y':>8} {'distance':>9}")
    for lane in sorted(banks_by_lane):
        banks, cells = banks_by_lane[lane], cells_by_lane[lane]
        if len(banks) != 2 or not cells:
            fail(f"{lane} has {len(banks)} banks and {len(cells)} cells")
        cx, cy = (sum(p[0] for p in cells) / len(cells), sum(p[1] for p in cells) / len(cells))
        bx, by = (sum(p[0] for p in banks) / 2, sum(p[1] for p in banks) / 2)
        print(f"  {lane:8} {len(cells):6} {cx:8.1f} {cy:8.1f} {bx:8.1f} {by:8.1f} {((cx - bx) ** 2 + (cy - by) ** 2) ** 0.5:9.1f}")

    if args.trees:
        with open(args.trees, "w") as out:
            out.write("root\tdriver\tkind\tfrom\tto\tbuffers\trebuffers\tends\twire_um\n")
            for tree in sorted(trees, key=lambda t: -len(t["buffers"])):
                if not tree["buffers"]:
                    continue
                source = "/".join(tree["driver"]) if tree["driver"] else "none"
                rebuffers = sum(1 for inst in tree["buffers"] if origin_of(plain(inst)) == "rebuffering")
                wire = sum(length.get(net, 0.0) for net in tree["nets"])
                out.write(f"{plain(tree['root'])}\t{plain(source)}\t{tree['kind']}\t{tree['from']}\t{tree['to']}\t"
                          f"{len(tree['buffers'])}\t{rebuffers}\t{len(tree['ends'])}\t{wire:.1f}\n")


if __name__ == "__main__":
    main()
