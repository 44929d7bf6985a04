#!/usr/bin/env python3
# Workload power breakdown

import argparse
import collections
import gzip
import json
import os
import re
import sys
import time
import tomllib

STARTED = time.time()


def progress(message):
    print(f"[power {time.time() - STARTED:6.1f} s] {message}", file=sys.stderr, flush=True)


def fail(message):
    print(f"FAIL {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def read_text(path):
    need(path)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def milliwatts(value):
    return f"{value:9.3f}"


# Liberty

LIBERTY_TOKEN = re.compile(
    r"\b(cell|pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)"
    r"|\bdirection\s*:\s*\"?(\w+)"
    r"|\bclock\s*:\s*\"?(true)"
    r"|\b(ff|ff_bank|latch|latch_bank)\s*\("
    r"|\b(clock_gating_integrated_cell)\s*:"
    r"|\b(rise_power|fall_power)\s*\(\w*\)\s*\{[^}]*?values\s*\(\s*([^)]*)\)")


def read_liberty(path, cells):
    text = read_text(path)
    cell = pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        kind, name, direction, clock, storage, gating, power, values = match.groups()
        if kind == "cell":
            cell = cells.setdefault(name, {"pins": {}, "clock_pins": set(), "sequential": False,
                                           "gate": False, "clock_energy_pj": {}, "library": path})
            pin = None
        elif cell is None:
            continue
        elif kind in ("pin", "bus"):
            pin = name
        elif direction and pin:
            cell["pins"][pin] = direction
        elif clock and pin:
            cell["clock_pins"].add(pin)
        elif storage:
            cell["sequential"] = True
        elif gating:
            cell["gate"] = True
        elif power and pin in cell["clock_pins"]:
            numbers = [float(item) for item in re.findall(r"-?[\d.]+(?:e-?\d+)?", values)]
            cell["clock_energy_pj"].setdefault(pin, []).append(sum(numbers) / len(numbers))
    if cell is None:
        fail(f"{path}: no cell found")


# Netlist

STATEMENT = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\)\s*;\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, cells):
    text = read_text(path)
    ports = {}
    for direction, high, low, name in DECLARATION.findall(text):
        name = plain(name)
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    instances = {}
    for cell, name, body in STATEMENT.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cell = plain(cell)
        name = plain(name)
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                pins[pin] = [plain(item) for item in net[1:-1].split(",") if item.strip()]
            elif net:
                pins[pin] = [plain(net)]
        # Fill and taps have no Liberty and no signal pins, so they stand as physical cells.
        if cell not in cells:
            if pins:
                fail(f"{path}: instance {name} of cell {cell} that no Liberty file holds")
            cells[cell] = {"pins": {}, "clock_pins": set(), "sequential": False, "gate": False,
                           "clock_energy_pj": {}, "library": None}
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path}: no instance parsed")
    leftover = len(re.findall(r"\)\s*;\s*$", text, re.M)) - len(instances) - text.count("\nmodule ") - (1 if text.startswith("module ") else 0)
    if leftover > 0:
        fail(f"{path}: {leftover} statements that end like an instance were not parsed")
    return ports, instances


# Activity

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = ACTIVITY.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith(("foreach ", "    ", "}")) or not line:
                continue
            else:
                fail(f"{path}:{number}: unparsed line: {line[:120]}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


# Instance power table

def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line: {line[:120]}")
            try:
                values = [float(item) * 1e3 for item in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line[:120]}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: parts do not add up to the total")
            rows[fields[0]] = (fields[1], *values)
    return rows


# Names

UNIT_NAME = re.compile(r"^(u_\w+)[.]")
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|max_length|wire|split)\d+$")
PORT_NAME = re.compile(r"^(input|output|port_buffer)\d+$|^scan_in_buffer_\d+$")
HOLD_NAME = re.compile(r"^hold\d+$")
PHYSICAL_NAME = re.compile(r"^(FILLER|TAP|PHY|DECAP)")


