#!/usr/bin/env python3
"""Hold a LEF abstract's outline and pins to a pin table: every pin at the same layer, place and size."""

import argparse
import math
import sys
from decimal import Decimal
from fractions import Fraction
from pathlib import Path

import pin_table

ROOT = Path(__file__).resolve().parent.parent


def centre(shape):
    _, x1, y1, x2, y2 = shape
    return (x1 + x2) / 2, (y1 + y2) / 2


def edge_of(size, shape):
    x, y = centre(shape)
    gaps = {"west": x, "east": size[0] - x, "south": y, "north": size[1] - y}
    return min(gaps, key=gaps.get)


def signed(value, units):
    text = pin_table.length(value, units)
    return text if text.startswith("-") else f"+{text}"


def shape_change(name, before, after, units):
    """One line for a shape that moved, changed size or changed layer."""
    changes = []
    if before[0] != after[0]:
        changes.append(f"layer {before[0]} to {after[0]}")
    sizes = [(shape[3] - shape[1], shape[4] - shape[2]) for shape in (before, after)]
    if sizes[0] != sizes[1]:
        changes.append(f"size {pin_table.length(sizes[0][0], units)} x {pin_table.length(sizes[0][1], units)} um to "
                       f"{pin_table.length(sizes[1][0], units)} x {pin_table.length(sizes[1][1], units)} um")
    (x_before, y_before), (x_after, y_after) = centre(before), centre(after)
    moves = [f"{signed(after_value - before_value, units)} um in {axis}"
             for axis, before_value, after_value in (("x", x_before, x_after), ("y", y_before, y_after))
             if after_value != before_value]
    if moves:
        changes.append("moved " + " and ".join(moves))
    return (f"pin {name}: {', '.join(changes)} "
            f"(table {pin_table.shape_text(before, units)}, LEF {pin_table.shape_text(after, units)})")


def compare(table, abstract):
    """Differences between the table's outline and pins and the abstract's, one line each."""
    table_macro, table_units, table_size, table_pins = table
    macro, units, size, pins = abstract
    # a grid common to both prints every length exactly
    units = math.lcm(units, table_units)
    misses = []
    if macro != table_macro:
        misses.append(f"macro {macro} in the LEF, {table_macro} in the table")
    if size != table_size:
        misses.append(f"outline {pin_table.length(size[0], units)} x {pin_table.length(size[1], units)} um in the LEF, "
                      f"{pin_table.length(table_size[0], units)} x {pin_table.length(table_size[1], units)} um in the table")

    for name in sorted(set(table_pins) ^ set(pins), key=pin_table.port_key):
        where = "table" if name in table_pins else "LEF"
        direction, use, shapes = (table_pins if name in table_pins else pins)[name]
        misses.append(f"pin {name} ({direction.lower()}, {', '.join(pin_table.shape_text(shape, units) for shape in shapes)}) "
                      f"is in the {where} alone")

    for name in sorted(set(table_pins) & set(pins), key=pin_table.port_key):
        table_direction, table_use, table_shapes = table_pins[name]
        direction, use, shapes = pins[name]
        if direction != table_direction:
            misses.append(f"pin {name}: direction {table_direction.lower()} in the table, {direction.lower()} in the LEF")
        if use != table_use:
            misses.append(f"pin {name}: use {table_use.lower()} in the table, {use.lower()} in the LEF")
        lost = sorted(set(table_shapes) - set(shapes))
        found = sorted(set(shapes) - set(table_shapes))
        if len(table_shapes) != len(set(table_shapes)) or len(shapes) != len(set(shapes)):
            misses.append(f"pin {name}: a shape given twice ({len(table_shapes)} shapes in the table, {len(shapes)} in the LEF)")
        if len(lost) == len(found):
            misses += [shape_change(name, before, after, units) for before, after in zip(lost, found)]
        else:
            misses += [f"pin {name}: {pin_table.shape_text(shape, units)} in the table alone" for shape in lost]
            misses += [f"pin {name}: {pin_table.shape_text(shape, units)} in the LEF alone" for shape in found]
    return misses


def write_moved_copy(lef, out, moved, distance):
    """A copy of the abstract with one pin's shapes moved along its edge, for the selftest."""
    _, units, size, pins = pin_table.read_abstract(lef)
    if moved not in pins or not pins[moved][2]:
        raise pin_table.Unreadable(f"{lef}: no pin {moved} with a shape")
    axis = 2 if edge_of(size, pins[moved][2][0]) in ("west", "east") else 1
    lines = []
    inside = False
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if words[:2] == ["PIN", moved]:
            inside = True
        elif words[:2] == ["END", moved]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            corners = [Fraction(word) for word in words[1:5]]
            corners[axis - 1] += distance
            corners[axis + 1] += distance
            line = line[:line.index("RECT")] + "RECT  " + " ".join(pin_table.length(value, units) for value in corners) + " ;"
        lines.append(line)
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"{out}: {moved} moved {signed(distance, units)} um in {'xy'[axis - 1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path, help="the abstract to check")
    parser.add_argument("--table", type=Path, default=ROOT / "tests/cases/release_1_3_pins.txt")
    parser.add_argument("--moved-copy", type=Path, help="write this copy of the LEF with --move-pin moved, and stop")
    parser.add_argument("--move-pin", help="pin to move in the copy")
    parser.add_argument("--distance", type=Decimal, help="um along the pin's edge")
    args = parser.parse_args()
    if args.moved_copy and (args.move_pin is None or args.distance is None):
        parser.error("--moved-copy needs --move-pin and --distance")

    try:
        if args.moved_copy:
            write_moved_copy(args.lef, args.moved_copy, args.move_pin, Fraction(args.distance))
            return 0
        table = pin_table.read_table(args.table)
        abstract = pin_table.read_abstract(args.lef)
    except (pin_table.Unreadable, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1

    misses = compare(table, abstract)
    for miss in misses:
        print(f"FAIL: {miss}")
    macro, units, size, pins = abstract
    shapes = sum(len(pin[2]) for pin in pins.values())
    if misses:
        print(f"{len(misses)} difference{'' if len(misses) == 1 else 's'} between {args.lef} and {args.table}")
        return 1
    print(f"PASS: {args.lef} holds the outline {pin_table.length(size[0], units)} x {pin_table.length(size[1], units)} um "
          f"and all {len(pins)} pins ({shapes} port shapes) of {args.table}, each at the same layer, place and size")
    return 0


if __name__ == "__main__":
    sys.exit(main())
