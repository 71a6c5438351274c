#!/usr/bin/env python3
"""Patch plan of release 2.1's metal-only change, on spare cells of the routed block.

The dispatcher's lane choice takes an empty lane first. The routed netlist already
holds, for each lane, the nets that say a slot is free and the lane's idle register,
and in the dispatcher the inputs of lane_idle_seen (a lane's idle with the reset).
The plan finds them by their function, takes the nearest spare cells, and writes the
connections:

    occupied(l)   = NAND2(free_0(l), free_1(l))                     near lane l
    ready(l)      = NOR2(not_idle(l), occupied(l))                  near lane l
    seen(l)       = spare flop, D = ready(l), QN = not_ready_seen(l) near lane_idle_seen[l]
    ready_seen(l) = INV(not_ready_seen(l))
    any_01        = NAND2(not_ready_seen(0), not_ready_seen(1))
    any_23        = NAND2(not_ready_seen(2), not_ready_seen(3))
    none          = NOR2(any_01, any_23)
    open(l)       = AO22(idle_input(l), ready_seen(l), idle_input(l), none)
                    into lane_idle_seen[l] in place of idle_input(l)

The reset reaches lane_idle_seen late, so it passes one gate alone. Each flop takes
the clock leaf of the dispatcher's nearest register on a chain and goes into that
chain just ahead of it. The plan is checked against the rule before it is written:
the new gates over every value of the nets that they read, the flops' inputs over
every state of their lane, and every endpoint by random simulation.
"""

import argparse
import glob
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_cones  # noqa: E402

LANES = 4
DISPATCH = "u_return_ingress.u_dispatch"
PREFIX = "eco2"
WORDS_MASK = eco_cones.MASK


