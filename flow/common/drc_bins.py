#!/usr/bin/env python3
# ============================================================================
# drc_bins.py : detailed-router violations by type, layer and square bin
# ============================================================================
# Usage: python3 flow/common/drc_bins.py REPORT BIN_UM
# Reads a detailed router report (detailed_route -output_drc) and prints the
# count of violations by type, by layer and in the bins that hold the most.
# A report that holds no violation line it can read is an error.
import collections
import re
import sys

report, size = sys.argv[1], float(sys.argv[2])
types, layers, bins = collections.Counter(), collections.Counter(), collections.Counter()
kind = None
box = re.compile(r'bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)')
for line in open(report):
    found = re.match(r'\s*violation type:\s*(\S+)', line)
    if found:
        kind = found.group(1)
        continue
    found = box.search(line)
    if found:
        x = (float(found.group(1)) + float(found.group(3))) / 2
        y = (float(found.group(2)) + float(found.group(4))) / 2
        types[kind] += 1
        layers[found.group(5)] += 1
        bins[(int(x // size) * size, int(y // size) * size)] += 1
total = sum(types.values())
if total == 0:
    sys.exit(f"{report}: no violation read")
print(f"violations {total}")
print("types  " + ", ".join(f"{name} {count}" for name, count in types.most_common()))
print("layers " + ", ".join(f"{name} {count}" for name, count in layers.most_common()))
for (x, y), count in bins.most_common(12):
    print(f"  x {x:6.0f} to {x + size:4.0f}  y {y:6.0f} to {y + size:4.0f}  {count}")
