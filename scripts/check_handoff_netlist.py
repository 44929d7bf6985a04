#!/usr/bin/env python3
"""Structural comparison of a level's netlists with and without physical cells."""

import argparse
import fnmatch
import json
import os
import subprocess
import sys

PHYSICAL_MASTERS = ("FILLER*", "TAPCELL*", "DECAP*")


def load(yosys, netlists, work):
    """Read both netlists with yosys, renamed apart, and return its JSON design."""
    script = os.path.join(work, "netlists.ys")
    design = os.path.join(work, "netlists.json")
    with open(script, "w") as output:
        for name, (path, top) in netlists.items():
            output.write(f"read_verilog {path}\nrename {top} {name}\n")
        output.write(f"write_json {design}\n")
    log = os.path.join(work, "netlists_yosys.log")
    print(f"Reading {' and '.join(path for path, _ in netlists.values())} with yosys", flush=True)
    with open(log, "w") as output:
        result = subprocess.run(yosys.split() + ["-q", "-s", script], stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"FAIL yosys stopped with {result.returncode}, see {log}")
    with open(design) as source:
        modules = json.load(source)["modules"]
    os.remove(design)
    return modules


def net_names(module):
    """Name every bit of a module by its nets, so that two modules' bits compare by name."""
    names = {}
    for name, net in module["netnames"].items():
        width = len(net["bits"])
        offset = net.get("offset", 0)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, set()).add(name if width == 1 else f"{name}[{index + offset}]")
    return {bit: min(found) for bit, found in names.items()}


def connections(cell, names):
    return {port: tuple(bit if isinstance(bit, str) else names.get(bit, f"unnamed {bit}") for bit in bits)
            for port, bits in cell["connections"].items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--yosys", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--physical", required=True)
    parser.add_argument("--logical", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    modules = load(arguments.yosys, {"physical": (arguments.physical, arguments.top),
                                     "logical": (arguments.logical, arguments.top)}, arguments.work)
    physical = modules["physical"]
    logical = modules["logical"]
    failures = []

    # Compare the ports
    ports = {name: (port["direction"], len(port["bits"])) for name, port in physical["ports"].items()}
    logical_ports = {name: (port["direction"], len(port["bits"])) for name, port in logical["ports"].items()}
    if ports != logical_ports:
        differing = sorted(set(ports.items()) ^ set(logical_ports.items()))
        failures.append(f"the ports differ: {len(differing)} entries, first {differing[0]}")
    print(f"Ports: {len(ports)} in the netlist with physical cells, {len(logical_ports)} in the other")

    # Split off the cells that only the netlist with physical cells has
    extra = sorted(set(physical["cells"]) - set(logical["cells"]))
    missing = sorted(set(logical["cells"]) - set(physical["cells"]))
    removed = {}
    for name in extra:
        cell = physical["cells"][name]
        if not any(fnmatch.fnmatch(cell["type"], pattern) for pattern in PHYSICAL_MASTERS):
            failures.append(f"cell {name} ({cell['type']}) is only in the netlist with physical cells")
        elif any(cell["connections"].values()):
            failures.append(f"physical cell {name} ({cell['type']}) has signal connections")
        removed[cell["type"]] = removed.get(cell["type"], 0) + 1
    for name in missing:
        failures.append(f"cell {name} ({logical['cells'][name]['type']}) is only in the netlist without physical cells")
    print(f"Cells: {len(physical['cells'])} with physical cells, {len(logical['cells'])} without, "
          f"{len(extra)} only in the first: " + ", ".join(f"{kind} {count}" for kind, count in sorted(removed.items())))

    # Compare every common cell's master and connections, net by net name
    physical_names = net_names(physical)
    logical_names = net_names(logical)
    compared = 0
    for name in sorted(set(physical["cells"]) & set(logical["cells"])):
        first = physical["cells"][name]
        second = logical["cells"][name]
        if first["type"] != second["type"]:
            failures.append(f"cell {name} is {first['type']} with physical cells and {second['type']} without")
            continue
        if connections(first, physical_names) != connections(second, logical_names):
            failures.append(f"cell {name} ({first['type']}) is connected differently")
        compared += 1
    print(f"Common cells compared by master and connections: {compared}")

    # Compare what drives each port bit from outside the cells
    port_nets = {}
    for module, names, label in ((physical, physical_names, "physical"), (logical, logical_names, "logical")):
        port_nets[label] = {(name, index): (bit if isinstance(bit, str) else names.get(bit))
                            for name, port in module["ports"].items() for index, bit in enumerate(port["bits"])}
    if port_nets["physical"] != port_nets["logical"]:
        failures.append("the port bits carry different nets")

    for line in failures[:20]:
        print(f"FAIL {line}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    verdict = f"FAIL, {len(failures)} differences" if failures else "PASS"
    print(f"Netlists of {arguments.top} with and without physical cells: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
