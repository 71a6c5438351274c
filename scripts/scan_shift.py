#!/usr/bin/env python3
"""Shift patterns through every scan chain of the stitched netlist and check
what comes out of each scan_out."""

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 16
VT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]


class CheckError(Exception):
    pass


def parse_chains(path):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6 or fields[0] != "chain" or not fields[1].isdigit() or not fields[3].isdigit():
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        chains.append({
            "index": int(fields[1]),
            "clock": fields[2],
            "length": int(fields[3]),
            "first": fields[4].replace("\\", ""),
            "last": fields[5].replace("\\", ""),
        })
    if sorted(chain["index"] for chain in chains) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {[chain['index'] for chain in chains]}, not 0 to {CHAINS - 1}")
    return sorted(chains, key=lambda chain: chain["index"])


# cell models

def split_models(text):
    modules = {}
    primitives = {}
    for match in re.finditer(r"^\s*(module|primitive)\s+(\w+)(.*?)^\s*end\1\b", text, re.S | re.M):
        kind, name = match.group(1), match.group(2)
        (modules if kind == "module" else primitives)[name] = match.group(0).strip()
    return modules, primitives


def port_directions(module_text):
    directions = {}
    for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", module_text, re.M):
        for name in names.split(","):
            directions[name.strip()] = kind
    return directions


def load_kit(kit_dir):
    modules = {}
    primitives = {}
    for name in KIT_MODELS:
        path = kit_dir / name
        if not path.is_file():
            raise CheckError(f"cell model {path} is missing")
        found_modules, found_primitives = split_models(path.read_text())
        modules.update(found_modules)
        primitives.update(found_primitives)
    return modules, primitives


# The kit has models of the regular Vt cells only, so the low and super-low
# Vt cells take a renamed copy of their regular twin.
def write_cell_models(masters, kit_modules, primitives, path):
    parts = [text for text in primitives.values()]
    directions = {}
    missing = []
    for master in sorted(masters):
        match = VT_SUFFIX.match(master)
        regular = match.group(1) + "R" if match else master
        if regular not in kit_modules:
            missing.append(master)
            continue
        text = re.sub(r"^(\s*module\s+)" + re.escape(regular) + r"\b", r"\g<1>" + master, kit_modules[regular])
        parts.append("`celldefine\n" + text + "\n`endcelldefine")
        directions[master] = port_directions(text)
    if missing:
        raise CheckError(f"no cell model for {', '.join(missing)}")
    path.write_text("`timescale 1ns/10ps\n\n" + "\n\n".join(parts) + "\n")
    return directions


# netlist

