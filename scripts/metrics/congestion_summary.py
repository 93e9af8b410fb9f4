#!/usr/bin/env python3
"""Summary of the routing congestion and pin density heat maps in a box."""

import csv
import sys
from collections import defaultdict


def read_map(path):
    cells = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or not header[0].startswith("x0"):
            sys.exit(f"{path}: not a heat map")
        for row in rows:
            if len(row) != 5:
                sys.exit(f"{path}: unreadable line {row}")
            x0, y0, x1, y1, value = map(float, row)
            cells.append(((x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0, value))
    if not cells:
        sys.exit(f"{path}: no data")
    return cells


def inside(cell, box):
    x, y = cell[0], cell[1]
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: congestion_summary.py ROUTING_CSV PINS_CSV 'X0 Y0 X1 Y1'")
    routing = read_map(sys.argv[1])
    pins = read_map(sys.argv[2])
    box = [float(v) for v in sys.argv[3].split()]
    if len(box) != 4:
        sys.exit("the box needs four numbers in um")

    # Global-route usage of the gcells in the box
    in_box = [cell for cell in routing if inside(cell, box)]
    if not in_box:
        sys.exit("no gcell of the routing map lies in the box")
    usage = [cell[4] for cell in in_box]
    near = sum(1 for value in usage if value >= 90.0)
    over = sum(1 for value in usage if value > 100.0)
    print(f"box x {box[0]:g} to {box[2]:g} um, y {box[1]:g} to {box[3]:g} um")
    print(f"routing usage: {len(usage)} gcells, mean {sum(usage) / len(usage):.1f}%, "
          f"max {max(usage):.1f}%, {near} at 90% or more, {over} over 100%")

    # Mean usage in 10 um tiles, busiest first
    tiles = defaultdict(list)
    for cell in routing:
        tiles[(int(cell[0] // 10) * 10, int(cell[1] // 10) * 10)].append(cell[4])
    ranked = sorted(tiles.items(), key=lambda item: -sum(item[1]) / len(item[1]))
    print("busiest 10 um tiles by mean routing usage:")
    for (x, y), values in ranked[:5]:
        print(f"  x {x}-{x + 10} y {y}-{y + 10}: {sum(values) / len(values):.1f}%")

    # Pin density in the box, in pins per um2
    in_box = [cell for cell in pins if inside(cell, box)]
    if not in_box:
        sys.exit("no tile of the pin map lies in the box")
    density = [cell[4] / (cell[2] * cell[3]) for cell in in_box]
    print(f"pin density: {len(density)} tiles, max {max(density):.1f} pins/um2")

    # Slivers at the die edge hold port pins on a sliver of area, so only whole tiles count
    whole = [cell for cell in pins if cell[2] * cell[3] >= 50.0]
    ranked = sorted(whole, key=lambda cell: -cell[4] / (cell[2] * cell[3]))
    print("densest 10 um tiles of the block:")
    for cell in ranked[:3]:
        print(f"  x {cell[0] - cell[2] / 2:.1f} to {cell[0] + cell[2] / 2:.1f} um, "
              f"y {cell[1] - cell[3] / 2:.1f} to {cell[1] + cell[3] / 2:.1f} um: "
              f"{cell[4] / (cell[2] * cell[3]):.1f} pins/um2")


if __name__ == "__main__":
    main()