def read_places(def_path):
    text = Path(def_path).read_text()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text[start:end]):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    if not places:
        raise SystemExit(f"{def_path}: no placed component")
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Design:
    def __init__(self, netlist_path, liberty):
        self.netlist = eco_cones.Netlist(netlist_path)
        self.library = eco_cones.read_liberty(liberty)
        self.graph = eco_cones.Graph(self.netlist, self.library)
        self.loads = defaultdict(list)
        for name, (master, pins) in self.netlist.cells.items():
            kind = self.graph.kind[name]
            if kind in ("tie", "macro"):
                continue
            for pin, net in pins.items():
                if self.library[master]["pins"][pin][0] == "input":
                    self.loads[self.netlist.resolve(net)].append((name, pin))

    def flop_leaf(self, register):
        """The leaf key of a register's output, QN after the scan swap."""
        matches = [key for key in self.graph.leaf.values()
                   if key.startswith(f"pin:{register}$") or key.startswith(f"pin:{register}/")]
        if len(matches) != 1:
            raise SystemExit(f"register {register}: {len(matches)} outputs in the routed netlist")
        return matches[0]

    def fanout_nets(self, leaves, levels):
        start = [net for net, key in self.graph.leaf.items() if key in leaves]
        seen = set(start)
        frontier = set(start)
        for _ in range(levels):
            following = set()
            for net in frontier:
                for name, _ in self.loads[net]:
                    if self.graph.kind[name] != "logic":
                        continue
                    master, pins = self.netlist.cells[name]
                    for pin, out in pins.items():
                        if self.library[master]["pins"][pin][0] == "output":
                            out = self.netlist.resolve(out)
                            if out not in seen:
                                seen.add(out)
                                following.add(out)
            frontier = following
        return seen

    def nets_with_function(self, leaves, function, levels=4):
        """Nets over exactly these leaves (or fewer) whose truth table is function's."""
        order = sorted(leaves)
        size = 1 << len(order)
        table_mask = (1 << size) - 1
        patterns = {}
        for index, key in enumerate(order):
            patterns[key] = sum(1 << row for row in range(size) if (row >> index) & 1)
        wanted = sum(1 << row for row in range(size)
                     if function({key: (row >> index) & 1 for index, key in enumerate(order)}))
        found = []
        for net in self.fanout_nets(set(order), levels):
            under = eco_cones.support(self.graph, net, len(order))
            if under is None or not under <= set(order):
                continue
            value = self.graph.evaluate([net], lambda key: patterns.get(key, 0))[net] & table_mask
            if value == wanted:
                found.append(net)
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    design = Design(arguments.routed, arguments.liberty)
    places = read_places(arguments.def_path)
    netlist = design.netlist
    report = []

    def driver_place(net):
        name, _ = design.graph.driver[net]
        return places[name]

    # free slots of each lane, as nets of the lane's slot state
    free_nets = {}
    for lane in range(LANES):
        for slot in range(2):
            keys = [design.flop_leaf(f"g_lane[{lane}].u_lane.slot_state[{slot}][{bit}]") for bit in range(3)]

            def free(values, keys=keys):
                return not any(values[key] ^ (1 if key.endswith("/QN") else 0) for key in keys)
            nets = design.nets_with_function(set(keys), free)
            if not nets:
                raise SystemExit(f"lane {lane}: no net says slot {slot} is free")
            free_nets[(lane, slot)] = nets

    # the idle registers, their inputs, and the lanes' own idle registers
    idle_flops = {}
    idle_nets = {}
    not_idle = {}
    for lane in range(LANES):
        key = design.flop_leaf(f"{DISPATCH}.lane_idle_seen[{lane}]")
        name = key[len("pin:"):].rsplit("/", 1)[0]
        idle_flops[lane] = name
        net = netlist.resolve(netlist.cells[name][1]["D"])
        source = design.flop_leaf(f"g_lane[{lane}].u_lane.idle")
        if not source.endswith("/QN"):
            raise SystemExit(f"lane {lane}: the idle register has no inverted output")
        under = eco_cones.support(design.graph, net, 2)
        if under is None or source not in under:
            raise SystemExit(f"{name}/D is not lane {lane}'s idle with the reset")
        idle_nets[lane] = net
        not_idle[lane] = next(net for net, leaf in design.graph.leaf.items() if leaf == source)
        report.append(f"idle {lane} {net} into {name}, lane's {not_idle[lane]}")

    # spare groups and their free cells
    groups = defaultdict(dict)
    for name, (master, _) in netlist.cells.items():
        match = re.fullmatch(r"spare_(\d+)_(inverter_0|inverter_1|nand|nor|oai|mux|flop)", name)
        if match:
            if name not in places:
                raise SystemExit(f"{name}: not placed")
            groups[int(match.group(1))][match.group(2)] = name
    if not groups:
        raise SystemExit("no spare group in the routed netlist")
    centre = {group: tuple(sum(places[name][axis] for name in members.values()) / len(members) for axis in range(2))
              for group, members in groups.items()}
    taken = set()

    def take(kind, cost):
        options = [(cost(centre[group]), group) for group, members in groups.items()
                   if kind in members and members[kind] not in taken]
        if not options:
            raise SystemExit(f"no spare {kind} left")
        _, group = min(options)
        name = groups[group][kind]
        taken.add(name)
        return name, group

    def near(place):
        return lambda other: distance(other, place)

    # each lane's gates and flop beside its idle register, the shared gates among them
    opening = {}
    inverting = {}
    flops = {}
    for lane in range(LANES):
        place = places[idle_flops[lane]]
        opening[lane], group = take("mux", near(place))
        inverting[lane] = groups[group]["inverter_0"]
        taken.add(inverting[lane])
        flops[lane], _ = take("flop", near(place))
    middle = tuple(sum(places[idle_flops[lane]][axis] for lane in range(LANES)) / LANES for axis in range(2))
    report.append(f"idle registers about {middle[0]:.1f} {middle[1]:.1f} um")
    joining = [take("nand", near(middle))[0], take("nand", near(middle))[0]]
    nothing, _ = take("nor", near(middle))

    # each lane's NAND and NOR in one group near its free nets and, above all, its
    # idle register, whose output is weak
    lane_nand = {}
    lane_nor = {}
    lane_free = {}
    for lane in range(LANES):
        idle_place = driver_place(not_idle[lane]) if not_idle[lane] in design.graph.driver \
            else places[design.flop_leaf(f"g_lane[{lane}].u_lane.idle")[len("pin:"):].rsplit("/", 1)[0]]
        best = None
        for group, members in sorted(groups.items()):
            if any(kind not in members or members[kind] in taken for kind in ("nand", "nor")):
                continue
            for first in free_nets[(lane, 0)]:
                for second in free_nets[(lane, 1)]:
                    cost = (distance(centre[group], driver_place(first)) + distance(centre[group], driver_place(second))
                            + 3 * distance(centre[group], idle_place) + distance(centre[group], places[flops[lane]]))
                    if best is None or cost < best[0]:
                        best = (cost, group, first, second)
        if best is None:
            raise SystemExit(f"lane {lane}: no group with a spare NAND and NOR left")
        _, group, first, second = best
        lane_nand[lane] = groups[group]["nand"]
        lane_nor[lane] = groups[group]["nor"]
        taken.update((lane_nand[lane], lane_nor[lane]))
        lane_free[lane] = (first, second)

    # each flop's clock leaf and place in a chain: the nearest register of the
    # dispatcher that is on a chain and on the idle registers' clock leaves
    clock_nets = {netlist.resolve(netlist.cells[name][1]["CLK"]) for name in idle_flops.values()}
    chained = []
    for name, (master, pins) in netlist.cells.items():
        if not name.startswith(DISPATCH + ".") or "SI" not in pins or "CLK" not in pins:
            continue
        if netlist.resolve(pins["CLK"]) in clock_nets \
                and not design.graph.leaf.get(netlist.resolve(pins["SI"]), "").startswith("const:"):
            chained.append(name)
    if not chained:
        raise SystemExit("no chained register of the dispatcher on the idle registers' clock leaves")
    ahead_of = {}
    for lane in range(LANES):
        options = sorted((distance(places[name], places[flops[lane]]), name) for name in chained
                         if name not in ahead_of.values())
        ahead_of[lane] = options[0][1]

    # the plan
    occupied = {lane: f"{PREFIX}_occupied_{lane}" for lane in range(LANES)}
    ready = {lane: f"{PREFIX}_ready_{lane}" for lane in range(LANES)}
    not_ready_seen = {lane: f"{PREFIX}_not_ready_seen_{lane}" for lane in range(LANES)}
    ready_seen = {lane: f"{PREFIX}_ready_seen_{lane}" for lane in range(LANES)}
    opened = {lane: f"{PREFIX}_open_{lane}" for lane in range(LANES)}
    any_ready = [f"{PREFIX}_any_ready_01", f"{PREFIX}_any_ready_23"]
    none_net = f"{PREFIX}_none_ready"
    lines = []
    uses = []
    connections = []

    def use(name, role):
        uses.append((name, role))
        lines.append(f"use {name} {role}")

    def connect(name, pin, net):
        connections.append((name, pin, net))
        lines.append(f"connect {name} {pin} {net}")

    for net in (list(occupied.values()) + list(ready.values()) + list(not_ready_seen.values())
                + list(ready_seen.values()) + any_ready + [none_net] + list(opened.values())):
        lines.append(f"create {net}")
    for lane in range(LANES):
        use(lane_nand[lane], f"lane_{lane}_occupied")
        connect(lane_nand[lane], "A", lane_free[lane][0])
        connect(lane_nand[lane], "B", lane_free[lane][1])
        connect(lane_nand[lane], "Y", occupied[lane])
        use(lane_nor[lane], f"lane_{lane}_ready")
        connect(lane_nor[lane], "A", not_idle[lane])
        connect(lane_nor[lane], "B", occupied[lane])
        connect(lane_nor[lane], "Y", ready[lane])
        use(flops[lane], f"lane_{lane}_ready_seen")
        connect(flops[lane], "D", ready[lane])
        connect(flops[lane], "QN", not_ready_seen[lane])
        connect(flops[lane], "CLK", netlist.resolve(netlist.cells[ahead_of[lane]][1]["CLK"]))
        lines.append(f"chain {flops[lane]} {ahead_of[lane]}")
        use(inverting[lane], f"lane_{lane}_ready_seen")
        connect(inverting[lane], "A", not_ready_seen[lane])
        connect(inverting[lane], "Y", ready_seen[lane])
    for index, pair in enumerate(((0, 1), (2, 3))):
        use(joining[index], f"any_ready_{pair[0]}{pair[1]}")
        connect(joining[index], "A", not_ready_seen[pair[0]])
        connect(joining[index], "B", not_ready_seen[pair[1]])
        connect(joining[index], "Y", any_ready[index])
    use(nothing, "none_ready")
    connect(nothing, "A", any_ready[0])
    connect(nothing, "B", any_ready[1])
    connect(nothing, "Y", none_net)
    for lane in range(LANES):
        use(opening[lane], f"lane_{lane}_open")
        connect(opening[lane], "A1", idle_nets[lane])
        connect(opening[lane], "A2", ready_seen[lane])
        connect(opening[lane], "B1", idle_nets[lane])
        connect(opening[lane], "B2", none_net)
        connect(opening[lane], "Y", opened[lane])
        connect(idle_flops[lane], "D", opened[lane])

    check_plan(design, connections, idle_nets, not_idle, idle_flops, flops, report)

    for name, role in uses:
        report.append(f"spare {name} {netlist.cells[name][0]} at {places[name][0]:.2f} {places[name][1]:.2f} um {role}")
    for lane in range(LANES):
        report.append(f"lane {lane} free nets {lane_free[lane][0]} {lane_free[lane][1]}, "
                      f"flop {flops[lane]} ahead of {ahead_of[lane]}")
    header = [f"# metal-only patch plan written by scripts/spare_eco.py from {arguments.routed}"]
    Path(arguments.plan).write_text("\n".join(header + lines) + "\n")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


