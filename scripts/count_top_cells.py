#!/usr/bin/env python3
"""Top cells outside the named units, by cause and by the stage that made them"""

import argparse
import collections
import os
import re
import sys

sys.setrecursionlimit(20000)

parser = argparse.ArgumentParser()
parser.add_argument("defs", nargs="+", help="stage DEFs in flow order, the counted one last")
args = parser.parse_args()


def fail(message):
    sys.exit(f"FAIL {message}")


# Output pins of the standard cells, the channel and the SRAMs
CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
BLOCK_OUTPUTS = {"acc_rd_data", "acc_rd_valid", "rd_out", "rx_in_tready", "rx_out_tdata", "rx_out_tvalid",
                 "rx_tap_data", "rx_tap_valid", "scan_out", "status"}
SEQUENTIAL = re.compile(r"(SDF|DFF|ICG|DHL|DLL)")
BUFFER = re.compile(r"(BUF|HB)")
GATE_NAME = re.compile(r"_\d+_")
REPAIR_DESIGN = re.compile(r"(load_slew|wire|max_length)\d+")
REPAIR_TIMING = re.compile(r"rebuffer\d+")
CLOCK_BUILT = re.compile(r"(clock_trunk|clock_delay|clock_(gate|register|half|smp|port)_feed)\d+")
PORT_BUFFER = re.compile(r"(input|output)\d+|scan_in_buffer_\d+")

# Read the components, and from the counted DEF its pins and nets
component_line = re.compile(r"^- (\S+) (\S+)\b")
connection = re.compile(r"\( (\S+) (\S+) \)")


def read_def(path, with_nets):
    components = {}
    declared = None
    pins = {}
    nets = {}
    section = None
    text = None
    ended = set()
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            if section is None:
                words = line.split()
                if words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    if section == "COMPONENTS":
                        declared = int(words[1])
                continue
            if line.startswith("END "):
                if text is not None:
                    fail(f"{path}: unfinished {section} entry before {line.strip()}")
                ended.add(section)
                section = None
                continue
            stripped = line.strip()
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    text = stripped
                elif text is not None:
                    text += " " + stripped
                elif stripped:
                    fail(f"{path}: unparsed component line: {stripped[:80]}")
                if text is not None and text.endswith(";"):
                    match = component_line.match(text)
                    if not match:
                        fail(f"{path}: unparsed component: {text[:80]}")
                    components[match.group(1)] = match.group(2)
                    text = None
            elif section == "PINS" and with_nets:
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    pins[name] = None
                direction = re.search(r"\+ DIRECTION (\w+)", stripped)
                if direction:
                    pins[name] = direction.group(1)
            elif section == "NETS" and with_nets:
                if stripped.startswith("- "):
                    text = stripped
                elif text is not None and not stripped.startswith(("+", "NEW")):
                    text += " " + stripped
                if text is not None and ("+" in text or ";" in text):
                    head = re.split(r"[+;]", text)[0]
                    nets[head.split()[1]] = connection.findall(head)
                    text = None
    if "COMPONENTS" not in ended or declared is None:
        fail(f"{path}: no complete COMPONENTS section")
    if len(components) != declared:
        fail(f"{path}: {len(components)} components read, {declared} declared")
    if with_nets and ("NETS" not in ended or "PINS" not in ended):
        fail(f"{path}: no complete PINS and NETS sections")
    return components, pins, nets


stages = []
for index, path in enumerate(args.defs):
    last = index == len(args.defs) - 1
    components, pins, nets = read_def(path, last)
    stage = os.path.splitext(os.path.basename(path))[0]
    stages.append((stage, components))
    print(f"Read {path}: {len(components)} components" + (f", {len(nets)} nets" if last else ""), flush=True)
cells = stages[-1][1]

# Find each net's driver and loads
driver = {}
loads = collections.defaultdict(list)
inputs_of = collections.defaultdict(list)
outputs_of = collections.defaultdict(list)
for net, members in nets.items():
    for inst, pin in members:
        if inst == "PIN":
            if pins.get(pin) == "INPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
            continue
        if inst not in cells:
            fail(f"net {net} names {inst}, which is not a component")
        master = cells[inst]
        is_block = master.startswith(("pimc_", "fakeram"))
        if (pin in CELL_OUTPUTS and not is_block) or (is_block and re.sub(r"\[.*", "", pin) in BLOCK_OUTPUTS):
            if net in driver:
                fail(f"net {net} has two drivers, {driver[net]} and {(inst, pin)}")
            driver[net] = (inst, pin)
            outputs_of[inst].append(net)
        else:
            loads[net].append((inst, pin))
            inputs_of[inst].append((pin, net))


