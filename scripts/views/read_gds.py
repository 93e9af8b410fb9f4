"""GDS read back by KLayout against the DEF of the same layout: read_gds.py GDS DEF"""

import collections
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_def(path):
    die = None
    masters = collections.Counter()
    in_components = False
    with open(path) as handle:
        for line in handle:
            if die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                masters[line.split()[2]] += 1
    if die is None or len(die) != 4 or not masters:
        fail(f"{path}: no die area or no components")
    return [value / units for value in die], masters


gds_path, def_path = sys.argv[1:3]
(die_x0, die_y0, die_x1, die_y1), masters = read_def(def_path)

layout = kdb.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f"{gds_path}: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != ["tickseed"]:
    fail(f"{gds_path}: top cells {tops}, not tickseed alone")
top = layout.top_cell()
box = top.dbbox()
print(f"top cell tickseed, {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f})")

# Every shape lies inside the die, and the die is covered.
tolerance = 0.001
if (abs(box.left - die_x0) > tolerance or abs(box.bottom - die_y0) > tolerance
        or abs(box.right - die_x1) > tolerance or abs(box.top - die_y1) > tolerance):
    fail(f"{gds_path}: extent {box} differs from the DEF's die ({die_x0}, {die_y0}; {die_x1}, {die_y1})")

# Every component of the DEF is placed once in the top cell, with its own master.
placed = collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name
    if name in masters:
        placed[name] += instance.size()
differences = {name: (masters[name], placed[name]) for name in masters if masters[name] != placed[name]}
if differences:
    shown = ", ".join(f"{name} {want} in the DEF, {got} in the GDS" for name, (want, got) in sorted(differences.items())[:5])
    fail(f"{gds_path}: {len(differences)} masters differ: {shown}")
print(f"{sum(placed.values())} instances of {len(masters)} masters as in the DEF, "
      f"{placed['fakeram_256x128']} fakeram_256x128 and {placed['fakeram_256x64']} fakeram_256x64")
print(f"PASS GDS {gds_path}")
