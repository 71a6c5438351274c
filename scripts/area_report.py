#!/usr/bin/env python3
"""Hold the routed fold_engine DEF to the targets on hold buffers and threshold voltage."""

import argparse
import sys
from pathlib import Path

from check_floorplan import lef_sizes, read_def, utilization

HOLD_SHARE_LIMIT = 7.0   # percent of cell area
SLVT_SHARE_LIMIT = 35.0  # percent of cells
PHYSICAL = ("TAPCELL", "DECAP", "FILLER")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed DEF")
    args = parser.parse_args()

    sizes = lef_sizes()
    _, rows, components, _, _ = read_def(args.routed)
    unknown = sorted({c[0] for c in components.values() if c[0] not in sizes})
    if unknown:
        print(f"FAIL: masters without a LEF size: {', '.join(unknown[:5])}", file=sys.stderr)
        return 2
    if any(c[1] is None for c in components.values()):
        print("FAIL: the DEF has unplaced cells", file=sys.stderr)
        return 2

    cells = {n: c for n, c in components.items() if sizes[c[0]][2] != "BLOCK" and not c[0].startswith(PHYSICAL)}
    if not cells:
        print("FAIL: the DEF has no cells", file=sys.stderr)
        return 2
    area = {n: sizes[c[0]][0] * sizes[c[0]][1] for n, c in cells.items()}
    cell_area = sum(area.values())
    hold = [n for n in cells if n.startswith("hold_")]
    hold_area = sum(area[n] for n in hold)
    slvt = [n for n, c in cells.items() if c[0].endswith("_SL")]
    hold_share = 100 * hold_area / cell_area
    slvt_share = 100 * len(slvt) / len(cells)
    placed = {n: c for n, c in components.items() if not c[0].startswith(("DECAP", "FILLER"))}
    used, core = utilization(placed, rows, sizes)

    print(f"cells {len(cells)}, area {cell_area:.1f} um2 (no taps, decap or fill)")
    print(f"hold buffers {len(hold)}, {hold_area:.1f} um2, {hold_share:.2f}% of cell area (limit {HOLD_SHARE_LIMIT:.0f}%)")
    print(f"SLVT cells {len(slvt)}, {slvt_share:.2f}% of cells (limit {SLVT_SHARE_LIMIT:.0f}%)")
    print(f"utilization {used:.1f}% of the {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
          f"(cells, taps and macros)")

    misses = []
    if hold_share >= HOLD_SHARE_LIMIT:
        misses.append(f"hold buffers take {hold_share:.2f}% of cell area")
    if slvt_share > SLVT_SHARE_LIMIT:
        misses.append(f"SLVT cells are {slvt_share:.2f}% of cells")
    for miss in misses:
        print(f"MISS: {miss}")
    print(f"{len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
