#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pads_bad.py
# Pad list with pads moved across sides and pairs
# -----------------------------------------------------------------------------

import re
import sys

# Pad instances whose rows trade pad, cell, signal, direction and supply,
# while pin, side and centre stay: a data pad moved to the east side and an
# address pad to the north, two ingress pads out of order, and a core supply
# pad swapped into the south's first I/O pair.
SWAPS = [
    ("u_pad_hs_data3", "u_pad_hs_addr3"),
    ("u_pad_ig_data1", "u_pad_ig_data2"),
    ("u_pad_vss_south", "u_pad_iovdd_south0"),
]
MOVED = [1, 2, 6, 7, 8]

source, target = sys.argv[1:3]
lines = open(source).read().split("\n")

# first line of each pin list row, by its pad instance
rows = {}
for index, line in enumerate(lines):
    if re.fullmatch(r"   \* - \d+", line) and lines[index + 1].startswith("     - u_pad_"):
        rows[lines[index + 1][7:]] = index

for first, second in SWAPS:
    if first not in rows or second not in rows:
        sys.exit(f"{source} has no row for {first} or {second}")
    for offset in MOVED:
        a, b = rows[first] + offset, rows[second] + offset
        lines[a], lines[b] = lines[b], lines[a]

with open(target, "w") as stream:
    stream.write("\n".join(lines))