def is_stop(inst):
    master = cells[inst]
    return inst == "PIN" or master.startswith(("pimc_", "fakeram", "TIE")) or SEQUENTIAL.match(master)


def port_group(pin):
    return re.sub(r"\[.*", "", pin)


# Start points of the fan-in cone of a net: port names, "register", "channel", "sram", "tie"
cone_memo = {}


def fan_in(net):
    if net in cone_memo:
        return cone_memo[net]
    cone_memo[net] = frozenset()
    if net not in driver:
        fail(f"net {net} has no driver")
    inst, pin = driver[net]
    if inst == "PIN":
        found = frozenset([port_group(pin)])
    elif is_stop(inst):
        master = cells[inst]
        found = frozenset(["channel" if master.startswith("pimc_") else "sram" if master.startswith("fakeram")
                           else "tie" if master.startswith("TIE") else "register"])
    else:
        found = frozenset()
        for input_pin, input_net in inputs_of[inst]:
            found |= fan_in(input_net)
    cone_memo[net] = found
    return found


# End points of the fan-out cone of a net: "port", "channel:<pin>", "sram", "register:<pin>"
fanout_memo = {}


def fan_out(net):
    if net in fanout_memo:
        return fanout_memo[net]
    fanout_memo[net] = frozenset()
    found = set()
    for inst, pin in loads[net]:
        if inst == "PIN":
            found.add("port")
        elif cells[inst].startswith("pimc_"):
            found.add("channel:" + port_group(pin))
        elif cells[inst].startswith("fakeram"):
            found.add("sram")
        elif is_stop(inst):
            found.add("register:" + pin)
        else:
            for output_net in outputs_of[inst]:
                found |= fan_out(output_net)
    fanout_memo[net] = frozenset(found)
    return fanout_memo[net]


def buffer_net(inst, pin):
    nets_found = [net for input_pin, net in inputs_of[inst] if input_pin == pin] if pin == "A" else outputs_of[inst]
    if len(nets_found) != 1:
        fail(f"{inst} ({cells[inst]}) has no single {pin} net")
    return nets_found[0]


# Driver of a buffer chain, walked up through buffers, and the chain's loads
def chain_driver(inst):
    seen = set()
    while True:
        source = driver.get(buffer_net(inst, "A"))
        if source is None:
            fail(f"{inst} has an undriven input")
        if source[0] != "PIN" and BUFFER.match(cells[source[0]]) and not is_stop(source[0]) \
                and source[0] not in seen and not source[0].startswith("u_"):
            seen.add(source[0])
            inst = source[0]
            continue
        return source


def chain_loads(inst):
    found = []
    stack = [inst]
    seen = set()
    while stack:
        current = stack.pop()
        for load_inst, load_pin in loads[buffer_net(current, "Y")]:
            if load_inst != "PIN" and BUFFER.match(cells[load_inst]) and load_pin == "A" \
                    and not load_inst.startswith("u_") and load_inst not in seen:
                seen.add(load_inst)
                stack.append(load_inst)
            else:
                found.append((load_inst, load_pin))
    return found


def hold_class(inst):
    starts = fan_in(buffer_net(inst, "A"))
    ends = fan_out(buffer_net(inst, "Y"))
    if any(start.startswith("tx_in") for start in starts):
        return "Hold pads, TX inputs"
    if any(start.startswith("rx_in") for start in starts):
        return "Hold pads, RX inputs"
    if any(start.startswith("s_axil") for start in starts):
        return "Hold pads, AXI4-Lite inputs"
    if any(start.startswith("scan_") for start in starts):
        return "Hold pads, scan ports"
    if ends and all(end == "register:SI" for end in ends):
        return "Hold pads, scan chain hops"
    return "Hold pads, register paths"


