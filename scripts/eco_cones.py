#!/usr/bin/env python3
"""Patch plan of a functional ECO, in the routed netlist's names."""

import argparse
import fnmatch
import gzip
import hashlib
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

WORDS = 1024
MASK = (1 << (64 * WORDS)) - 1
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}
TIE_VALUES = {"TIEHIx1": 1, "TIELOx1": 0}


# liberty functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            following = re.search(r"\n\s*cell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b\s*[\(:]", body))
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_next = re.search(r"\n\s*pin\s*\(", body[pin_start:])
                pin_body = body[pin_start:pin_start + pin_next.start()] if pin_next else body[pin_start:]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression):
        if token not in inputs:
            raise ValueError(f"function {text} names {token}")
    arguments = ", ".join(sorted(inputs))
    return eval(f"lambda {arguments}: ({expression}) & MASK", {"MASK": MASK}), sorted(inputs)


# structural netlists
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhd][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.aliases = {}
        self.parse(Path(path).read_text())

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def parse(self, text):
        stream = list(tokens(text))
        position = 0

        def peek(offset=0):
            return stream[position + offset] if position + offset < len(stream) else ("eof", "")

        def take():
            nonlocal position
            token = stream[position]
            position += 1
            return token

        def expect(value):
            token = take()
            if token[1] != value:
                raise ValueError(f"{self.path}: expected {value}, read {token}")

        def expression():
            token = take()
            if token == ("sym", "{"):
                items = []
                while True:
                    items.extend(expression())
                    separator = take()
                    if separator[1] == "}":
                        return items
                    if separator[1] != ",":
                        raise ValueError(f"{self.path}: bad concatenation at {separator}")
            if token[0] == "const":
                width, value = token[1].split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0]]
                number = int(value[1:].replace("_", ""), base)
                return [f"const:{(number >> index) & 1}" for index in reversed(range(int(width)))]
            if token[0] != "id":
                raise ValueError(f"{self.path}: bad expression at {token}")
            name = token[1]
            if peek() == ("sym", "["):
                take()
                high = int(take()[1])
                if peek() == ("sym", ":"):
                    take()
                    low = int(take()[1])
                    expect("]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{index}]" for index in range(high, low + step, step)]
                expect("]")
                return [f"{name}[{high}]"]
            return self.bits(name)

        while position < len(stream):
            kind, value = take()
            if value == "module":
                while take()[1] != ";":
                    pass
            elif value in ("input", "output", "wire"):
                width = None
                if peek() == ("sym", "["):
                    take()
                    high = int(take()[1])
                    expect(":")
                    low = int(take()[1])
                    expect("]")
                    width = (high, low)
                while True:
                    name = take()[1]
                    if width:
                        self.widths[name] = width
                    if value == "input":
                        self.inputs.extend(self.bits(name))
                    elif value == "output":
                        self.outputs.extend(self.bits(name))
                    separator = take()[1]
                    if separator == ";":
                        break
            elif value == "assign":
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif value == "endmodule":
                break
            elif kind == "id":
                master = value
                name = take()[1]
                expect("(")
                pins = {}
                while peek() != ("sym", ")"):
                    expect(".")
                    pin = take()[1]
                    expect("(")
                    if peek() == ("sym", ")"):
                        nets = []
                    else:
                        nets = expression()
                    expect(")")
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{index}]"] = net
                    if peek() == ("sym", ","):
                        take()
                expect(")")
                expect(";")
                self.cells[name] = (master, pins)
            else:
                raise ValueError(f"{self.path}: unexpected {value}")

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 100:
                raise ValueError(f"alias loop at {net}")
        return net


def master_kind(master, library):
    if master.startswith("fake"):
        return "macro"
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    if base in TIE_VALUES:
        return "tie"
    if master not in library:
        raise ValueError(f"no liberty view of {master}")
    return "sequential" if library[master]["sequential"] else "logic"


