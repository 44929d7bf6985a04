#!/usr/bin/env python3
"""Bump feed points of the top's supply grid for the static IR drop analysis"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--pitch", type=float, default=40.0)
parser.add_argument("--pad", type=float, default=16.0)
parser.add_argument("--step", type=float, default=2.0)
parser.add_argument("--layer", default="M9")
args = parser.parse_args()

# Collect each supply net's straps on the top layer, as x centres
print(f"Reading {args.layer} straps from {args.def_file}")
units = None
die = None
straps = {}
net = None
in_special = False
with open(args.def_file) as handle:
    for line in handle:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif die is None and line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = numbers
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif in_special:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
                continue
            match = re.search(r"(?:ROUTED|NEW) " + args.layer + r" \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
            if match and net is not None:
                x1, y1 = float(match.group(1)), float(match.group(2))
                x2 = x1 if match.group(3) == "*" else float(match.group(3))
                y2 = y1 if match.group(4) == "*" else float(match.group(4))
                if x1 != x2:
                    sys.exit(f"FAIL a {args.layer} strap of {net} is not vertical: {line.strip()}")
                straps.setdefault(net, set()).add((x1, min(y1, y2), max(y1, y2)))

if units is None or die is None:
    sys.exit("FAIL no UNITS or DIEAREA in the DEF")
for rail in ("VDD", "VSS"):
    if rail not in straps:
        sys.exit(f"FAIL no {args.layer} straps on {rail}")
die_width = (die[2] - die[0]) / units
die_height = (die[3] - die[1]) / units
print(f"Die {die_width:.3f} x {die_height:.3f} um")

# Place each rail's bumps on a square grid, the two grids offset by half the
# pitch, each bump on one of its rail's straps, and feed the strap under its pad
lines = [
    "# Bump feed points of the top's supply grid, written by scripts/bump_sources.py",
    "# from the routed top's straps; regenerate with 'make bumps', do not edit.",
    f"# Each rail has bumps {args.pitch:g} um apart, the two rails' grids offset by half",
    f"# of that, and each bump feeds its {args.layer} strap over the {args.pad:g} um of its pad.",
    "[power]",
]
half = args.pitch / 2
for index, rail in enumerate(("VDD", "VSS")):
    offset = half * index
    centres = sorted({x / units for x, _, _ in straps[rail]})
    columns = []
    target = half + offset
    for x in centres:
        if x >= target - 1e-6 and x + args.pad / 2 <= die_width:
            columns.append(x)
            target = x + args.pitch
    rows = []
    y = half + offset
    while y + args.pad / 2 <= die_height:
        rows.append(y)
        y += args.pitch
    points = []
    for x in columns:
        for yc in rows:
            count = int(round(args.pad / args.step))
            for step in range(count + 1):
                point_y = yc - args.pad / 2 + step * args.step
                points.append(f'["{args.layer}", {x:.3f}, {point_y:.3f}]')
    print(f"{rail}: {len(columns)} x {len(rows)} bumps, {len(points)} feed points")
    lines.append(f"sources.{rail} = [")
    for point in points:
        lines.append(f"  {point},")
    lines.append("]")

with open(args.out, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"Wrote {args.out}")
