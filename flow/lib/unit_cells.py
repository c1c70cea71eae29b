import re
import sys

# Cells and area of each unit, submodules included, from Yosys's hierarchical stat.
sections = {}
name = None
for line in open(sys.argv[1]):
    header = re.match(r"^=== (.+) ===$", line)
    if header:
        name = header.group(1)
        sections[name] = {"cells": 0, "area": 0.0, "subs": {}, "in_subs": False}
        continue
    if name is None or name == "design hierarchy":
        continue
    section = sections[name]
    fields = line.split()
    if len(fields) == 3 and fields[2] == "cells":
        section["cells"] = int(fields[0])
        section["area"] = float(fields[1])
    elif len(fields) == 3 and fields[2] == "submodules":
        section["cells"] -= int(fields[0])
        section["in_subs"] = True
    elif section["in_subs"] and len(fields) == 3 and fields[1] == "-":
        section["subs"][fields[2]] = int(fields[0])
    elif section["in_subs"] and not fields:
        section["in_subs"] = False


def total(module):
    section = sections[module]
    cells, area = section["cells"], section["area"]
    for sub, count in section["subs"].items():
        if sub in sections:
            sub_cells, sub_area = total(sub)
            cells += count * sub_cells
            area += count * sub_area
    return cells, area


top = sys.argv[2]
print(f"{'module':<24} {'cells':>8} {'area_um2':>10}")
for sub in sorted(sections[top]["subs"]):
    cells, area = total(sub)
    label = re.sub(r"^\$paramod\\?|\\.*$", "", sub)
    print(f"{label:<24} {cells:>8} {area:>10.1f}")
cells, area = total(top)
print(f"{'top level':<24} {sections[top]['cells']:>8} {sections[top]['area']:>10.1f}")
print(f"{'total':<24} {cells:>8} {area:>10.1f}")
