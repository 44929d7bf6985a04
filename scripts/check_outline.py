#!/usr/bin/env python3
# Outline, utilization and plain channels
import argparse
import os
import re
import sys
import time

PHYSICAL_FILL = re.compile(r"^FILLER")


def read_sizes(paths):
    """Return {macro: (width, height)} in microns from LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    """Return the die box, the rows and the components (name, master, x, y) of a DEF, in microns."""
    units = None
    die = None
    rows = []
    components = []
    declared = None
    stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(path)))
    print(f"Reading {path}, {stamp} UTC")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                x, y = float(words[3]) / units, float(words[4]) / units
                count, step = int(words[7]), float(words[11]) / units
                rows.append((x, y, x + count * step))
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
            elif declared is not None and words[0] == "-":
                if "(" in words:
                    place = words.index("(")
                    components.append((words[1], words[2], float(words[place + 1]) / units,
                                       float(words[place + 2]) / units))
                else:
                    components.append((words[1], words[2], None, None))
            elif words[:2] == ["END", "COMPONENTS"]:
                break
    if die is None or not rows or declared != len(components):
        sys.exit(f"FAIL {path}: die {die}, {len(rows)} rows, {len(components)} of {declared} components read")
    return die, rows, components


def utilization(path, rows, components, sizes, row_height):
    """Return the area of every component but fillers over the rows' bounding box, in percent."""
    core = (max(row[2] for row in rows) - min(row[0] for row in rows)) * \
        (max(row[1] for row in rows) + row_height - min(row[1] for row in rows))
    area = 0.0
    for name, master, _, _ in components:
        if PHYSICAL_FILL.match(master):
            continue
        if master not in sizes:
            sys.exit(f"FAIL {path}: no LEF size for {master} of {name}")
        width, height = sizes[master]
        area += width * height
    return 100.0 * area / core, area, core


parser = argparse.ArgumentParser(description="Outline, utilization and plain channels from the DEFs")
parser.add_argument("--channel-floorplan", required=True, help="the channel's floorplan DEF")
parser.add_argument("--channel", required=True, help="the channel's last DEF")
parser.add_argument("--top", required=True, help="the top's last DEF")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master")
parser.add_argument("--block", default="pimc_channel", help="master name of the channel in the top")
parser.add_argument("--row-height", type=float, default=0.270, help="standard cell row height in microns")
arguments = parser.parse_args()

results = []


def judge(key, name, value, text, passed):
    results.append((key, f"{value}, {name}, limit {text}", passed))
    print(f"{'pass' if passed else 'MISS':<5} {name:<34} {value:<10} {text}")


sizes = read_sizes(arguments.lef)
print(f"Read {len(sizes)} LEF sizes")

# Judge the channel's utilization at the floorplan, where the outline is sized, and after repair
for key, path, low, high in (("channel_utilization_floorplan", arguments.channel_floorplan, 61.0, 63.0),
                             ("channel_utilization_final", arguments.channel, 0.0, 70.0)):
    die, rows, components = read_def(path)
    percent, area, core = utilization(path, rows, components, sizes, arguments.row_height)
    judge(key, f"utilization of {path.split('/')[-1]}", f"{percent:.2f}%",
          f"{area:.0f} of {core:.0f} um2, {'at most' if low == 0 else f'{low:.0f} to'} {high:.0f}%",
          low <= percent <= high)

# Judge the channel outline, 1:1.4 as width to height
width, height = die[2] - die[0], die[3] - die[1]
judge("channel_aspect", "channel outline height / width", f"{height / width:.3f}",
      f"{width:.3f} x {height:.3f} um, 1.37 to 1.43", abs(height / width - 1.4) <= 0.03)

# Judge the die aspect of the top, about 2:1
die, _, components = read_def(arguments.top)
width, height = die[2] - die[0], die[3] - die[1]
judge("top_aspect", "die width / height", f"{width / height:.3f}",
      f"{width:.3f} x {height:.3f} um, 1.8 to 2.2", 1.8 <= width / height <= 2.2)

# Judge the plain channels between neighbouring channel copies
channels = sorted((x, y, name) for name, master, x, y in components if master == arguments.block)
if len(channels) < 2 or arguments.block not in sizes or channels[0][0] is None:
    sys.exit(f"FAIL {arguments.top}: {len(channels)} copies of {arguments.block}, LEF size "
             f"{'found' if arguments.block in sizes else 'missing'}")
block_width, _ = sizes[arguments.block]
for (west_x, west_y, west), (east_x, east_y, east) in zip(channels, channels[1:]):
    gap = east_x - (west_x + block_width)
    judge(f"plain_channel_{west}_{east}", f"plain channel {west} to {east}", f"{gap:.3f} um",
          "more than 0, at most 12 um, in one row", 0.0 < gap <= 12.0 and west_y == east_y)
print(f"The channel row stands {channels[0][1] - die[1]:.3f} um above the die's south edge.")

misses = [f"{key} {figure}" for key, figure, passed in results if not passed]
for miss in misses:
    print(f"MISS {miss}")
print("Outline: " + ("FAIL" if misses else "PASS"))
sys.exit(1 if misses else 0)