def patched_graph_of(design, connections):
    """The routed netlist's graph with the plan's connections made."""
    netlist = design.netlist
    graph = design.graph
    cells = {name: (master, dict(pins)) for name, (master, pins) in netlist.cells.items()}
    for name, pin, net in connections:
        cells[name][1][pin] = net

    class Patched:
        pass
    patched = Patched()
    patched.path = netlist.path + " (patched)"
    patched.cells = cells
    patched.resolve = netlist.resolve
    result = eco_cones.Graph.__new__(eco_cones.Graph)
    result.netlist = patched
    result.library = design.library
    result.kind = graph.kind
    result.compiled = {}
    result.leaf = {net: key for net, key in graph.leaf.items()
                   if not (key.startswith("pin:") and graph.kind.get(key[4:].rsplit("/", 1)[0]) == "sequential")}
    result.driver = {}
    result.endpoints = {key: net for key, net in graph.endpoints.items()
                        if key.startswith("port:") or graph.kind.get(key.rsplit("/", 1)[0]) == "macro"}
    for name, (master, pins) in cells.items():
        kind = graph.kind[name]
        if kind in ("tie", "macro"):
            continue
        for pin, net in pins.items():
            net = netlist.resolve(net)
            direction = design.library[master]["pins"][pin][0]
            if direction == "output":
                if kind == "logic":
                    result.driver[net] = (name, pin)
                else:
                    result.leaf[net] = f"pin:{name}/{pin}"
            elif kind == "sequential" and pin not in eco_cones.CLOCK_PINS:
                result.endpoints[f"{name}/{pin}"] = net
    return cells, result


