#!/usr/bin/env python3
"""Cells, area, flops, inverters and wide AND-OR cells of each unit, from the
per-module cell usage of a hierarchical synthesis (report_cell_usage)."""
import re
import sys
from collections import defaultdict

MACROS = ("fakeram", "fakeregfile")
MUX_CELLS = re.compile(r"^(AO|OA)(32|33|221|222|331|332|333)x")


def read_usage(path):
    modules = {}
    name = None
    with open(path) as report:
        for line in report:
            heading = re.match(r"^=== (.+?) ===", line)
            if heading:
                name = heading.group(1)
                modules[name] = {"cells": defaultdict(lambda: [0, 0.0]), "children": {}}
                continue
            if name is None or name == "design hierarchy":
                continue
            cell = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+_ASAP7\S*|fake\S+)\s*$", line)
            if cell:
                modules[name]["cells"][cell.group(3)][0] += int(cell.group(1))
                modules[name]["cells"][cell.group(3)][1] += float(cell.group(2))
            child = re.match(r"^\s+(\d+)\s+-\s+(\S+)\s*$", line)
            if child and child.group(2) not in ("ports", "submodules"):
                modules[name]["children"][child.group(2)] = int(child.group(1))
    return modules


def places(modules, top):
    count = defaultdict(int)

    def visit(name, times):
        count[name] += times
        for child, number in modules[name]["children"].items():
            visit(child, times * number)

    visit(top, 1)
    return count


def unit_of(name):
    return name.split("$")[0]


def figures(cells):
    row = defaultdict(float)
    for cell, (count, area) in cells.items():
        if cell.startswith(MACROS):
            row["macro_area"] += area
            continue
        row["cells"] += count
        row["area"] += area
        if cell.startswith(("DFF", "SDF")):
            row["flops"] += count
        elif cell.startswith("INV"):
            row["inverters"] += count
        elif MUX_CELLS.match(cell):
            row["and_or"] += count
        elif cell.startswith(("XOR", "XNOR")):
            row["xor"] += count
    return row


def main():
    modules = read_usage(sys.argv[1])
    count = places(modules, sys.argv[2] if len(sys.argv) > 2 else "chiffchaff")
    units = defaultdict(lambda: defaultdict(float))
    instances = defaultdict(int)
    for name, module in modules.items():
        if name == "design hierarchy":
            continue
        row = figures(module["cells"])
        for key, value in row.items():
            units[unit_of(name)][key] += value * count[name]
        instances[unit_of(name)] += count[name]
    total = defaultdict(float)
    print(f"{'unit':<18}{'places':>7}{'cells':>8}{'area um2':>10}{'flops':>8}{'inverters':>10}{'AND-OR':>8}{'XOR':>7}")
    for unit in sorted(units, key=lambda u: -units[u]["cells"]):
        row = units[unit]
        for key, value in row.items():
            total[key] += value
        if row["cells"] == 0:
            continue
        print(f"{unit:<18}{instances[unit]:>7}{int(row['cells']):>8}{row['area']:>10.1f}{int(row['flops']):>8}"
              f"{int(row['inverters']):>10}{int(row['and_or']):>8}{int(row['xor']):>7}")
    print(f"{'total':<18}{'':>7}{int(total['cells']):>8}{total['area']:>10.1f}{int(total['flops']):>8}"
          f"{int(total['inverters']):>10}{int(total['and_or']):>8}{int(total['xor']):>7}")
    print(f"macros {total['macro_area']:.1f} um2")


if __name__ == "__main__":
    main()
