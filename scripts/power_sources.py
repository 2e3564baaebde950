#!/usr/bin/env python3
"""Power sources for the slice's sign-off configuration.

Print the [power] sources of signoff/edp_slice.toml from the feed points that
scripts/flat_ir.tcl writes, so that the sign-off command and the flat drop
check feed the grid at the same points.
"""
import csv
import sys

folder = sys.argv[1] if len(sys.argv) > 1 else "build/targets/flat_ir"
print("# Feed pads of 16 um on M9, a 4 x 7 array for each rail at a 50 um pitch,")
print("# the VSS pads half a pitch off the VDD pads. Each pad feeds the M9 straps")
print("# of its rail under it at points 2 um apart (written by scripts/power_sources.py).")
print("[power]")
for net in ("VDD", "VSS"):
    with open(f"{folder}/feed_{net}.csv") as table:
        points = [f'["M9", {float(row[0]):.3f}, {float(row[1]):.3f}]' for row in csv.reader(table)]
    print(f"sources.{net} = [")
    for index in range(0, len(points), 4):
        print("    " + ", ".join(points[index:index + 4]) + ",")
    print("]")
