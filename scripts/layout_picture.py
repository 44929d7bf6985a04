# Layout picture of the routed top
import os
import re
import time
from collections import Counter, defaultdict

import numpy
import pya

def_path = os.environ["PICTURE_DEF"]
lef_paths = os.environ["PICTURE_LEFS"].split()
image = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1200"))
started = time.time()


def progress(message):
    print(f"layout picture: {message} ({time.time() - started:.0f} s)", flush=True)


# Read cell and block sizes from the LEFs
sizes = {}
for path in lef_paths:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                macro = None
progress(f"{len(sizes)} masters from {len(lef_paths)} LEFs")

# Read the die, rows, components, supply straps and net pins from the DEF
placement = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
stripe = re.compile(r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
connection = re.compile(r"\( (\S+) (\S+) \)")
physical_only = ("FILLER", "TAPCELL", "DECAP")
die = None
rows = []
cells = {}
straps = []
nets = []
section = None
net_text = None
with open(def_path) as design:
    for line in design:
        if section is None:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("ROW "):
                words = line.split()
                count = int(words[words.index("DO") + 1])
                step = int(words[words.index("STEP") + 1])
                rows.append((int(words[3]), int(words[4]), int(words[3]) + count * step))
            elif line.startswith(("COMPONENTS", "SPECIALNETS", "NETS")):
                section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = placement.match(line)
            if match and not match.group(2).startswith(physical_only):
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y), orient)
        elif section == "SPECIALNETS":
            match = stripe.search(line)
            if match and match.group(2) != "0":
                layer, wire, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                straps.append((layer, int(wire), int(x1), int(y1), int(x2), int(y2)))
        elif section == "NETS":
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net_text = stripped
            elif net_text is not None and not stripped.startswith("+"):
                net_text += stripped
            if net_text is not None and ("+" in net_text or ";" in net_text):
                nets.append(connection.findall(re.split(r"[+;]", net_text)[0]))
                net_text = None
if die is None or not rows or not cells or not nets:
    raise SystemExit(f"layout picture: {def_path} lacks the die, rows, components or nets")
missing = sorted({master for master, x, y, orient in cells.values() if master not in sizes})
if missing:
    raise SystemExit(f"layout picture: no LEF size for {', '.join(missing[:5])}")

# The core is the extent of the placement rows (ASAP7 rows are 270 nm high)
core = pya.Box(min(row[0] for row in rows), min(row[1] for row in rows),
               max(row[2] for row in rows), max(row[1] for row in rows) + 270)
progress(f"{len(cells)} placed cells, {len(straps)} supply straps, {len(nets)} nets")


def outline(master, x, y, orient):
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    return pya.Box(x, y, x + cell_width, y + cell_height)


# Sort the cells into partitions, macros, named unit cells and the rest
units = ("u_basis_gen", "u_basis_bcast", "u_tx_ingress", "u_ls_refine", "u_capture_buffer",
         "u_axil_regs", "u_axil_port", "u_axil_sync", "u_clock_gen", "u_top_reset")
partitions = {}
macros = {}
unit_of = {}
for name, (master, x, y, orient) in cells.items():
    if master == "pimc_channel":
        partitions[name] = outline(master, x, y, orient)
    elif master.startswith("fakeram"):
        macros[name] = (master, outline(master, x, y, orient))
    elif name.startswith("u_"):
        prefix = re.split(r"[./]", name)[0]
        unit_of[name] = prefix if prefix in units else "other"
named = len(unit_of)
strays = sorted({re.split(r"[./]", name)[0] for name, unit in unit_of.items() if unit == "other"})
if strays:
    progress(f"instances outside the listed units, drawn as other: {', '.join(strays)}")

# Label the unnamed gates from their neighbours.
# Synthesis flattens the top, so only registers and hand-placed cells keep
# their u_name. prefix. Every _N_ gate takes the unit that most of its
# labelled neighbours belong to, round by round. Clock, scan and wide nets are
# left out, because they would tie every unit together. Buffers pass labels on
# but are drawn as other.
skipped_pins = {"CLK", "SE", "SI"}
neighbours = defaultdict(list)
for pins in nets:
    members = [inst for inst, pin in pins if pin not in skipped_pins and inst in cells]
    if 2 <= len(members) <= 40:
        for inst in members:
            neighbours[inst].extend(other for other in members if other != inst)
