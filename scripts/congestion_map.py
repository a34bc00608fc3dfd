#!/usr/bin/env python3
"""Congestion map of the top"""

import argparse
import re
import subprocess
import sys

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed or globally routed top")
parser.add_argument("--lef", required=True, help="abstract of the slice")
parser.add_argument("--report", required=True, help="the global router's congestion report")
parser.add_argument("--out", required=True, help="PNG to write")
parser.add_argument("--pixel", type=float, default=0.5, help="um a pixel")
args = parser.parse_args()

# Read the die, the slice size and the slice places
text = open(args.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(v) / units for v in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+)", open(args.lef).read(), re.M)
slice_width, slice_height = float(size.group(1)), float(size.group(2))
slices = [(int(x) / units, int(y) / units)
          for x, y in re.findall(r"^\s*- \S+ ptw_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M)]
if len(slices) != 8:
    sys.exit(f"congestion map: found {len(slices)} slices in {args.def_file}, expected 8")

# Read the edges over the reserve
edges = []
for block in open(args.report).read().split("violation type:")[1:]:
    over = re.search(r"usage:(\d+)\D+?congestion:(\d+)", block)
    box = re.search(r"bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)", block)
    if not over or not box:
        sys.exit("congestion map: an entry of the report has no usage or box")
    edges.append((int(over.group(2)), [float(v) for v in box.groups()]))
print(f"congestion map: {len(edges)} gcell edges over the reserve, {len(slices)} slices")

# Draw the die dark, the slices grey, and each edge over the reserve as a square coloured by its excess
width = int(round((die[2] - die[0]) / args.pixel))
height = int(round((die[3] - die[1]) / args.pixel))
image = np.zeros((height, width, 3), dtype=np.uint8)
image[:, :] = (24, 24, 32)
for x, y in slices:
    left, low = int(x / args.pixel), int(y / args.pixel)
    image[low:low + int(slice_height / args.pixel), left:left + int(slice_width / args.pixel)] = (70, 80, 96)
colours = {1: (255, 230, 0), 2: (255, 140, 0)}
for excess, (x0, y0, x1, y1) in sorted(edges):
    cx, cy = int((x0 + x1) / 2 / args.pixel), int((y0 + y1) / 2 / args.pixel)
    image[max(cy - 2, 0):cy + 3, max(cx - 2, 0):cx + 3] = colours.get(excess, (255, 0, 0))
image = image[::-1]

# Write the picture through ImageMagick
header = f"P6 {width} {height} 255\n".encode()
subprocess.run(["convert", "ppm:-", args.out], input=header + image.tobytes(), check=True)
print(f"congestion map: wrote {args.out}, {width} x {height} pixels")
