import json
import os
import sys
from collections import defaultdict

level = os.environ["LEVEL"]
units = os.environ["UNITS"].split()
out_dir = os.environ["OUT_DIR"]

with open(os.path.join(out_dir, "stat_hier.json")) as handle:
    stat = json.load(handle)

# Each module instance is uniquified by elaboration as "name$path".
own_cells = {}
own_area = {}
unit_of = {}
for key, module in stat["modules"].items():
    name = key.lstrip("\\")
    unit, _, path = name.partition("$")
    path = path or unit
    own_cells[path] = sum(count for cell, count in module["num_cells_by_type"].items() if "$" not in cell)
    own_area[path] = float(module["area"])
    unit_of[path] = unit

# Yosys gives each module's area with its submodules included, but not its cell count.
# Uniquified submodules carry a "$" in their type name; every other type is a leaf cell.
def subtree(path):
    prefix = path + "."
    members = [p for p in own_cells if p == path or p.startswith(prefix)]
    return sum(own_cells[p] for p in members), own_area[path]

totals = defaultdict(lambda: [0, 0, 0.0])
for path, unit in unit_of.items():
    if unit in units:
        cells, area = subtree(path)
        totals[unit][0] += 1
        totals[unit][1] += cells
        totals[unit][2] += area

all_cells, all_area = subtree(level)
lines = [f"{level}: {all_cells} cells, {all_area:.1f} um2 before flattening", "",
         f"{'unit':<20}{'copies':>8}{'cells':>10}{'area_um2':>12}"]
for unit in units:
    if unit in totals:
        copies, cells, area = totals[unit]
        lines.append(f"{unit:<20}{copies:>8}{cells:>10}{area:>12.1f}")
counted = sum(t[1] for t in totals.values())
lines.append(f"{'other':<20}{'':>8}{all_cells - counted:>10}")

kinds = defaultdict(int)
for cell, count in stat["design"]["num_cells_by_type"].items():
    if cell.startswith("DFF") or cell.startswith("SDF"):
        kinds["flops"] += count
    elif "_ASAP7_75t_" in cell:
        kinds["vt_" + cell.rsplit("_", 1)[1]] += count
    elif "$" not in cell:
        kinds[cell] += count
lines.append("")
for kind in sorted(kinds):
    lines.append(f"{kind:<20}{kinds[kind]:>18}")

report = "\n".join(lines) + "\n"
with open(os.path.join(out_dir, "cells_by_unit.txt"), "w") as handle:
    handle.write(report)
sys.stdout.write(report)