def buffer_class(inst, tool):
    source_inst, source_pin = chain_driver(inst)
    sinks = chain_loads(inst)
    if source_inst == "PIN" and source_pin in ("scan_en", "scan_mode"):
        return "Scan enable tree"
    if source_inst == "PIN" or any(sink[0] == "PIN" for sink in sinks):
        return "Port net buffers"
    sink_masters = [cells[sink[0]] for sink in sinks]
    if any(master.startswith("pimc_") and sink[1].startswith("basis_") for master, sink in zip(sink_masters, sinks)):
        return "Broadcast repeaters"
    if any(master.startswith("pimc_") for master in sink_masters) or cells[source_inst].startswith("pimc_"):
        return "Channel control and read-back"
    if any(master.startswith("fakeram") for master in sink_masters) or cells[source_inst].startswith("fakeram"):
        return "SRAM pin buffers"
    return f"{tool} buffers, other logic"


def classify(inst, master):
    if master.startswith("FILLER"):
        return "outside", "Filler"
    if master.startswith("TAPCELL"):
        return "outside", "Tap and end cap"
    if master.startswith("pimc_"):
        return "inside", "Channel partition"
    if master.startswith("fakeram"):
        return "inside", "SRAM macro"
    if inst.startswith("u_"):
        if master.startswith("TIE"):
            return "inside", "Tie cell per load, named after it"
        return "inside", "Unit register or placed cell"
    if GATE_NAME.fullmatch(inst):
        if master.startswith("TIE"):
            return "outside", "Tie cell from synthesis"
        touches = set()
        for pin, net in inputs_of[inst]:
            touches |= fan_in(net)
        for net in outputs_of[inst]:
            touches |= fan_out(net)
        if touches and not any(touch.startswith(("register", "sram", "tie")) for touch in touches):
            return "outside", "Synthesis glue between ports and channels"
        return "outside", "Synthesized gate of a unit"
    if re.fullmatch(r"remap\d+", inst):
        return "outside", "Logic rebuilt by setup repair"
    if re.fullmatch(r"hold\d+", inst):
        return "outside", hold_class(inst)
    if PORT_BUFFER.fullmatch(inst):
        return "outside", "Port buffer"
    if re.fullmatch(r"scan_out_gate_\d+", inst):
        return "outside", "Scan-out gate of a top chain"
    if inst.startswith("clkbuf_"):
        return "outside", "Clock tree builder buffer"
    if CLOCK_BUILT.fullmatch(inst):
        return "outside", "Clock trunk, feeds, delay"
    if REPAIR_DESIGN.fullmatch(inst):
        return "outside", buffer_class(inst, "repair_design")
    if REPAIR_TIMING.fullmatch(inst):
        return "outside", buffer_class(inst, "repair_timing")
    return None, None


# Classify every component, and date it by the first DEF that holds it
table = collections.defaultdict(collections.Counter)
unknown = []
stage_names = [stage for stage, components in stages]
for inst, master in cells.items():
    scope, name = classify(inst, master)
    if scope is None:
        unknown.append(f"{inst} ({master})")
        continue
    first = next(stage for stage, components in stages if inst in components)
    table[(scope, name)][first] += 1
if unknown:
    fail(f"{len(unknown)} components of no known class, first {', '.join(unknown[:5])}")

# Print the table by class and stage
width = max(len(name) for scope, name in table) + 2
column = max(12, max(len(stage) for stage in stage_names) + 2)
header = f"{'class':<{width}}" + "".join(f"{stage:>{column}}" for stage in stage_names) + f"{'total':>10}"
grand = 0
for scope, title in (("outside", "Outside the u_* units"), ("inside", "Inside the u_* units")):
    rows = sorted((key for key in table if key[0] == scope), key=lambda key: -sum(table[key].values()))
    print(f"\n{title}\n{header}")
    column_totals = collections.Counter()
    for key in rows:
        counts = table[key]
        column_totals.update(counts)
        print(f"{key[1]:<{width}}" + "".join(f"{counts[stage] or '':>{column}}" for stage in stage_names)
              + f"{sum(counts.values()):>10}")
    subtotal = sum(column_totals.values())
    grand += subtotal
    print(f"{'subtotal':<{width}}" + "".join(f"{column_totals[stage] or '':>{column}}" for stage in stage_names)
          + f"{subtotal:>10}")
    if scope == "outside":
        physical = sum(sum(table[key].values()) for key in rows if key[1] in ("Filler", "Tap and end cap"))
        print(f"{'outside, less fill and taps':<{width}}" + " " * column * len(stage_names) + f"{subtotal - physical:>10}")

if grand != len(cells):
    fail(f"the table holds {grand} cells, the DEF {len(cells)}")
print(f"\nAll {grand} components of {args.defs[-1]} classified")
