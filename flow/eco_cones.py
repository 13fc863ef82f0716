#!/usr/bin/env python3
"""Write the fan-in cones of changed registers in a new netlist as a Tcl patch for the layout."""
import argparse
import re
import sys
from pathlib import Path

# Registers, latches, clock gates and macros end a cone, as do the block's inputs.
SEQUENTIAL = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_dfrbpq", "sg13g2_sdfbbp", "sg13g2_dlh", "sg13g2_dll",
              "sg13g2_lgcp", "sg13g2_slgcp", "RM_IHPSG13_")


def register_name(instance):
    """A register's name without the mapping suffix, which may differ between two runs."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def read_directions(libraries):
    directions = {}
    for library in libraries:
        cell = None
        pin = None
        for line in open(library):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                pin = None
    return directions


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, flags=re.M):
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{match.group(4)}[{bit}]")
        else:
            inputs.add(match.group(4))
    if re.search(r"^\s*assign\s", text, flags=re.M):
        sys.exit(f"{path}: assign statements are not handled")

    name = r"(?:\\\S+|[\w$]+)"
    instances = {}
    pattern = re.compile(rf"^\s*(\w+)\s+({name})\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, instance, body = match.group(1), match.group(2), match.group(3)
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[\w$]+(?:\s*\[\d+\])?)\s*\)", body):
            pins[pin] = net.lstrip("\\").replace(" ", "")
        instances[instance.lstrip("\\")] = (master, pins)
    return inputs, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("registers", help="file of register name patterns, one a line, # comments")
    parser.add_argument("output")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lib)
    inputs, instances = read_netlist(arguments.netlist)

    # DRIVERS
    drivers = {}
    for instance, (master, pins) in instances.items():
        if master not in directions:
            sys.exit(f"no Liberty cell {master} for {instance}")
        for pin, net in pins.items():
            if directions[master].get(pin) == "output":
                if net in drivers:
                    sys.exit(f"net {net} has two drivers")
                drivers[net] = (instance, pin)

    # TARGETS
    patterns = [line.split("#")[0].strip() for line in open(arguments.registers)]
    patterns = [pattern for pattern in patterns if pattern]
    targets = []
    for pattern in patterns:
        found = sorted(instance for instance in instances
                       if instances[instance][0].startswith(SEQUENTIAL[:4])
                       and re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), register_name(instance)))
        if not found:
            sys.exit(f"no register matches {pattern}")
        targets.extend(found)

    # CONES
    cells = {}
    leaves = {}
    ends = []
    stack = []
    for register in targets:
        net = instances[register][1]["D"]
        ends.append((register_name(register), "D", net))
        stack.append(net)
    while stack:
        net = stack.pop()
        if net in leaves:
            continue
        if net in inputs:
            leaves[net] = ("port", net, "")
            continue
        if net not in drivers:
            sys.exit(f"net {net} has no driver")
        instance, pin = drivers[net]
        master, pins = instances[instance]
        if master.startswith(SEQUENTIAL):
            leaves[net] = ("register", register_name(instance), pin)
            continue
        if instance in cells:
            continue
        cells[instance] = (master, pins)
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) == "input":
                stack.append(input_net)

    # TCL
    def tcl(word):
        return "{" + word + "}"

    with open(arguments.output, "w") as out:
        out.write(f"# generated by flow/eco_cones.py from {arguments.netlist}, do not edit by hand\n")
        out.write(f"set eco_prefix {arguments.prefix}\n")
        out.write("set eco_cells {\n")
        for instance in sorted(cells):
            master, pins = cells[instance]
            connections = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl(instance)} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for net in sorted(leaves):
            kind, name, pin = leaves[net]
            out.write(f"  {{{tcl(net)} {kind} {tcl(name)} {tcl(pin)}}}\n")
        out.write("}\n")
        out.write("set eco_ends {\n")
        for register, pin, net in ends:
            out.write(f"  {{{tcl(register)} {pin} {tcl(net)}}}\n")
        out.write("}\n")
    print(f"{len(targets)} registers, {len(cells)} cells in their cones, {len(leaves)} leaf nets")


if __name__ == "__main__":
    main()
