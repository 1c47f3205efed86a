#!/usr/bin/env python3
"""Cells of each lane unit, summed over its uniquified submodules in a yosys stat report."""
import re
import sys

totals = {}
module = None
for line in open(sys.argv[1]):
    header = re.match(r"=== (\S+) ===", line)
    if header:
        module = header.group(1)
        continue
    count = re.match(r"\s+(\d+)\s+\S+\s+cells$", line)
    if module and count:
        path = module.split("$", 1)[1] if "$" in module else module
        parts = path.split(".")
        unit = parts[1] if len(parts) > 1 else "(lane top)"
        totals[unit] = totals.get(unit, 0) + int(count.group(1))
        module = None

for unit, cells in sorted(totals.items(), key=lambda item: -item[1]):
    print(f"{unit:16s} {cells:7d}")
print(f"{'total':16s} {sum(totals.values()):7d}")