def check_plan(design, connections, idle_nets, not_idle, idle_flops, flops, report):
    netlist = design.netlist
    graph = design.graph
    cells, patched = patched_graph_of(design, connections)
    flop_nets = {lane: netlist.resolve(cells[flops[lane]][1]["QN"]) for lane in range(LANES)}
    open_nets = {lane: netlist.resolve(cells[idle_flops[lane]][1]["D"]) for lane in range(LANES)}

    def rule(idle_input, ready_seen, mask):
        any_ready = 0
        for lane in range(LANES):
            any_ready |= ready_seen[lane]
        return {lane: mask & idle_input[lane] & (ready_seen[lane] | ~any_ready) for lane in range(LANES)}

    # the new gates alone, over every value of the nets that they read
    cut = list(idle_nets.values()) + list(flop_nets.values())
    rows = 1 << len(cut)
    row_mask = (1 << rows) - 1
    pattern = {net: sum(1 << row for row in range(rows) if (row >> index) & 1) for index, net in enumerate(cut)}
    cut_graph = eco_cones.Graph.__new__(eco_cones.Graph)
    cut_graph.__dict__.update(patched.__dict__)
    cut_graph.leaf = dict(patched.leaf)
    cut_graph.compiled = {}
    for net in cut:
        cut_graph.leaf[net] = f"cut:{net}"
    table = cut_graph.evaluate(list(open_nets.values()),
                               lambda key: pattern[key[len("cut:"):]] if key.startswith("cut:") else 0)
    expected = rule({lane: pattern[idle_nets[lane]] for lane in range(LANES)},
                    {lane: row_mask & ~pattern[flop_nets[lane]] for lane in range(LANES)}, row_mask)
    for lane in range(LANES):
        if table[open_nets[lane]] & row_mask != expected[lane]:
            raise SystemExit(f"lane {lane}: the new gates differ from the rule")
    report.append(f"new gates: all {rows} values of the {len(cut)} nets that they read give the rule")

    # each flop's input is its lane's idle and emptiness, over every state of them
    for lane in range(LANES):
        idle_key = design.flop_leaf(f"g_lane[{lane}].u_lane.idle")
        slot_keys = [[design.flop_leaf(f"g_lane[{lane}].u_lane.slot_state[{slot}][{bit}]") for bit in range(3)]
                     for slot in range(2)]
        keys = sorted([idle_key] + slot_keys[0] + slot_keys[1])
        size = 1 << len(keys)
        state_pattern = {key: sum(1 << row for row in range(size) if (row >> index) & 1)
                         for index, key in enumerate(keys)}
        data = netlist.resolve(cells[flops[lane]][1]["D"])
        under = eco_cones.support(patched, data, len(keys))
        if under is None or not under <= set(keys):
            raise SystemExit(f"lane {lane}: the flop's input reads more than the lane's idle and slot state")
        value = patched.evaluate([data], lambda key: state_pattern.get(key, 0))[data] & ((1 << size) - 1)

        def stored(row, key):
            return ((row >> keys.index(key)) & 1) ^ (1 if key.endswith("/QN") else 0)
        wanted = sum(1 << row for row in range(size)
                     if stored(row, idle_key) and not any(stored(row, key) for key in slot_keys[0] + slot_keys[1]))
        if value != wanted:
            raise SystemExit(f"lane {lane}: the flop's input is not the lane's idle and emptiness")
    report.append("flop inputs: every state of each lane's idle and slots gives idle and empty")

    # every other endpoint as before, the idle registers' inputs by the rule
    values = eco_cones.leaf_values(7)
    endpoints = sorted(key for key in graph.endpoints if key in patched.endpoints)
    rewired = {f"{name}/{pin}" for name, pin, _ in connections}
    before = graph.evaluate([graph.endpoints[key] for key in endpoints] + list(idle_nets.values()), values)
    after = patched.evaluate([patched.endpoints[key] for key in endpoints] + list(flop_nets.values()), values)
    expected = rule({lane: before[idle_nets[lane]] for lane in range(LANES)},
                    {lane: WORDS_MASK & ~after[flop_nets[lane]] for lane in range(LANES)}, WORDS_MASK)
    differ = []
    compared = 0
    for key in endpoints:
        if key in rewired and key.startswith("spare_"):
            continue
        compared += 1
        lane = next((lane for lane in range(LANES) if key == f"{idle_flops[lane]}/D"), None)
        want = expected[lane] if lane is not None else before[graph.endpoints[key]]
        if after[patched.endpoints[key]] != want:
            differ.append(key)
    if differ:
        raise SystemExit(f"the plan differs from the rule at {len(differ)} endpoints: {differ[:8]}")
    report.append(f"simulation: {compared} endpoints of the start over {64 * eco_cones.WORDS} random states, "
                  f"the idle registers' inputs by the rule and every other as before")


if __name__ == "__main__":
    sys.exit(main())