free = [name for name in cells if name not in unit_of and name not in partitions and name not in macros]
gates = {name for name in free if re.fullmatch(r"_\d+_", name)}
label = {name: unit for name, unit in unit_of.items() if unit != "other"}
rounds = 0
while True:
    found = {}
    for name in free:
        if name not in label:
            votes = Counter(label[other] for other in neighbours.get(name, ()) if other in label)
            if votes:
                found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    label.update(found)
    rounds += 1

# Let every free cell vote again until the labels settle, so that a gate
# reached first through one control net joins the unit around it
for settle in range(30):
    changed = 0
    for name in free:
        if name in label:
            votes = Counter(label[other] for other in neighbours.get(name, ()) if other in label)
            best = votes.most_common(1)[0][0] if votes else label[name]
            if best != label[name]:
                label[name] = best
                changed += 1
    if not changed:
        break
for name in free:
    unit_of[name] = label.get(name, "other") if name in gates else "other"
unlabelled = sum(1 for name in gates if name not in label)
progress(f"{named} named cells, {len(gates) - unlabelled} of {len(gates)} gates labelled in {rounds} rounds")

# Bin the cell area of each unit and smooth it over neighbouring bins
groups = list(units) + ["other"]
bin_size = 2700
columns = -(-die.width() // bin_size)
lines = -(-die.height() // bin_size)
area = numpy.zeros((len(groups), columns, lines))
registers = numpy.zeros((len(groups), columns, lines))
count = Counter()
for name, unit in unit_of.items():
    centre = outline(*cells[name]).center()
    column = min(columns - 1, max(0, centre.x // bin_size))
    line = min(lines - 1, max(0, centre.y // bin_size))
    area[groups.index(unit), column, line] += outline(*cells[name]).area()
    if name.startswith("u_"):
        registers[groups.index(unit), column, line] += 1
    count[unit] += 1


def smooth(grid):
    for axis in (1, 2):
        padded = numpy.pad(grid, [(0, 0)] + [(1, 1) if index == axis else (0, 0) for index in (1, 2)])
        low = padded.take(range(0, grid.shape[axis]), axis=axis)
        high = padded.take(range(2, grid.shape[axis] + 2), axis=axis)
        grid = (low + 2 * grid + high) / 4
    return grid


density = smooth(area) / (bin_size * bin_size)
dominant = density.argmax(axis=0)
for unit in groups:
    progress(f"{unit}: {count[unit]} cells, {area[groups.index(unit)].sum() / 1e6:.0f} um2")

# Set up the picture layout and its layers, listed from the bottom up
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
palette = {
    "u_basis_gen": 0xd62728, "u_basis_bcast": 0xff7f0e, "u_tx_ingress": 0x8c564b,
    "u_ls_refine": 0x1f77b4, "u_capture_buffer": 0x17becf, "u_axil_regs": 0x2ca02c,
    "u_axil_port": 0x9467bd, "u_axil_sync": 0xe377c2, "u_clock_gen": 0xbcbd22,
    "u_top_reset": 0x555555, "other": 0xbdbdbd,
}
layers = {}
styles = []


def add_layer(key, fill, frame, pattern=0, line_width=1):
    layers[key] = layout.layer(len(layers) + 1, 0)
    styles.append((layers[key], fill, frame, pattern, line_width))


def tint(colour, amount):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(value + (255 - value) * amount) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


add_layer("partition", 0xe3e9f2, 0x4a6890, line_width=2)
add_layer("strap", 0xe2e2e2, 0xe2e2e2)
add_layer("core", 0x909090, 0x909090, pattern=1)
for unit in groups:
    add_layer(unit + " sparse", tint(palette[unit], 0.6), tint(palette[unit], 0.6))
    add_layer(unit, palette[unit], palette[unit])
add_layer("macro", 0xf4f4f4, 0x303030, line_width=2)
add_layer("die", 0x000000, 0x000000, pattern=1, line_width=2)
add_layer("leader", 0x000000, 0x000000, pattern=1)
for unit in groups:
    add_layer(unit + " halo", 0xffffff, palette[unit], line_width=2)
add_layer("text", 0x000000, 0x000000)
add_layer("bar", 0x000000, 0x000000)
for background, colour in (("white", 0xffffff), ("macro", 0xf4f4f4), ("partition", 0xe3e9f2)):
    add_layer(background + " mask", colour, colour)

# Keep track of label boxes so that labels never overlap
taken = []


def text_width(text, size):
    return int(0.86 * size * len(text))


def text_box(text, size, spot):
    half_width = text_width(text, size) // 2 + 1500
    return pya.Box(spot.x - half_width, spot.y - int(0.4 * size) - 700,
                   spot.x + half_width, spot.y + int(0.4 * size) + 700)


# Write each text three times, a third of a pixel apart, to thicken the
# single-line font. The viewer marks every text origin with a dot, so each text
# starts at its left end, a quarter of its size before the first glyph, where a
# small box in the background colour hides the dot.
def write(text, size, spot, background, centred=True):
    left = spot.x - int(0.24 * size) - (text_width(text, size) // 2 if centred else 0)
    baseline = spot.y - int(0.32 * size)
    for dx, dy in ((0, 0), (300, 0), (0, 300)):
        top.shapes(layers["text"]).insert(pya.Text(text, pya.Trans(left + dx, baseline + dy), size, 2))
    top.shapes(layers[background + " mask"]).insert(pya.Box(left - 500, baseline - 500, left + 800, baseline + 800))


# Draw the die, core, partitions and M8/M9 straps
top.shapes(layers["die"]).insert(die)
top.shapes(layers["core"]).insert(core)
for name, box in sorted(partitions.items()):
    top.shapes(layers["partition"]).insert(box)
for layer, wire, x1, y1, x2, y2 in straps:
    top.shapes(layers["strap"]).insert(pya.Box(min(x1, x2) - 250, min(y1, y2) - 250,
                                               max(x1, x2) + 250, max(y1, y2) + 250))

# Draw the unit density, lighter below 30% cell area
drawn = density.sum(axis=0) >= 0.04
for column in range(columns):
    for line in range(lines):
        if not drawn[column, line]:
            continue
        unit = groups[dominant[column, line]]
        box = pya.Box(column * bin_size, line * bin_size, (column + 1) * bin_size, (line + 1) * bin_size) & die
        dense = density[groups.index(unit), column, line] >= 0.3
        top.shapes(layers[unit if dense else unit + " sparse"]).insert(box)

# Draw the macros with short names
for name, (master, box) in sorted(macros.items(), key=lambda item: item[1][1].left):
    index = re.search(r"\[(\d+)\\?\]", name)
    if name.startswith("u_capture_buffer"):
        short = f"C{index.group(1)}"
    elif "u_store" in name:
        short = "S"
    else:
        short = f"R{index.group(1)}"
    top.shapes(layers["macro"]).insert(box)
    write(short, 6000, box.center(), "macro")
    taken.append(box)

# Name the partitions
for name, box in sorted(partitions.items()):
    write(name, 12000, box.center(), "partition")
    taken.append(box)

# Label each unit where its named cells are densest, or beside that spot with
# a leader, or in a row above the die. A label never covers another label, a
# macro, a partition or another unit's cells.
def covers_other(unit, box):
    left, right = max(0, box.left // bin_size), min(columns, box.right // bin_size + 1)
    bottom, upper = max(0, box.bottom // bin_size), min(lines, box.top // bin_size + 1)
    owners = dominant[left:right, bottom:upper][drawn[left:right, bottom:upper]]
    return any(groups[owner] not in (unit, "other") for owner in owners)


named_density = smooth(registers)
label_size = 6000
callouts = []
for unit in sorted(units, key=lambda unit: -count[unit]):
    if not count[unit]:
        continue
    column, line = numpy.unravel_index(named_density[groups.index(unit)].argmax(), (columns, lines))
    anchor = pya.Point(int((column + 0.5) * bin_size), int((line + 0.5) * bin_size))
    chosen = None
    for distance in range(0, 15001, 1500):
        for dx, dy in ((0, 0), (0, 1), (0, -1), (1, 0), (-1, 0), (1, 1), (-1, 1), (1, -1), (-1, -1)):
            spot = pya.Point(anchor.x + dx * distance * 2, anchor.y + dy * distance)
            box = text_box(unit, label_size, spot)
            if chosen is None and die.contains(box.p1) and die.contains(box.p2) \
                    and not any(box.overlaps(other) for other in taken) and not covers_other(unit, box):
                chosen = spot
    if chosen is None:
        callouts.append((anchor, unit))
        continue
    box = text_box(unit, label_size, chosen)
    taken.append(box)
    top.shapes(layers[unit + " halo"]).insert(box)
    write(unit, label_size, chosen, "white")
    if not box.contains(anchor):
        callouts.append((anchor, None))
        edge = pya.Point(min(max(anchor.x, box.left), box.right), min(max(anchor.y, box.bottom), box.top))
        top.shapes(layers["leader"]).insert(pya.Path([anchor, edge], 300))

# Put the labels that found no room in a row above the die, in anchor order
row_y = die.top + 9000
boxes = []
for anchor, unit in sorted((item for item in callouts if item[1]), key=lambda item: item[0].x):
    half_width = text_box(unit, label_size, anchor).width() // 2
    x = max(anchor.x, (boxes[-1][0].right + 2500 + half_width) if boxes else die.left + half_width)
    boxes.append((text_box(unit, label_size, pya.Point(x, row_y)), anchor, unit))
overflow = boxes[-1][0].right - die.right if boxes else 0
if overflow > 0:
    shifted = []
    limit = die.right
    for box, anchor, unit in reversed(boxes):
        move = max(0, box.right - limit)
        shifted.append((box.moved(-move, 0), anchor, unit))
        limit = box.left - move - 2500
    boxes = list(reversed(shifted))
for box, anchor, unit in boxes:
    top.shapes(layers[unit + " halo"]).insert(box)
    write(unit, label_size, box.center(), "white")
    top.shapes(layers["leader"]).insert(pya.Path([anchor, pya.Point(box.center().x, box.bottom)], 300))
for anchor, unit in callouts:
    top.shapes(layers["leader"]).insert(pya.Box(anchor.x - 800, anchor.y - 800, anchor.x + 800, anchor.y + 800))

# Draw the legend below the die
key_size = 5500
row_pitch = 9000
per_row = 3
column_width = die.width() // per_row
entries = [(unit, f"{unit} ({count[unit]} cells)") for unit in units]
entries.append(("other", f"buffers, other cells ({count['other']})"))
entries.append(("partition", "channel partition"))
entries.append(("macro", "SRAM macro"))
entries.append(("strap", "M8/M9 supply strap"))
key_top = die.bottom - 9000
for position, (key, text) in enumerate(entries):
    x = die.left + (position % per_row) * column_width
    y = key_top - (position // per_row) * row_pitch
    swatch = pya.Box(x, y - 3000, x + 8000, y + 3000)
    top.shapes(layers[key]).insert(swatch)
    top.shapes(layers["leader"]).insert(swatch)
    write(text, key_size, pya.Point(x + 11000, y), "white", centred=False)
y = key_top - (-(-len(entries) // per_row)) * row_pitch - 2000
notes = [
    "C0-C3 capture buffer (fakeram_256x128), R0-R2 refinement memory (fakeram_256x64), S refinement store (fakeram7_128x64)",
    "Unnamed gates take the unit of the cells they connect to",
    f"Each {bin_size / 1000:.1f} um bin shows the unit with the most cell area, lighter below 30% utilization",
    f"Routed top {os.path.basename(def_path)}, die {die.width() / 1000:.1f} x {die.height() / 1000:.1f} um (black outline), "
    f"core {core.width() / 1000:.1f} x {core.height() / 1000:.1f} um (grey outline)",
]
for note in notes:
    write(note, key_size, pya.Point(die.left, y), "white", centred=False)
    y -= row_pitch

# Draw a 100 um scale bar in the last legend row
bar = 100000
bar_x = die.right - bar
bar_y = key_top - (len(entries) // per_row) * row_pitch
top.shapes(layers["bar"]).insert(pya.Box(bar_x, bar_y - 600, bar_x + bar, bar_y + 600))
for tick in range(0, bar + 1, 25000):
    tall = 3000 if tick % 50000 == 0 else 1800
    top.shapes(layers["bar"]).insert(pya.Box(bar_x + tick - 400, bar_y, bar_x + tick + 400, bar_y + tall))
write("100 um", key_size, pya.Point(bar_x - 9000 - text_width("100 um", key_size), bar_y), "white", centred=False)

# Render the picture at the layout's aspect
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
for index, fill, frame, pattern, line_width in styles:
    props = pya.LayerPropertiesNode()
    props.source = f"{layout.get_info(index).layer}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    props.width = line_width
    view.insert_layer(view.end_layers(), props)
view.max_hier()
frame = top.bbox().enlarged(5000, 5000)
height = round(width * frame.height() / frame.width())
progress(f"{def_path} -> {image} ({width} x {height})")
view.save_image_with_options(image, width, height, 0, 2, 0, frame.to_dtype(layout.dbu), False)