class Graph:
    """Drivers, leaves and endpoints of one netlist."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.leaf = {}
        self.endpoints = {}
        self.kind = {}
        for port in netlist.inputs:
            self.leaf[port] = f"port:{port}"
        for name, (master, pins) in netlist.cells.items():
            kind = master_kind(master, library)
            self.kind[name] = kind
            if kind == "tie":
                for pin, net in pins.items():
                    self.leaf[netlist.resolve(net)] = f"const:{TIE_VALUES[re.sub(r'_ASAP7_75t_.*', '', master)]}"
                continue
            if kind == "macro":
                for pin, net in pins.items():
                    base_pin = pin.split("[")[0]
                    if base_pin in ("rd_out", "rdata_out"):
                        self.leaf[netlist.resolve(net)] = f"pin:{name}/{pin}"
                    elif base_pin not in CLOCK_PINS:
                        self.endpoints[f"{name}/{pin}"] = netlist.resolve(net)
                continue
            directions = library[master]["pins"]
            for pin, net in pins.items():
                direction, function = directions[pin]
                net = netlist.resolve(net)
                if direction == "output":
                    if kind == "sequential":
                        self.leaf[net] = f"pin:{name}/{pin}"
                    else:
                        self.driver[net] = (name, pin)
                elif kind == "sequential" and pin not in CLOCK_PINS:
                    self.endpoints[f"{name}/{pin}"] = net
        for port in netlist.outputs:
            self.endpoints[f"port:{port}"] = netlist.resolve(port)
        self.compiled = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            pins = self.library[master]["pins"]
            inputs = [name for name, (direction, _) in pins.items() if direction == "input"]
            self.compiled[key] = compile_function(pins[pin][1], inputs)
        return self.compiled[key]

    def evaluate(self, nets, leaf_value):
        values = {}
        for start in nets:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                if net.startswith("const:"):
                    values[net] = MASK if net.endswith("1") else 0
                    stack.pop()
                    continue
                if net in self.leaf:
                    values[net] = leaf_value(self.leaf[net])
                    stack.pop()
                    continue
                if net not in self.driver:
                    raise ValueError(f"{self.netlist.path}: net {net} has no driver")
                name, pin = self.driver[net]
                master, pins = self.netlist.cells[name]
                function, inputs = self.function(master, pin)
                missing = [self.netlist.resolve(pins[input_pin]) for input_pin in inputs
                           if self.netlist.resolve(pins[input_pin]) not in values]
                if missing:
                    stack.extend(missing)
                    if len(stack) > 1_000_000:
                        raise ValueError("combinational loop")
                    continue
                values[net] = function(*[values[self.netlist.resolve(pins[input_pin])] for input_pin in inputs])
                stack.pop()
        return values

    def structure(self, nets):
        """A hash of each net's gate tree down to its leaves."""
        keys = {}
        for start in nets:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in keys:
                    stack.pop()
                    continue
                if net.startswith("const:"):
                    keys[net] = net
                    stack.pop()
                    continue
                if net in self.leaf:
                    keys[net] = self.leaf[net]
                    stack.pop()
                    continue
                name, pin = self.driver[net]
                master, pins = self.netlist.cells[name]
                inputs = sorted(input_pin for input_pin in pins
                                if self.library[master]["pins"][input_pin][0] == "input")
                missing = [self.netlist.resolve(pins[input_pin]) for input_pin in inputs
                           if self.netlist.resolve(pins[input_pin]) not in keys]
                if missing:
                    stack.extend(missing)
                    continue
                text = master + "/" + pin + "(" + ",".join(
                    keys[self.netlist.resolve(pins[input_pin])] for input_pin in inputs) + ")"
                keys[net] = hashlib.sha1(text.encode()).hexdigest()
                stack.pop()
        return keys


def support(graph, net, limit):
    """The leaves under a net, or None past the limit."""
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("const:"):
            continue
        if current in graph.leaf:
            key = graph.leaf[current]
            if not key.startswith("const:"):
                leaves.add(key)
                if len(leaves) > limit:
                    return None
            continue
        name, pin = graph.driver[current]
        master, pins = graph.netlist.cells[name]
        for input_pin, input_net in pins.items():
            if graph.library[master]["pins"][input_pin][0] == "input":
                stack.append(graph.netlist.resolve(input_net))
    return leaves


