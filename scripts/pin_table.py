#!/usr/bin/env python3
"""Table of a block's LEF abstract: its outline, and every pin's direction, use and port shapes."""

import argparse
import hashlib
import re
import shlex
import sys
from decimal import Decimal
from fractions import Fraction
from pathlib import Path

COLUMNS = ["pin", "direction", "use", "layer", "x1", "y1", "x2", "y2"]
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK")


class Unreadable(Exception):
    pass


def port_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def number(text, where):
    try:
        return Fraction(text)
    except ValueError:
        raise Unreadable(f"{where}: {text!r} is not a number") from None


# LEF abstract
def read_abstract(path):
    """Macro name, database units per um, size and {pin: [direction, use, [(layer, x1, y1, x2, y2)]]}.

    Lengths are exact fractions of a um. A statement this reader does not know
    inside a pin stops it, since a shape it skipped would never be compared.
    """
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"no file {path}")
    lines = path.read_text().splitlines()
    if not any(line.strip() for line in lines):
        raise Unreadable(f"{path} is empty")

    units = None
    macro = None
    size = None
    pins = {}
    pin = None
    in_port = False
    in_obstruction = False
    layer = None
    for number_of_line, line in enumerate(lines, 1):
        where = f"{path}:{number_of_line}"
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]

        # header and other macros' bodies
        if macro is None or macro == "":
            if keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
                units = int(words[2])
            elif keyword == "MACRO":
                if macro == "":
                    raise Unreadable(f"{where}: a second MACRO, this reader takes one block")
                macro = words[1]
            elif keyword == "END" and words[1:2] == ["LIBRARY"]:
                break
            continue

        # obstructions are not compared
        if in_obstruction:
            if words == ["END"]:
                in_obstruction = False
            continue

        # pin bodies
        if pin is not None:
            if in_port:
                if keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT" and len(words) == 6 and words[5] == ";":
                    if layer is None:
                        raise Unreadable(f"{where}: RECT before any LAYER in pin {pin}")
                    corners = [number(word, where) for word in words[1:5]]
                    x1, x2 = sorted(corners[0::2])
                    y1, y2 = sorted(corners[1::2])
                    pins[pin][2].append((layer, x1, y1, x2, y2))
                elif words == ["END"]:
                    in_port = False
                else:
                    raise Unreadable(f"{where}: unread statement {line.strip()!r} in a port of pin {pin}")
            elif keyword == "DIRECTION":
                pins[pin][0] = words[1]
            elif keyword == "USE":
                pins[pin][1] = words[1]
            elif keyword == "PORT":
                in_port = True
                layer = None
            elif keyword == "END" and words[1:2] == [pin]:
                pin = None
            else:
                raise Unreadable(f"{where}: unread statement {line.strip()!r} in pin {pin}")
            continue

        # macro body
        if keyword == "PIN":
            pin = words[1]
            if pin in pins:
                raise Unreadable(f"{where}: pin {pin} twice")
            pins[pin] = ["", "SIGNAL", []]
        elif keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
            size = (number(words[1], where), number(words[3], where))
        elif keyword == "ORIGIN":
            if any(number(word, where) for word in words[1:3]):
                raise Unreadable(f"{where}: ORIGIN {words[1]} {words[2]}, this reader takes the origin at 0 0")
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "END" and words[1:2] == [macro]:
            macro_name = macro
            macro = ""
        elif keyword not in MACRO_STATEMENTS:
            raise Unreadable(f"{where}: unread statement {line.strip()!r} in macro {macro}")

    if macro is None:
        raise Unreadable(f"{path}: no MACRO")
    if macro != "":
        raise Unreadable(f"{path}: macro {macro} has no END")
    if units is None:
        raise Unreadable(f"{path}: no DATABASE MICRONS")
    if size is None:
        raise Unreadable(f"{path}: macro {macro_name} has no SIZE")
    if not pins:
        raise Unreadable(f"{path}: macro {macro_name} has no pins")
    values = list(size) + [value for direction, use, shapes in pins.values() for shape in shapes for value in shape[1:]]
    off_grid = [value for value in values if (value * units).denominator != 1]
    if off_grid:
        raise Unreadable(f"{path}: {len(off_grid)} of its lengths lie off the grid of {units} per um, first {float(off_grid[0])}")
    return macro_name, units, size, pins


