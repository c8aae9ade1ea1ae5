#!/usr/bin/env python3
# =============================================================================
# unit_cells.py: cells and area by unit from synthesis
# =============================================================================

import re
import sys

UNITS = ("vsu_splat_in", "vsu_bucket_store", "vsu_depth_in", "vsu_walker", "vsu_axis",
         "vsu_lane", "vsu_trans_store", "vsu_out", "vsu_regs")

MODULE = re.compile(r"^=== (\S+) ===$(.*?)^\s+Chip area for module '\\?[^']+': ([0-9.]+)$",
                    re.S | re.M)
CELLS = re.compile(r"^\s+(\d+)\s+\S+\s+cells$", re.M)
SUBMODULE = re.compile(r"^\s+(\d+)\s+-\s+(\S+)$", re.M)
MACRO = re.compile(r"^\s+\d+\s+([0-9.Ee+]+)\s+fake\S+$", re.M)


def read_modules(path):
    modules = {}
    for match in MODULE.finditer(open(path).read()):
        name, body = match.group(1), match.group(2)
        cells = CELLS.search(body)
        if cells is None:
            sys.exit(f"unit_cells: no cell count for module {name}")
        submodules = [(int(count), child) for count, child in SUBMODULE.findall(body)
                      if child not in ("wires", "ports", "submodules")]
        macro_area = sum(float(value) for value in MACRO.findall(body))
        modules[name] = (int(cells.group(1)), float(match.group(3)) - macro_area, submodules)
    if "vsu" not in modules:
        sys.exit("unit_cells: module vsu not found")
    return modules


# Cells below a module, a macro counting as one cell
def total(modules, name):
    cells, _, submodules = modules[name]
    for count, child in submodules:
        cells += count * (total(modules, child) if child in modules else 1)
    return cells


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py synth_stat.txt")
    modules = read_modules(sys.argv[1])

    def area(name):
        _, own, submodules = modules[name]
        return own + sum(count * area(child) for count, child in submodules if child in modules)

    rows = {}
    for name in modules:
        unit = name.split("$")[0]
        if unit in UNITS:
            cells, cell_area, copies = rows.get(unit, (0, 0.0, 0))
            rows[unit] = (cells + total(modules, name), cell_area + area(name), copies + 1)

    missing = [unit for unit in UNITS if unit not in rows]
    if missing:
        sys.exit(f"unit_cells: units not found: {' '.join(missing)}")

    print(f"{'unit':18s} {'copies':>6s} {'cells':>8s} {'area_um2':>10s}")
    for unit in UNITS:
        cells, cell_area, copies = rows[unit]
        print(f"{unit:18s} {copies:6d} {cells:8d} {cell_area:10.1f}")
    print(f"{'vsu':18s} {1:6d} {total(modules, 'vsu'):8d} {area('vsu'):10.1f}")


main()
