#!/usr/bin/env python3
# Cell report of a synthesized level
import json
import re
import sys

stat_file = sys.argv[1]
module_file = sys.argv[2]
netlist_file = sys.argv[3]

with open(stat_file) as handle:
    stat = json.load(handle)
modules = stat["modules"]
top = stat["design"]
by_type = top.get("num_cells_by_type", {})

# Group the cell types
groups = {"flops": 0, "clock gates": 0, "buffers": 0, "inverters": 0,
          "macros": 0, "blocks": 0, "ties": 0, "logic": 0}
vt_counts = {"L": 0, "SL": 0, "R": 0}
for name, count in by_type.items():
    name = name.lstrip("\\")
    vt = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
    if vt:
        vt_counts[vt.group(1)] += count
    if name.startswith(("DFF", "SDF")):
        groups["flops"] += count
    elif name.startswith("ICG"):
        groups["clock gates"] += count
    elif name.startswith(("BUF", "HB")):
        groups["buffers"] += count
    elif name.startswith("INV"):
        groups["inverters"] += count
    elif name.startswith("fakeram"):
        groups["macros"] += count
    elif name.startswith("TIE"):
        groups["ties"] += count
    elif vt:
        groups["logic"] += count
    else:
        groups["blocks"] += count

standard_cells = sum(vt_counts.values())
print(f"design           {list(modules)[-1].lstrip(chr(92))}")
print(f"cells            {top['num_cells']}")
print(f"standard cells   {standard_cells}")
for name, count in groups.items():
    print(f"{name:<16} {count}")
print(f"area um2         {top['area']:.1f}")
print(f"sequential um2   {top.get('sequential_area', 0):.1f}")
for vt, count in vt_counts.items():
    share = 100.0 * count / standard_cells if standard_cells else 0.0
    print(f"{vt + 'VT':<16} {count} ({share:.1f}%)")

# List the generic cell count of each module before flattening
print("")
print("generic cells of each module before flattening, one instance")
name = None
with open(module_file) as handle:
    for line in handle:
        header = re.match(r"=== (\S+) ===", line)
        if header:
            name = re.sub(r"^\$paramod(\$[0-9a-f]+)?\\", "", header.group(1)).split("\\")[0]
        cells = re.match(r"\s+(\d+) cells$", line)
        if cells and name:
            print(f"  {name:<40} {cells.group(1)}")
            name = None

# Count flops under each instance of the top module, by register name
print("")
print("flops under each top-level instance")
flops = {}
with open(netlist_file) as handle:
    for line in handle:
        cell = re.match(r"\s+DFF\S+\s+\\?(\S+)", line)
        if cell:
            name = cell.group(1)
            owner = name.split(".")[0] if "." in name else "(top level)"
            flops[owner] = flops.get(owner, 0) + 1
for owner, count in sorted(flops.items(), key=lambda item: -item[1]):
    print(f"  {owner:<40} {count}")