# text forms
def decimals(units):
    places = 0
    while (10 ** places) % units:
        places += 1
    return places


def length(value, units):
    return str(Decimal(int(value * units)) / Decimal(units))


def fixed(value, units):
    return f"{Decimal(int(value * units)) / Decimal(units):.{decimals(units)}f}"


def shape_text(shape, units):
    layer, x1, y1, x2, y2 = shape
    return f"{layer} {length(x2 - x1, units)} x {length(y2 - y1, units)} um at ({length(x1, units)}, {length(y1, units)})"


# table
def write_table(out, title, macro, units, size, pins):
    rows = [COLUMNS]
    for name in sorted(pins, key=port_key):
        direction, use, shapes = pins[name]
        for layer, *corners in sorted(shapes) or [("-", None, None, None, None)]:
            values = [fixed(value, units) if value is not None else "-" for value in corners]
            rows.append([name, direction.lower() or "-", use.lower(), layer] + values)
    widths = [max(len(row[column]) for row in rows) for column in range(len(COLUMNS))]
    lines = [f"# {line}" for line in title]
    lines.append(f"macro {macro} size {length(size[0], units)} {length(size[1], units)} units {units}")
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    Path(out).write_text("\n".join(lines) + "\n")


def read_table(path):
    """The same tuple as read_abstract, from a table that write_table made."""
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"no table {path}")
    lines = [(number_of_line, line.split()) for number_of_line, line in enumerate(path.read_text().splitlines(), 1)
             if line.strip() and not line.startswith("#")]
    if len(lines) < 3:
        raise Unreadable(f"{path}: no macro line, header and rows")
    head = lines[0][1]
    if len(head) != 7 or head[0] != "macro" or head[2] != "size" or head[5] != "units":
        raise Unreadable(f"{path}:{lines[0][0]}: not a macro line")
    macro = head[1]
    units = int(head[6])
    size = (number(head[3], path), number(head[4], path))
    if lines[1][1] != COLUMNS:
        raise Unreadable(f"{path}:{lines[1][0]}: header is not {' '.join(COLUMNS)}")
    pins = {}
    for number_of_line, words in lines[2:]:
        where = f"{path}:{number_of_line}"
        if len(words) != len(COLUMNS):
            raise Unreadable(f"{where}: {len(words)} columns, not {len(COLUMNS)}")
        name, direction, use, layer = words[:4]
        pin = pins.setdefault(name, [direction.upper() if direction != "-" else "", use.upper(), []])
        if pin[:2] != [direction.upper() if direction != "-" else "", use.upper()]:
            raise Unreadable(f"{where}: pin {name} with a second direction or use")
        if layer != "-":
            pin[2].append((layer,) + tuple(number(word, where) for word in words[4:]))
    return macro, units, size, pins


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path, help="the abstract")
    parser.add_argument("--source", required=True, help="what the abstract is, for the table's first line")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        macro, units, size, pins = read_abstract(args.lef)
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    shapes = sum(len(pin[2]) for pin in pins.values())
    write_table(args.out, [
        f"pins of {macro} in {args.source}, written by scripts/pin_table.py from {args.lef} "
        f"(sha256 {digest(args.lef)}); remake with: python3 scripts/pin_table.py {shlex.quote(str(args.lef))} "
        f"--source {shlex.quote(args.source)} --out {shlex.quote(str(args.out))}",
        f"{len(pins)} pins, {shapes} port shapes; lengths in um from the block's origin, "
        f"x1 y1 the lower left and x2 y2 the upper right corner of each rectangle"], macro, units, size, pins)
    print(f"{args.out}: {len(pins)} pins, {shapes} port shapes of {macro}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