def strip_name(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


# statements of the module, with escaped names kept whole
def split_statements(text):
    statements = []
    current = []
    position = 0
    length = len(text)
    while position < length:
        character = text[position]
        if character == "\\":
            end = position
            while end < length and not text[end].isspace():
                end += 1
            current.append(text[position:end] + " ")
            position = end
            continue
        if character == "/" and text.startswith("//", position):
            position = text.find("\n", position)
            position = length if position < 0 else position
            continue
        if character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
        position += 1
    if "".join(current).strip() not in ("", "endmodule"):
        raise CheckError("netlist ends inside a statement")
    return statements


def parse_connections(body):
    pins = {}
    position = 0
    while True:
        position = body.find(".", position)
        if position < 0:
            return pins
        match = re.compile(r"\.(\w+)\s*\(").match(body, position)
        if not match:
            raise CheckError(f"unparsed connection near: {body[position:position + 60]}")
        depth = 1
        cursor = match.end()
        start = cursor
        while depth:
            if cursor >= len(body):
                raise CheckError(f"unbalanced connection near: {body[position:position + 60]}")
            character = body[cursor]
            if character == "\\":
                while cursor < len(body) and not body[cursor].isspace():
                    cursor += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            cursor += 1
        pins[match.group(1)] = body[start:cursor - 1].strip()
        position = cursor


def parse_netlist(path):
    text = path.read_text()
    header = re.search(r"^\s*module\s+fold_engine\b", text, re.M)
    if not header:
        raise CheckError(f"{path} holds no module fold_engine")
    instances = {}
    assigns = {}
    ports = {}
    for statement in split_statements(text[header.end():]):
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            for name in re.sub(r"\[[^]]*\]", "", words[1]).split(","):
                ports[strip_name(name)] = keyword
            continue
        if keyword in ("wire", "endmodule") or statement.startswith("("):
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise CheckError(f"unparsed assign: {statement[:80]}")
            assigns[strip_name(match.group(1))] = strip_name(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise CheckError(f"unparsed statement: {statement[:80]}")
        connections = parse_connections(match.group(3))
        instances[strip_name(match.group(2))] = (match.group(1), {pin: strip_name(net) for pin, net in connections.items()})
    return ports, instances, assigns


def connection_span(text, instance, pin):
    match = re.search(r"\s\\?" + re.escape(instance) + r"\s*\(", text)
    if not match:
        raise CheckError(f"instance {instance} not found in the netlist text")
    end = text.index(";", match.end())
    pin_match = re.compile(r"\.%s\s*\(" % pin).search(text, match.end(), end)
    if not pin_match:
        raise CheckError(f"{instance} has no pin {pin} in the netlist text")
    depth = 1
    cursor = pin_match.end()
    while depth:
        if text[cursor] == "\\":
            while not text[cursor].isspace():
                cursor += 1
            continue
        depth += {"(": 1, ")": -1}.get(text[cursor], 0)
        cursor += 1
    return pin_match.end(), cursor - 1


# self-test: the middle flop of the chain takes the shift input of the flop
# ahead of it, so the chain is one flop short
def break_link(netlist_path, chain, flops, build):
    text = netlist_path.read_text()
    position = len(flops) // 2
    target = flops[position]
    source_start, source_end = connection_span(text, flops[position - 1], "SI")
    source_net = text[source_start:source_end]
    target_start, target_end = connection_span(text, target, "SI")
    broken = text[:target_start] + source_net + text[target_end:]
    broken_path = build / "fold_engine_broken.v"
    broken_path.write_text(broken)
    print(f"self-test: chain {chain} flop {position} ({target}) now shifts from {source_net.strip()}")
    return broken_path


def net_drivers(instances, directions):
    drivers = {}
    for name, (master, pins) in instances.items():
        cell_directions = directions.get(master)
        if cell_directions is None:
            continue
        for pin, net in pins.items():
            if cell_directions.get(pin) == "output":
                drivers[net] = (name, pin)
    return drivers


# back from scan_out to scan_in, through buffers, inverters and the output gate
def trace_chain(index, instances, assigns, drivers, ports):
    flops = []
    inverters = 0

    def driver_of(net):
        seen = set()
        while net not in drivers and net in assigns and net not in seen:
            seen.add(net)
            net = assigns[net]
        return net, drivers.get(net)

    def reaches_scan_enable(net):
        inverted = False
        for _ in range(64):
            net, driver = driver_of(net)
            if net == "scan_en":
                return not inverted
            if driver is None:
                return False
            master, pins = instances[driver[0]]
            if master.startswith(("INV", "CKINV")):
                inverted = not inverted
            elif not master.startswith(("BUF", "HB")):
                return False
            net = pins["A"]
        return False

    net = f"scan_out[{index}]"
    gated = False
    for _ in range(200000):
        net, driver = driver_of(net)
        if driver is None:
            if net == f"scan_in[{index}]":
                flops.reverse()
                return flops, inverters
            kind = "port " if net in ports else "net "
            raise CheckError(f"chain {index} reaches {kind}{net}, not scan_in[{index}]")
        name, pin = driver
        master, pins = instances[name]
        if master.startswith("SDFH") and pin == "QN":
            flops.append(name)
            net = pins["SI"]
        elif master.startswith(("BUF", "HB")):
            net = pins["A"]
        elif master.startswith(("INV", "CKINV")):
            inverters += 1
            net = pins["A"]
        elif master.startswith("AND2") and not flops and not gated:
            inputs = [pins["A"], pins["B"]]
            enables = [reaches_scan_enable(input_net) for input_net in inputs]
            if enables.count(True) != 1:
                raise CheckError(f"chain {index}: {name} ahead of scan_out is no gate on scan_en")
            net = inputs[enables.index(False)]
            gated = True
        else:
            raise CheckError(f"chain {index} reaches {master} {name} (pin {pin}), not a scan flop")
        if not gated and flops:
            raise CheckError(f"chain {index}: scan_out is not gated by scan_en")
    raise CheckError(f"chain {index} does not end")


# patterns

# a walking one, alternating and random bits, each as long as the longest chain
def chain_stimulus(length_max, seed, index):
    draw = random.Random(seed * 1000 + index)
    walking = [1] + [0] * length_max
    alternating = [(position + index) % 2 for position in range(length_max)]
    randoms = [draw.getrandbits(1) for _ in range(length_max)]
    return walking + alternating + randoms


def run(arguments):
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    netlist_path = Path(arguments.netlist)
    if not netlist_path.is_file():
        raise CheckError(f"netlist {netlist_path} is missing")
    ports, instances, assigns = parse_netlist(netlist_path)
    for port in ("scan_en", "test_mode", "scan_clk", "scan_in", "scan_out"):
        if port not in ports:
            raise CheckError(f"netlist has no port {port}")

    # models for every cell that the netlist holds
    macro_paths = [Path(path) for path in arguments.macro]
    macro_names = set()
    macro_directions = {}
    for path in macro_paths:
        if not path.is_file():
            raise CheckError(f"macro model {path} is missing")
        for name in split_models(path.read_text())[0]:
            macro_names.add(name)
            macro_directions[name] = {}
    masters = {master for master, _ in instances.values()} - macro_names
    kit_modules, primitives = load_kit(Path(arguments.cells))
    cells_path = build / "cells.v"
    directions = write_cell_models(masters, kit_modules, primitives, cells_path)
    directions.update(macro_directions)
    if arguments.models_only:
        print(f"wrote {cells_path} with {len(masters)} cells")
        return 0
    chains = parse_chains(Path(arguments.chains))

    # chains as stitched, against the stitcher's list
    drivers = net_drivers(instances, directions)
    if arguments.break_chain is not None:
        flops, _ = trace_chain(arguments.break_chain, instances, assigns, drivers, ports)
        netlist_path = break_link(netlist_path, arguments.break_chain, flops, build)
        ports, instances, assigns = parse_netlist(netlist_path)
        drivers = net_drivers(instances, directions)
    problems = {}
    parities = {}
    used = set(Path(arguments.spares_used).read_text().split()) if arguments.spares_used else set()
    flop_count = sum(1 for name, (master, _) in instances.items()
                     if master.startswith("SDFH") and (not name.startswith("spare_") or name in used))
    traced_total = 0
    for chain in chains:
        index = chain["index"]
        try:
            flops, inverters = trace_chain(index, instances, assigns, drivers, ports)
        except CheckError as error:
            problems.setdefault(index, []).append(str(error))
            parities[index] = chain["length"] % 2
            continue
        traced_total += len(flops)
        parities[index] = (len(flops) + inverters) % 2
        chain["traced"] = len(flops)
        chain["inverters"] = inverters
        if len(flops) != chain["length"]:
            problems.setdefault(index, []).append(f"netlist chain holds {len(flops)} flops, the list {chain['length']}")
        if flops and (flops[0] != chain["first"] or flops[-1] != chain["last"]):
            problems.setdefault(index, []).append(f"netlist chain runs {flops[0]} to {flops[-1]}")

    # stimulus, one word of scan_in per shift edge
    length_max = max(chain["length"] for chain in chains)
    streams = [chain_stimulus(length_max, arguments.seed, chain["index"]) for chain in chains]
    cycles = len(streams[0]) + length_max
    words = []
    for cycle in range(cycles):
        word = 0
        for chain, stream in zip(chains, streams):
            bit = stream[cycle] if cycle < len(stream) else 0
            word |= bit << chain["index"]
        words.append(f"{word:04x}")
    stimulus_path = build / "stimulus.hex"
    stimulus_path.write_text("\n".join(words) + "\n")

    files_path = build / "files.f"
    files_path.write_text("\n".join(str(Path(path).resolve()) for path in
                                    [cells_path, *macro_paths, netlist_path, Path(arguments.harness)]) + "\n")
    response_path = build / "response.txt"
    if response_path.exists():
        response_path.unlink()

    prepared = time.monotonic()
    command = shlex.split(arguments.sim) + [
        "-f", str(files_path), "--top", "scan_tb", "--seed", str(arguments.seed),
        f"+cycles={cycles}", f"+stimulus={stimulus_path.resolve()}", f"+response={response_path.resolve()}",
    ]
    log_path = build / "sim.log"
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation ran over {arguments.timeout} s, see {log_path}")
    simulated = time.monotonic()
    if result.returncode != 0:
        raise CheckError(f"simulation exited with {result.returncode}, see {log_path}")
    if not response_path.is_file():
        raise CheckError(f"simulation wrote no {response_path}")

    # responses against the expected streams
    samples = {}
    idle = None
    for number, line in enumerate(response_path.read_text().splitlines(), 1):
        match = re.fullmatch(r"(\d+|idle) ([01xXzZ]{%d})" % CHAINS, line.strip())
        if not match:
            raise CheckError(f"{response_path}:{number}: unparsed line: {line}")
        if match.group(1) == "idle":
            idle = match.group(2)
        else:
            samples[int(match.group(1))] = match.group(2)
    if sorted(samples) != list(range(cycles)) or idle is None:
        raise CheckError(f"{response_path} holds {len(samples)} of {cycles} samples"
                         + ("" if idle is not None else " and no idle sample"))

    for chain, stream in zip(chains, streams):
        index = chain["index"]
        length = chain["length"]
        column = CHAINS - 1 - index
        misses = []
        for cycle in range(length, cycles):
            source = cycle - length
            expected = str((stream[source] if source < len(stream) else 0) ^ parities[index])
            seen = samples[cycle][column].lower()
            if seen != expected:
                misses.append((cycle, expected, seen))
        if misses:
            cycle, expected, seen = misses[0]
            problems.setdefault(index, []).append(
                f"{len(misses)} of {cycles - length} shifted bits wrong, first at edge {cycle} "
                f"(expected {expected}, saw {seen})")
        if idle[column] != "0":
            problems.setdefault(index, []).append(f"scan_out is {idle[column]} with scan_en low")

    # report
    finished = time.monotonic()
    lines = [f"netlist {netlist_path}", f"scan flops {flop_count}, on chains {traced_total}",
             f"shift edges {cycles}, seed {arguments.seed}", ""]
    lines.append(f"{'chain':>5}  {'clock':<9} {'length':>6} {'inverting':>9}  result")
    for chain in chains:
        index = chain["index"]
        result_text = "pass" if index not in problems else "FAIL: " + "; ".join(problems[index])
        lines.append(f"{index:>5}  {chain['clock']:<9} {chain['length']:>6} {'yes' if parities[index] else 'no':>9}  {result_text}")
    if traced_total != flop_count:
        lines.append(f"FAIL: {flop_count - traced_total} of {flop_count} scan flops are on no chain that traces through")
    lines.append("")
    lines.append(f"time: preparation {prepared - started:.1f} s, simulation {simulated - prepared:.1f} s, "
                 f"check {finished - simulated:.1f} s")
    failed = [chain for chain in chains if chain["index"] in problems]
    if failed or traced_total != flop_count:
        names = ", ".join(f"chain {chain['index']} ({chain['first']} to {chain['last']})" for chain in failed)
        lines.append(f"FAIL: {len(failed)} of {CHAINS} chains" + (f": {names}" if names else ""))
    else:
        lines.append(f"PASS: all {CHAINS} chains shift")
    report = "\n".join(lines) + "\n"
    (build / "scan_check.txt").write_text(report)
    sys.stdout.write(report)
    return 1 if failed or traced_total != flop_count else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--harness", default="tests/scan/scan_tb.sv")
    parser.add_argument("--sim", help="simulator command")
    parser.add_argument("--build", default="build/scan")
    parser.add_argument("--spares-used", help="file of the spare cells that an ECO connected, whose flops are on chains")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="self-test: run on a copy of the netlist with one link of CHAIN broken")
    parser.add_argument("--models-only", action="store_true", help="write the cell models of the netlist and stop")
    arguments = parser.parse_args()
    if not arguments.models_only and (arguments.chains is None or arguments.sim is None):
        parser.error("--chains and --sim are needed to shift")
    try:
        return run(arguments)
    except (CheckError, OSError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
