#!/usr/bin/env python3
# SLVT share of cells
import argparse
import os
import re
import sys
import time
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_components(path):
    """Return the master of every component in a DEF, checked against its declared count."""
    masters = []
    declared = None
    inside = False
    stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(path)))
    print(f"Reading {path}, {stamp} UTC")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif inside and words[0] == "END":
                break
            elif inside and words[0] == "-":
                masters.append(words[2])
    if declared is None or declared != len(masters):
        sys.exit(f"FAIL {path}: read {len(masters)} components, the DEF declares {declared}")
    return masters


def count_flavours(masters):
    """Count logic cells by threshold flavour, leaving out macros, blocks, fillers and taps."""
    counts = Counter()
    for master in masters:
        match = CELL.search(master)
        if match and not PHYSICAL.match(master):
            counts[FLAVOURS[match.group(1)]] += 1
    return counts


parser = argparse.ArgumentParser(description="SLVT share of each level and of the whole block")
parser.add_argument("--channel", required=True, help="the channel's DEF")
parser.add_argument("--top", required=True, help="the top's DEF")
parser.add_argument("--block", default="pimc_channel", help="master name of the channel in the top")
parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
arguments = parser.parse_args()

# Count each level, and the block with every channel copy
channel_masters = read_components(arguments.channel)
top_masters = read_components(arguments.top)
copies = top_masters.count(arguments.block)
if copies == 0:
    sys.exit(f"FAIL {arguments.top}: no instance of {arguments.block}")
channel = count_flavours(channel_masters)
top = count_flavours(top_masters)
flat = top + Counter({flavour: copies * count for flavour, count in channel.items()})

# Judge each against the limit
print(f"{'level':<10} {'cells':>9} {'RVT':>9} {'LVT':>9} {'SLVT':>9} {'SLVT %':>8} {'limit %':>8}")
misses = []
for level, counts in (("channel", channel), ("top", top), ("flat", flat)):
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"FAIL {level}: no logic cells found")
    share = 100.0 * counts["SLVT"] / total
    verdict = "pass" if share <= arguments.limit else "MISS"
    print(f"{level:<10} {total:>9} {counts['RVT']:>9} {counts['LVT']:>9} {counts['SLVT']:>9} "
          f"{share:>8.2f} {arguments.limit:>8.1f}  {verdict}")
    if verdict == "MISS":
        misses.append(f"slvt_share_{level} {share:.2f}% of {total} cells, limit {arguments.limit:.0f}%")
print(f"The top holds {copies} channel copies.")

for miss in misses:
    print(f"MISS {miss}")
print("SLVT share: " + ("FAIL" if misses else "PASS"))
sys.exit(1 if misses else 0)