def register_group(name):
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description="Break down a level's sign-off workload power.")
    parser.add_argument("level", help="folder with report.json, power/ and activity/")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--limits", required=True, help="signoff/NAME.limits.toml with [power] macro_mw")
    parser.add_argument("--child", action="append", default=[], help="CELL=FOLDER of a hardened block's own run")
    parser.add_argument("--out", help="write the tables here as well")
    parser.add_argument("--summary", help="JSON file to update with this level's figures")
    parser.add_argument("--key", help="key of this level in the summary")
    parser.add_argument("--run-name", help="name of the runs for the summary")
    parser.add_argument("--hold-threshold", type=float, default=0.1,
                        help="Q toggles per clock cycle below which a flop counts as holding")
    arguments = parser.parse_args()
    level = arguments.level
    lines = []

    def say(text=""):
        lines.append(text)

    # Read the run's figures
    report = json.loads(read_text(os.path.join(level, "report.json")))
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"{level}/report.json: no figure {key}")
    power_check = report.get("checks", {}).get("power", {})
    progress(f"{report.get('name')}: power_mw {figures['power_mw']:.3f}")

    # Read the macro settings and the hardened blocks
    limits = tomllib.loads(read_text(arguments.limits))
    macro_mw = dict(limits.get("power", {}).get("macro_mw", {}))
    children = {}
    for item in arguments.child:
        cell, _, folder = item.partition("=")
        child = json.loads(read_text(os.path.join(folder, "report.json")))
        children[cell] = child["figures"]["power_mw"]
        macro_mw.setdefault(cell, children[cell])
    progress(f"macro_mw {macro_mw}")

    # Read Liberty, the kit's from the run's script and the macros from the folder
    script = read_text(os.path.join(level, "power", "power.tcl"))
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", script)
    if not match:
        fail(f"{level}/power/power.tcl: no library list")
    cells = {}
    macro_cells = set()
    for library in re.findall(r'"([^"]+)"', match.group(1)):
        base = os.path.basename(library)
        if re.match(r"macro\d+\.lib$", base):
            library = os.path.join(level, "power", base)
            before = set(cells)
            read_liberty(library, cells)
            macro_cells |= set(cells) - before
        else:
            read_liberty(library, cells)
        progress(f"read {library}: {len(cells)} cells so far")

    # Read the run's tables
    rows = read_instances(os.path.join(level, "power", "instances.tsv"))
    progress(f"read {len(rows)} instances")
    activity = read_activity(os.path.join(level, "activity", "activity.tcl"))
    progress(f"read activity of {len(activity)} pins and ports")
    clock_cells = set()
    sequential_cells = set()
    clock_log = os.path.join(level, "power", "clocks.log")
    with open(need(clock_log)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields[:2] == ["GROUP", "clock"]:
                clock_cells.add(fields[2])
            elif fields[:2] == ["GROUP", "sequential"]:
                sequential_cells.add(fields[2])
            elif fields and fields[0] in ("CLOCK", "SCRIPT"):
                continue
            else:
                fail(f"{clock_log}:{number}: unparsed line: {line.strip()[:120]}")
    sdc = read_text(os.path.join(level, "power", "mode.sdc"))
    ports, instances = read_netlist(arguments.netlist, cells)
    progress(f"read {len(instances)} instances and {len(ports)} ports from {arguments.netlist}")

    # Match the netlist to the power table
    missing = set(rows) - set(instances)
    extra = set(instances) - set(rows)
    if missing or extra:
        fail(f"netlist and instances.tsv differ: {len(missing)} only in the table (first {sorted(missing)[:3]}), "
             f"{len(extra)} only in the netlist (first {sorted(extra)[:3]})")
    for name, (cell, *_rest) in rows.items():
        if instances[name][0] != cell:
            fail(f"{name}: {cell} in instances.tsv, {instances[name][0]} in the netlist")

    # Reconcile with the run's figures
    parts = [sum(row[index] for row in rows.values()) for index in (1, 2, 3, 4)]
    macro_count = collections.Counter(row[0] for row in rows.values() if row[0] in macro_mw)
    fixed = sum(macro_mw[cell] * count for cell, count in macro_count.items())
    rebuilt = parts[3] + fixed
    say(f"Power breakdown of {report.get('name')}, {power_check.get('items', [{}, {}])[1].get('text', '')}")
    say(f"from {level} (report.json, power/instances.tsv, activity/activity.tcl) and {arguments.netlist}")
    say()
    say("Reconciliation with report.json")
    say(f"  {'figure':28s} {'report':>10s} {'instances':>10s} {'difference':>11s}")
    checks = [("internal_power_mw", parts[0]), ("switching_power_mw", parts[1]), ("leakage_power_mw", parts[2]),
              ("power_mw", rebuilt)]
    failed = []
    for key, value in checks:
        reported = figures[key]
        difference = value - reported
        say(f"  {key:28s} {reported:10.3f} {value:10.3f} {difference:+11.4f}")
        if abs(difference) > 1e-3 * max(abs(reported), 1e-9):
            failed.append(key)
    for cell, count in sorted(macro_count.items()):
        say(f"  power_mw adds macro_mw {macro_mw[cell]:.3f} mW x {count} {cell}")
    copies = rebuilt / figures["power_mw"]
    say(f"  instances.tsv holds {'one copy of the level' if abs(copies - 1) < 1e-3 else f'{copies:.3f} times the level'}"
        f" (sum of instances plus macro_mw over power_mw = {copies:.5f})")
    say()
    if failed:
        print("\n".join(lines))
        fail(f"instances do not add up to report.json within 0.1%: {', '.join(failed)}")
    progress("instances reconcile with report.json")

    # Build the net graph
    drivers = {}
    loads = collections.defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("", name)
        else:
            loads[name].append(("", name))
    for name, (cell, pins) in instances.items():
        directions = cells[cell]["pins"]
        for pin, nets in pins.items():
            direction = directions.get(pin)
            if direction is None:
                fail(f"{name}: pin {pin} not in the Liberty of {cell}")
            for net in nets:
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    progress(f"built {len(drivers)} driven nets")

    def rate(name, pin):
        key = f"{name}.{pin}" if name else pin
        if key not in activity:
            fail(f"no activity for {key}")
        return activity[key]

    def outputs(name):
        cell, pins = instances[name]
        return [(pin, nets) for pin, nets in pins.items() if cells[cell]["pins"][pin] == "output"]

    def inputs(name):
        cell, pins = instances[name]
        return [(pin, nets) for pin, nets in pins.items() if cells[cell]["pins"][pin] != "output"]

    # Trace the clocks from their sources
    sources = {}
    for line in sdc.splitlines():
        match = re.match(r"create_(generated_)?clock -name (\S+) .*\[get_(pins|ports) \{(\S+)\}\]\s*$", line)
        if not match:
            continue
        generated, clock, kind, target = match.groups()
        # A generated clock on an output port forwards a clock and starts no tree.
        if generated and kind == "ports":
            continue
        sources[target.replace("/", ".")] = clock
    if not sources:
        fail(f"{level}/power/mode.sdc: no clock")

    # Trace a toggling input port that reaches the clock network through buffers as a clock of its own
    network = set(clock_cells)
    for port, direction in ports.items():
        if direction != "input" or port in sources:
            continue
        path = []
        frontier = [port]
        reached = False
        while frontier and not reached and len(path) < 20:
            following = []
            for net in frontier:
                for name, pin in loads.get(net, []):
                    if not name:
                        continue
                    if name in clock_cells:
                        reached = True
                        continue
                    cell = instances[name][0]
                    if cells[cell]["sequential"] or len(inputs(name)) != 1 or len(outputs(name)) != 1:
                        continue
                    path.append(name)
                    following.append(outputs(name)[0][1][0])
            frontier = following
        if reached and activity.get(port, (0, 0))[0] > 0:
            sources[port] = port
            network.update(path)
    progress(f"clock sources {sources}")
    domain_of_net = {}
    depth_of_cell = {}
    gated_cell = {}
    domain_of_cell = {}
    queue = collections.deque()
    for target, clock in sources.items():
        if "." in target:
            name, pin = target.rsplit(".", 1)
            net = instances[name][1][pin][0]
            depth_of_cell[name] = 0
            gated_cell[name] = True
            domain_of_cell[name] = clock
        else:
            net = target
        domain_of_net[net] = (clock, 0, "." in target)
        queue.append(net)
    clock_sinks = {}
    while queue:
        net = queue.popleft()
        clock, depth, gated = domain_of_net[net]
        for name, pin in loads.get(net, []):
            if not name:
                continue
            cell = instances[name][0]
            is_gate = cells[cell]["gate"]
            if name in network and not cells[cell]["sequential"]:
                if is_gate and pin not in cells[cell]["clock_pins"]:
                    continue
                for output_pin, nets in outputs(name):
                    target = f"{name}.{output_pin}"
                    if target in sources or nets[0] in domain_of_net:
                        continue
                    # A clock mux passes one of its inputs, so the domain is the input whose rate the output shows.
                    if not is_gate and abs(rate(name, output_pin)[0] - rate(name, pin)[0]) > 0.01 * rate(name, pin)[0]:
                        continue
                    domain_of_net[nets[0]] = (clock, depth + 1, gated or is_gate)
                    depth_of_cell[name] = depth + 1
                    gated_cell[name] = gated or is_gate
                    domain_of_cell[name] = clock
                    queue.append(nets[0])
            elif pin in cells[cell]["clock_pins"]:
                clock_sinks[name] = (clock, depth, gated)
    untraced = [name for name in network if name not in domain_of_cell]
    if untraced:
        fail(f"{len(untraced)} clock network cells not reached from a clock source, first {untraced[:3]}")
    progress(f"traced clocks to {len(clock_sinks)} clock pins through {len(domain_of_cell)} clock cells")

    # Class of every instance
    def classify(name, cell):
        if cell in children:
            return "hardened block"
        if cell in macro_cells:
            return "macro"
        if PHYSICAL_NAME.match(name):
            return "physical"
        if cells[cell]["gate"]:
            return "clock gate"
        if cells[cell]["sequential"]:
            return "flop"
        if name in network:
            return "clock tree"
        if HOLD_NAME.match(name):
            return "hold pad"
        if REPAIR_NAME.match(name):
            return "repair buffer"
        if PORT_NAME.match(name):
            return "port buffer"
        return "logic"

    classes = {name: classify(name, row[0]) for name, row in rows.items()}
    for name, kind in classes.items():
        if kind == "physical" and rows[name][4] != 0:
            fail(f"{name}: physical cell with power {rows[name][4]} mW")
        if kind == "flop" and name not in clock_sinks:
            fail(f"{name}: flop whose clock pin no clock reaches")
        if kind == "flop" and name not in sequential_cells:
            fail(f"{name}: flop that clocks.log does not list as sequential")

    # Unit and domain of every cell, by name or by the nearest register, macro or named cell it feeds
    def spread(seeds, skip):
        label = dict(seeds)
        queue = collections.deque(seeds)
        while queue:
            name = queue.popleft()
            for pin, nets in inputs(name):
                for net in nets:
                    driver = drivers.get(net)
                    if not driver or not driver[0] or driver[0] in label or skip(driver[0]):
                        continue
                    label[driver[0]] = label[name]
                    queue.append(driver[0])
        forward = collections.deque(label)
        while forward:
            name = forward.popleft()
            for pin, nets in outputs(name):
                for net in nets:
                    for load, _ in loads.get(net, []):
                        if load and load not in label and not skip(load):
                            label[load] = label[name]
                            forward.append(load)
        return label

    unit_seeds = {}
    for name in rows:
        if classes[name] == "physical":
            continue
        match = UNIT_NAME.match(name) or (re.match(r"^(u_\w+)$", name) if rows[name][0] in children else None)
        if match:
            unit_seeds[name] = match.group(1)
    unit_of = spread(unit_seeds, lambda name: name in network or classes[name] == "physical")
    domain_seeds = {}
    for name in rows:
        if name in clock_sinks and classes[name] != "clock gate":
            domain_seeds[name] = clock_sinks[name][0]
    domain_of = spread(domain_seeds, lambda name: name in network or classes[name] == "physical")
    progress(f"placed {len(unit_of)} cells in units and {len(domain_of)} in clock domains")

    def unit(name):
        kind = classes[name]
        if kind == "clock tree":
            return "clock tree"
        if kind == "port buffer":
            return "port buffers"
        return unit_of.get(name, "top level, no unit")

    def domain(name):
        if name in domain_of_cell:
            return domain_of_cell[name]
        return domain_of.get(name, "no register")

    # Sum by class
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])

    def add(table, key, name, share=1.0):
        cell, internal, switching, leakage, total = rows[name]
        entry = table[key]
        entry[0] += 1
        entry[1] += internal * share
        entry[2] += switching * share
        entry[3] += leakage * share
        entry[4] += total * share

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_domain = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    fixed_by_unit = collections.Counter()
    fixed_by_domain = collections.Counter()
    fixed_by_class = collections.Counter()
    macro_rows = []
    for name, row in rows.items():
        kind = classes[name]
        if kind == "physical":
            continue
        cell = row[0]
        if kind == "macro":
            key = f"macro {name} ({cell}), Liberty"
        elif kind in ("flop", "logic"):
            key = f"{kind}, {unit(name)}"
        else:
            key = kind
        add(by_class, key, name)
        add(by_unit, unit(name), name)
        add(by_domain, domain(name), name)
        if cell in macro_mw:
            extra = macro_mw[cell]
            label = f"hardened block {name} ({cell}), own run" if kind == "hardened block" else f"macro {name} ({cell}), macro_mw"
            fixed_by_class[label] += extra
            fixed_by_unit[unit(name)] += extra
            fixed_by_domain[domain(name)] += extra
        if kind in ("macro", "hardened block"):
            macro_rows.append(name)

    def table(title, data, fixed):
        say(title)
        say(f"  {'':52s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'fixed':>9s} {'total':>9s} {'share':>7s}")
        keys = sorted(set(data) | set(fixed), key=lambda key: -(data[key][4] if key in data else 0) - fixed.get(key, 0))
        result = []
        grand = 0.0
        for key in keys:
            entry = data[key] if key in data else [0, 0.0, 0.0, 0.0, 0.0]
            total = entry[4] + fixed.get(key, 0)
            grand += total
            result.append({"name": key, "cells": entry[0], "internal_mw": entry[1], "switching_mw": entry[2],
                           "leakage_mw": entry[3], "fixed_mw": fixed.get(key, 0), "total_mw": total,
                           "share_pct": 100 * total / figures["power_mw"]})
            say(f"  {key[:52]:52s} {entry[0]:7d} {milliwatts(entry[1])} {milliwatts(entry[2])} {milliwatts(entry[3])} "
                f"{milliwatts(fixed.get(key, 0))} {milliwatts(total)} {100 * total / figures['power_mw']:6.2f}%")
        say(f"  {'sum':52s} {'':7s} {'':9s} {'':9s} {'':9s} {'':9s} {milliwatts(grand)} "
            f"{grand - figures['power_mw']:+.4f} mW against power_mw")
        if abs(grand - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
            print("\n".join(lines))
            fail(f"{title}: classes sum to {grand:.4f} mW, power_mw is {figures['power_mw']:.4f}")
        say()
        return result

    # Coarse classes first, then the full split
    coarse = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    coarse_fixed = collections.Counter()
    for key, entry in by_class.items():
        group = key.split(",")[0].split(" u_")[0]
        if key.startswith("macro "):
            group = "macros, Liberty"
        for index in range(5):
            coarse[group][index] += entry[index]
    for key, value in fixed_by_class.items():
        coarse_fixed["hardened blocks, own run" if key.startswith("hardened") else "macros, macro_mw"] += value
    summary = {"level": report.get("name"), "runs": arguments.run_name, "run": power_check.get("items", [{}, {}])[1].get("text", ""),
               "netlist": arguments.netlist,
               "report": {key: figures[key] for key in figures if key.endswith("_mw") or key.startswith("workload")},
               "instances": {"internal_mw": parts[0], "switching_mw": parts[1], "leakage_mw": parts[2],
                             "total_mw": parts[3], "macro_mw_added": fixed, "rebuilt_power_mw": rebuilt,
                             "copies": copies}}
    summary["by_class"] = table("By class", coarse, coarse_fixed)
    summary["by_class_detail"] = table("By class, flops and logic by unit, each macro", by_class, fixed_by_class)
    summary["by_unit"] = table("By unit (tool-made cells by the nearest register or named cell they feed)", by_unit, fixed_by_unit)
    summary["by_domain"] = table("By clock domain (flops and macros by their clock pin, other cells by the register they feed)",
                                 by_domain, fixed_by_domain)

    # Cross-check with the timer's own groups
    clock_group = sum(rows[name][4] for name in clock_cells)
    say("Timer's groups against these classes")
    say(f"  clock_power_mw {figures.get('clock_power_mw', float('nan')):.3f}, clocks.log clock cells {clock_group:.3f}")
    flops = sum(entry[4] for key, entry in by_class.items() if key.startswith("flop"))
    say(f"  sequential_power_mw {figures.get('sequential_power_mw', float('nan')):.3f}, flops {flops:.3f}")
    say()

    # Clock tree by domain, level and gating
    tree = collections.defaultdict(lambda: [0, 0.0])
    for name in network:
        key = (domain_of_cell[name], depth_of_cell[name], "behind a gate" if gated_cell[name] else "free")
        tree[key][0] += 1
        tree[key][1] += rows[name][4]
    say("Clock network (clock tree cells, gates and the mux) by domain, level from the source and gating")
    say(f"  {'domain':12s} {'level':>5s} {'gating':14s} {'cells':>6s} {'mW':>9s}")
    summary["clock_tree"] = []
    for key in sorted(tree):
        say(f"  {key[0]:12s} {key[1]:5d} {key[2]:14s} {tree[key][0]:6d} {milliwatts(tree[key][1])}")
        summary["clock_tree"].append({"domain": key[0], "level": key[1], "gating": key[2],
                                      "cells": tree[key][0], "mw": tree[key][1]})
    gating_total = collections.Counter()
    for key, (count, value) in tree.items():
        gating_total[key[2]] += value
    say(f"  free {gating_total['free']:.3f} mW, behind a gate {gating_total['behind a gate']:.3f} mW")
    say()
    summary["clock_tree_gating_mw"] = dict(gating_total)

    # Clock gates and gated flops
    say("Clock gates")
    summary["clock_gates"] = []
    for name in sorted(name for name in rows if classes[name] == "clock gate"):
        cell, pins = instances[name]
        enable = [rate(name, pin) for pin in ("ENA",) if pin in pins]
        say(f"  {name:50s} {cell:22s} {rows[name][4]:8.4f} mW  ENA duty {enable[0][1] if enable else float('nan'):.4f}")
        summary["clock_gates"].append({"name": name, "cell": cell, "mw": rows[name][4],
                                       "enable_duty": enable[0][1] if enable else None})
    say()

    # Macros: clock-pin energy and enables
    say("Macros: Liberty power, clock-pin share and enable activity")
    summary["macros"] = []
    for name in sorted(macro_rows):
        cell, pins = instances[name]
        if cell in children:
            say(f"  {name:45s} {cell:18s} counted with its own run's {children[cell]:.3f} mW")
            continue
        clock_mw = 0.0
        notes = []
        for pin, energies in cells[cell]["clock_energy_pj"].items():
            toggles = rate(name, pin)[0]
            energy = sum(energies) / len(energies)
            clock_mw += energy * 1e-12 * toggles * 1e3
            notes.append(f"{pin} {energy:.3f} pJ x {toggles / 2 / 1e6:.1f} M cycles/s")
        enables = {}
        for pin in ("ren_in", "wen_in", "ce_in", "we_in"):
            if pin in pins:
                toggles, duty = rate(name, pin)
                enables[pin] = {"duty": duty, "toggles_per_s": toggles}
        liberty = rows[name][4]
        say(f"  {name:45s} {cell:18s} Liberty {liberty:.4f} mW, clock pins {clock_mw:.4f} mW "
            f"({100 * clock_mw / liberty if liberty else 0:.1f}%), macro_mw {macro_mw.get(cell, 0):.3f}")
        say(f"    {'; '.join(notes)}")
        say("    enables: " + ", ".join(f"{pin} high {100 * value['duty']:.2f}% of the time, {value['toggles_per_s'] / 1e6:.2f} M toggles/s"
                                   for pin, value in enables.items()))
        summary["macros"].append({"name": name, "cell": cell, "liberty_mw": liberty, "clock_pin_mw": clock_mw,
                                  "macro_mw": macro_mw.get(cell, 0), "clock_pins": notes, "enables": enables,
                                  "domain": domain(name)})
    say()

    # Holding registers
    groups = collections.defaultdict(lambda: {"flops": 0, "internal_mw": 0.0, "leaf_mw": 0.0, "q_toggles": 0.0,
                                             "cycles": 0.0, "clock": set(), "gated": False})
    leaf_load = collections.Counter()
    for name, (clock, depth, gated) in clock_sinks.items():
        driver = drivers.get(instances[name][1][next(iter(cells[instances[name][0]]["clock_pins"]))][0])
        if driver and driver[0]:
            leaf_load[driver[0]] += 1
    every_cycle = {}
    for clock in set(sources.values()):
        rates = [rate(name, next(iter(cells[instances[name][0]]["clock_pins"])))[0]
                 for name, sink in clock_sinks.items() if sink[0] == clock and classes[name] == "flop"]
        every_cycle[clock] = max(rates) if rates else 0
    for name in rows:
        if classes[name] != "flop":
            continue
        cell, pins = instances[name]
        clock_pin = next(iter(cells[cell]["clock_pins"]))
        clock_rate = rate(name, clock_pin)[0]
        q_pins = [pin for pin in ("Q", "QN") if pin in pins]
        if not q_pins:
            fail(f"{name}: flop without Q or QN")
        q_rate = rate(name, q_pins[0])[0]
        group = groups[register_group(name)]
        group["flops"] += 1
        group["internal_mw"] += rows[name][1]
        driver = drivers.get(pins[clock_pin][0])
        if driver and driver[0] in leaf_load:
            group["leaf_mw"] += rows[driver[0]][4] / leaf_load[driver[0]]
        group["q_toggles"] += q_rate
        group["cycles"] += clock_rate / 2
        group["clock"].add(clock_sinks[name][0])
        group["gated"] |= clock_rate < 0.99 * every_cycle[clock_sinks[name][0]]
    threshold = arguments.hold_threshold
    holding = [(key, value) for key, value in groups.items()
               if value["cycles"] and not value["gated"] and value["q_toggles"] / value["cycles"] < threshold]
    holding.sort(key=lambda item: -(item[1]["internal_mw"] + item[1]["leaf_mw"]))
    say(f"Register groups clocked on every edge of their clock whose Q toggles in under {100 * threshold:.0f}% of cycles "
        f"({len(holding)} groups, {sum(value['flops'] for _, value in holding)} flops, "
        f"{sum(value['internal_mw'] + value['leaf_mw'] for _, value in holding):.3f} mW with leaf buffers)")
    say(f"  {'register group':70s} {'clock':8s} {'flops':>6s} {'flop int.':>9s} {'leaf':>8s} {'clock mW':>9s} {'Q/cycle':>8s}")
    summary["holding_threshold"] = threshold
    summary["holding_totals"] = {"groups": len(holding), "flops": sum(value["flops"] for _, value in holding),
                                 "flop_internal_mw": sum(value["internal_mw"] for _, value in holding),
                                 "leaf_mw": sum(value["leaf_mw"] for _, value in holding)}
    summary["holding_top20"] = []
    for key, value in holding[:20]:
        toggle = value["q_toggles"] / value["cycles"]
        clock = ",".join(sorted(value["clock"]))
        say(f"  {key[:70]:70s} {clock:8s} {value['flops']:6d} {value['internal_mw']:9.4f} {value['leaf_mw']:8.4f} "
            f"{value['internal_mw'] + value['leaf_mw']:9.4f} {toggle:8.4f}")
        summary["holding_top20"].append({"group": key, "clock": clock, "flops": value["flops"],
                                         "flop_internal_mw": value["internal_mw"], "leaf_share_mw": value["leaf_mw"],
                                         "clock_mw": value["internal_mw"] + value["leaf_mw"], "q_toggles_per_cycle": toggle})
    say("  Flop internal power is the flops' whole internal power, which for a flop whose Q holds is mostly its clock pin.")
    say("  The leaf share is each driving leaf buffer's power divided over the clock pins it drives.")
    say()

    # Hold pads by what feeds them
    feeders = collections.defaultdict(lambda: [0, 0.0])
    for name in rows:
        if classes[name] != "hold pad":
            continue
        current = name
        seen = set()
        while current and classes.get(current) in ("hold pad", "repair buffer") and current not in seen:
            seen.add(current)
            net = inputs(current)[0][1][0]
            current = drivers.get(net, ("", ""))[0]
            if not current:
                source = "a port"
                break
        else:
            kind = classes.get(current, "")
            source = {"port buffer": "a port buffer", "flop": "a register", "macro": "a macro",
                      "hardened block": "a channel pin"}.get(kind, f"{kind or 'a port'}")
        feeders[source][0] += 1
        feeders[source][1] += rows[name][4]
    say("Hold pads (instances named hold<N> by the flow's hold repair) by what feeds the chain")
    summary["hold_pads"] = []
    for key, (count, value) in sorted(feeders.items(), key=lambda item: -item[1][1]):
        say(f"  {key:20s} {count:6d} {value:9.4f} mW")
        summary["hold_pads"].append({"fed_by": key, "cells": count, "mw": value})
    delay_cells = [name for name in rows if re.match(r"HB\d", rows[name][0]) and classes[name] != "hold pad"]
    say(f"  Delay cells (HB*) not named hold<N>: {len(delay_cells)}, {sum(rows[name][4] for name in delay_cells):.4f} mW, "
        f"by class {dict(collections.Counter(classes[name] for name in delay_cells))}")
    summary["delay_cells_not_hold"] = {"cells": len(delay_cells), "mw": sum(rows[name][4] for name in delay_cells)}
    say()

    text = "\n".join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(f"Written by scripts/power_breakdown.py\n{text}\n")
        progress(f"wrote {arguments.out}")
    if arguments.summary:
        data = {}
        if os.path.isfile(arguments.summary):
            data = json.loads(read_text(arguments.summary))
        data[arguments.key or report.get("name")] = summary
        with open(arguments.summary, "w") as handle:
            json.dump(data, handle, indent=1, default=str)
        progress(f"wrote {arguments.summary}")
    progress("done")


if __name__ == "__main__":
    main()