def exhaustive_equal(first, first_net, second, second_net, leaves):
    """Both nets equal under every assignment of the given leaves."""
    order = sorted(leaves)
    size = 1 << len(order)
    mask = (1 << size) - 1
    patterns = {}
    for index, key in enumerate(order):
        block = (1 << (1 << index)) - 1
        period = 1 << (index + 1)
        pattern = 0
        for start in range(1 << index, size, period):
            pattern |= block << start
        patterns[key] = pattern

    def value(key):
        if key.startswith("const:"):
            return mask if key.endswith("1") else 0
        return patterns[key]
    left = first.evaluate([first_net], value)[first_net] & mask
    right = second.evaluate([second_net], value)[second_net] & mask
    return left == right


def leaf_values(seed):
    cache = {}

    def value(key):
        if key.startswith("const:"):
            return MASK if key.endswith("1") else 0
        if key not in cache:
            generator = random.Random(f"{seed}:{key}")
            cache[key] = generator.getrandbits(64 * WORDS)
        return cache[key]
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the released routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--support-limit", type=int, default=20)
    parser.add_argument("--verify-seed", type=int, default=2)
    parser.add_argument("--drop", nargs="*", default=[], help="changed inputs left out, to see the check fail")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"],
                        help="output ports that the layout added or rewired, not compared")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    # The routed netlist is the reference, not release 1.2's synthesized one,
    # because the layout's repairs rebuilt some gates under their old names.
    routed_netlist = Netlist(arguments.routed)
    released = Graph(routed_netlist, library)
    patched = Graph(Netlist(arguments.patched), library)

    # endpoints whose function changed
    value = leaf_values(arguments.seed)
    released_values = released.evaluate(list(released.endpoints.values()), value)
    patched_values = patched.evaluate(list(patched.endpoints.values()), value)
    changed = []
    for endpoint, net in sorted(patched.endpoints.items()):
        if any(fnmatch.fnmatchcase(endpoint, f"port:{pattern}") for pattern in arguments.inserted):
            continue
        if endpoint not in released.endpoints:
            changed.append(endpoint)
        elif patched_values[net] != released_values[released.endpoints[endpoint]]:
            changed.append(endpoint)
    removed = sorted(name for name, kind in released.kind.items()
                     if kind in ("sequential", "macro") and name not in patched.netlist.cells)
    if removed:
        raise SystemExit(f"the patch removes endpoints, which this ECO does not handle: {removed[:10]}")
    if any(endpoint.startswith("port:") for endpoint in changed):
        raise SystemExit("the patch changes an output port's function, which this ECO does not handle")

    # new registers, by instance
    new_registers = sorted({endpoint.split("/")[0] for endpoint in changed
                            if endpoint.split("/")[0] not in released.netlist.cells})
    for name in new_registers:
        if patched.kind[name] != "sequential":
            raise SystemExit(f"new cell {name} is not a register")

    # routed names: the net on each released cell's output pin
    routed_output = {}
    for name, (master, pins) in routed_netlist.cells.items():
        for pin, net in pins.items():
            routed_output[(name, pin)] = routed_netlist.resolve(net)
    routed_ports = set(routed_netlist.inputs)

    def routed_net_of_leaf(key):
        if key.startswith("port:"):
            port = key[5:]
            return port if port in routed_ports else None
        if key.startswith("pin:"):
            name, pin = key[4:].rsplit("/", 1)
            return routed_output.get((name, pin))
        return None

    # structure of both netlists, and the released gate for each patched tree
    changed_nets = [patched.endpoints[endpoint] for endpoint in changed]
    patched_keys = patched.structure(changed_nets)
    released_keys = released.structure(list(released.endpoints.values()))
    released_by_key = {}
    for net, key in released_keys.items():
        if net in released.driver:
            released_by_key.setdefault(key, released.driver[net])

    # released nets by simulated value, for gates that differ in structure
    # alone; a candidate is taken only once exhaustive simulation over its
    # leaves shows it equal
    released_by_value = {}
    for net, simulated in released_values.items():
        if net in released.driver and routed_output.get(released.driver[net]) is not None:
            released_by_value.setdefault(simulated & MASK, []).append(net)
    proved = 0

    def functional_match(net):
        nonlocal proved
        candidates = released_by_value.get(patched_values[net] & MASK, [])
        if not candidates:
            return None
        leaves = support(patched, net, arguments.support_limit)
        if leaves is None:
            return None
        for candidate in candidates[:8]:
            candidate_leaves = support(released, candidate, arguments.support_limit)
            if candidate_leaves is None:
                continue
            union = leaves | candidate_leaves
            if len(union) > arguments.support_limit:
                continue
            if exhaustive_equal(patched, net, released, candidate, union):
                proved += 1
                return candidate
        return None

    # cone copy: reuse a released gate that the routed database still has
    plan_nets = {}
    plan_cells = []
    reused = set()
    new_net_count = 0
    new_cell_count = 0
    register_nets = {}

    def new_net():
        nonlocal new_net_count
        new_net_count += 1
        return f"{arguments.prefix}_net{new_net_count}"

    for name in new_registers:
        master, pins = patched.netlist.cells[name]
        for pin, net in pins.items():
            if library[master]["pins"][pin][0] == "output":
                register_nets[(name, pin)] = new_net()

    def routed_net(net):
        if net in plan_nets:
            return plan_nets[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in plan_nets:
                stack.pop()
                continue
            if current.startswith("const:"):
                plan_nets[current] = current
                stack.pop()
                continue
            if current in patched.leaf:
                key = patched.leaf[current]
                if key.startswith("const:"):
                    plan_nets[current] = key
                elif key.startswith("pin:") and tuple(key[4:].rsplit("/", 1)) in register_nets:
                    plan_nets[current] = register_nets[tuple(key[4:].rsplit("/", 1))]
                else:
                    found = routed_net_of_leaf(key)
                    if found is None:
                        raise SystemExit(f"leaf {key} is not in the routed netlist")
                    plan_nets[current] = found
                stack.pop()
                continue
            key = patched_keys.get(current)
            if key in released_by_key:
                released_name, released_pin = released_by_key[key]
                found = routed_output.get((released_name, released_pin))
                if found is not None:
                    plan_nets[current] = found
                    reused.add(released_name)
                    stack.pop()
                    continue
            if current in patched_values:
                candidate = functional_match(current)
                if candidate is not None:
                    plan_nets[current] = routed_output[released.driver[candidate]]
                    reused.add(released.driver[candidate][0])
                    stack.pop()
                    continue
            name, pin = patched.driver[current]
            master, pins = patched.netlist.cells[name]
            inputs = [input_pin for input_pin in pins if library[master]["pins"][input_pin][0] == "input"]
            missing = [patched.netlist.resolve(pins[input_pin]) for input_pin in inputs
                       if patched.netlist.resolve(pins[input_pin]) not in plan_nets]
            if missing:
                stack.extend(missing)
                continue
            cell_number = len(plan_cells) + 1
            connections = {}
            for cell_pin, cell_net in pins.items():
                cell_net = patched.netlist.resolve(cell_net)
                if library[master]["pins"][cell_pin][0] == "input":
                    connections[cell_pin] = plan_nets[cell_net]
            outputs = {}
            for cell_pin, cell_net in pins.items():
                cell_net = patched.netlist.resolve(cell_net)
                if library[master]["pins"][cell_pin][0] == "output":
                    outputs[cell_pin] = new_net()
                    plan_nets[cell_net] = outputs[cell_pin]
            connections.update(outputs)
            plan_cells.append((f"{arguments.prefix}_cell{cell_number}", master, name, connections))
            stack.pop()
        return plan_nets[net]

    reconnect = []
    for endpoint in changed:
        if endpoint in arguments.drop:
            continue
        net = routed_net(patched.endpoints[endpoint])
        name, pin = endpoint.rsplit("/", 1)
        reconnect.append((name, pin, net))

    registers = []
    clock_groups = {}
    for name in new_registers:
        master, pins = patched.netlist.cells[name]
        clock_net = patched.netlist.resolve(pins["CLK"])
        if clock_net not in clock_groups:
            siblings = sorted(other for other, (other_master, other_pins) in patched.netlist.cells.items()
                              if other in released.netlist.cells and other not in new_registers
                              and patched.kind.get(other) == "sequential"
                              and re.match(r"(DFF|SDF)", other_master)
                              and patched.netlist.resolve(other_pins.get("CLK", "")) == clock_net)
            if not siblings:
                raise SystemExit(f"register {name} shares its clock with no released register")
            clock_groups[clock_net] = (f"clock{len(clock_groups) + 1}", siblings)
        outputs = {pin: net for (register, pin), net in register_nets.items() if register == name}
        registers.append((name, master, outputs, clock_groups[clock_net][0]))

    # constants used by the copy
    constants = sorted({net for net in plan_nets.values() if net.startswith("const:")})

    with open(arguments.plan, "w") as handle:
        handle.write(f"# generated by scripts/eco_cones.py from {arguments.patched} and {arguments.routed}\n")
        for constant in constants:
            handle.write(f"constant {constant}\n")
        for group, siblings in clock_groups.values():
            handle.write(f"clock {group} {{{' '.join('{' + sibling + '}' for sibling in siblings)}}}\n")
        for name, master, outputs, group in registers:
            pins = " ".join(f"{pin} {net}" for pin, net in sorted(outputs.items()))
            handle.write(f"register {{{name}}} {master} {{{pins}}} {group}\n")
        for name, master, source, connections in plan_cells:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            handle.write(f"cell {name} {master} {{{pins}}}\n")
        for name, pin, net in reconnect:
            handle.write(f"connect {{{name}}} {pin} {{{net}}}\n")

    # The plan applied to the routed netlist must give the patched netlist's
    # function at every input, under values of another seed.
    result = Netlist(arguments.routed)
    for name, master, outputs, group in registers:
        drive, vt = re.match(r"DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$", master).groups()
        result.cells[name] = (f"SDFHx{drive}_ASAP7_75t_{vt}", dict(outputs))
    for name, master, source, connections in plan_cells:
        result.cells[name] = (master, dict(connections))
    for constant in constants:
        result.cells[f"{arguments.prefix}_tie{constant[-1]}"] = (
            "TIEHIx1_ASAP7_75t_R" if constant.endswith("1") else "TIELOx1_ASAP7_75t_R",
            {"H" if constant.endswith("1") else "L": constant})
    for name, pin, net in reconnect:
        result.cells[name][1][pin] = net
    result_graph = Graph(result, library)
    check_value = leaf_values(arguments.verify_seed)
    compared = [endpoint for endpoint in patched.endpoints
                if not any(fnmatch.fnmatchcase(endpoint, f"port:{pattern}") for pattern in arguments.inserted)]
    expected = patched.evaluate([patched.endpoints[endpoint] for endpoint in compared], check_value)
    missing = [endpoint for endpoint in compared if endpoint not in result_graph.endpoints]
    if missing:
        raise SystemExit(f"FAIL: the patched routed netlist lacks inputs {missing[:10]}")
    found = result_graph.evaluate([result_graph.endpoints[endpoint] for endpoint in compared], check_value)
    differing = [endpoint for endpoint in compared
                 if expected[patched.endpoints[endpoint]] != found[result_graph.endpoints[endpoint]]]
    if differing:
        raise SystemExit(f"FAIL: with the plan, {len(differing)} inputs of the routed netlist differ "
                         f"from the patched netlist: {differing[:10]}")
    print(f"the plan gives the patched function at all {len(compared)} inputs (seed {arguments.verify_seed})")

    report = {
        "endpoints": len(patched.endpoints),
        "changed_endpoints": changed,
        "new_registers": new_registers,
        "cells_copied": len(plan_cells),
        "released_gates_reused": len(reused),
        "reused_by_exhaustive_simulation": proved,
        "cells_by_master": dict(sorted(defaultdict(int, {
            master: sum(1 for cell in plan_cells if cell[1] == master) for master in {cell[1] for cell in plan_cells}
        }).items())),
        "words_simulated": WORDS,
    }
    Path(arguments.report).write_text(json.dumps(report, indent=1) + "\n")
    print(f"{len(changed)} endpoints changed, {len(new_registers)} new registers, "
          f"{len(plan_cells)} cells copied, {len(reused)} released gates reused")


if __name__ == "__main__":
    sys.exit(main())
