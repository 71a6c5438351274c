#!/usr/bin/env python3
"""Copy of an RTL file in which each clock gate is the load enable it stands for.

The proofs run on one clock. A register group clocked by a clock_gate loads on
exactly the edges where the gate's enable is high, so for the proof the gate is
removed and its always_ff block is clocked by the gate's clock under that
enable. Any other use of a gated clock is an error.
"""
import re
import sys


def port_map(body):
    ports = {}
    position = 0
    while True:
        match = re.compile(r"\.(\w+)\s*\(").search(body, position)
        if not match:
            return ports
        depth = 1
        index = match.end()
        while depth:
            if index >= len(body):
                raise SystemExit(f"unbalanced port {match.group(1)}")
            depth += {"(": 1, ")": -1}.get(body[index], 0)
            index += 1
        ports[match.group(1)] = " ".join(body[match.end():index - 1].split())
        position = index


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: ungate.py FILE")
    text = open(sys.argv[1]).read()
    gates = list(re.finditer(r"^[ \t]*clock_gate\s+(\w+)\s*\((.*?)\);[ \t]*\n", text, re.S | re.M))
    if not gates:
        raise SystemExit(f"{sys.argv[1]}: no clock gate")
    for gate in reversed(gates):
        ports = port_map(gate.group(2))
        if set(ports) != {"clk", "enable", "test_enable", "gated_clk"}:
            raise SystemExit(f"{gate.group(1)}: ports {sorted(ports)}")
        gated = ports["gated_clk"]
        text = text[:gate.start()] + text[gate.end():]
        declaration = re.compile(rf"^[ \t]*logic\s+{re.escape(gated)}\s*;[ \t]*\n", re.M)
        text, found = declaration.subn("", text)
        if found != 1:
            raise SystemExit(f"{gate.group(1)}: {found} declarations of {gated}")
        block = re.compile(rf"always_ff\s*@\(\s*posedge\s+{re.escape(gated)}\s*\)\s*begin")
        text, found = block.subn(f"always_ff @(posedge {ports['clk']}) if ({ports['enable']}) begin", text)
        if found == 0:
            raise SystemExit(f"{gate.group(1)}: no always_ff block on {gated}")
        if re.search(rf"\b{re.escape(gated)}\b", text):
            raise SystemExit(f"{gate.group(1)}: {gated} is used outside its always_ff blocks")
    sys.stdout.write(text)


main()
