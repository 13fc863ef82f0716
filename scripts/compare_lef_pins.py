#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_pins(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    pins = {}
    name = None
    layer = None
    in_port = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if name is None:
            if words[0] == "PIN":
                if len(words) != 2:
                    fail(f"{path}:{number}: unparsed PIN line '{line.strip()}'")
                name = words[1]
                pins[name] = {"direction": None, "use": None, "shapes": []}
            continue
        pin = pins[name]
        if words[0] == "END" and len(words) == 2 and words[1] == name:
            if pin["direction"] is None or not pin["shapes"]:
                fail(f"{path}:{number}: pin {name} without direction or shape")
            name = None
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "END" and in_port:
            in_port = False
        elif in_port and words[0] == "LAYER":
            layer = words[1]
        elif in_port and words[0] == "RECT":
            if len(words) != 5 or layer is None:
                fail(f"{path}:{number}: unparsed RECT line '{line.strip()}'")
            pin["shapes"].append((layer, tuple(round(float(value), 4) for value in words[1:])))
        elif in_port:
            fail(f"{path}:{number}: unparsed port line '{line.strip()}'")
    if name is not None:
        fail(f"{path}: pin {name} has no END")
    if not pins:
        fail(f"{path}: no PIN")
    for pin in pins.values():
        pin["shapes"].sort()
    return pins


def read_size(path):
    for line in open(path):
        words = line.replace(";", " ").split()
        if len(words) == 4 and words[0] == "SIZE" and words[2] == "BY":
            return float(words[1]), float(words[3])
    fail(f"{path}: no SIZE line")


# Edge of a pin's first shape, and its place along that edge, west and east by y, north and south by x
def edge_of(pin, size):
    layer, (x0, y0, x1, y1) = pin["shapes"][0]
    width, height = size
    if x0 <= 0.0:
        return "west", y0, layer
    if x1 >= width:
        return "east", y0, layer
    if y0 <= 0.0:
        return "south", x0, layer
    if y1 >= height:
        return "north", x0, layer
    return "inside", 0.0, layer


def order_on_edges(pins, size):
    edges = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, along, layer = edge_of(pin, size)
        edges.setdefault(edge, []).append((along, name, layer))
    return {edge: [(name, layer) for along, name, layer in sorted(places)] for edge, places in edges.items()}


parser = argparse.ArgumentParser(description="Compare the pins of two LEF abstracts.")
parser.add_argument("reference")
parser.add_argument("candidate")
parser.add_argument("--order", action="store_true",
                    help="compare each signal pin's edge, layer and order along its edge, not its place")
arguments = parser.parse_args()

reference = read_pins(arguments.reference)
candidate = read_pins(arguments.candidate)
problems = []
for name in sorted(set(reference) - set(candidate)):
    problems.append(f"pin {name} missing")
for name in sorted(set(candidate) - set(reference)):
    problems.append(f"pin {name} added")
keys = ("direction", "use") if arguments.order else ("direction", "use", "shapes")
for name in sorted(set(reference) & set(candidate)):
    for key in keys:
        if reference[name][key] != candidate[name][key]:
            problems.append(f"pin {name}: {key} differs")
if arguments.order:
    old = order_on_edges(reference, read_size(arguments.reference))
    new = order_on_edges(candidate, read_size(arguments.candidate))
    if "inside" in new:
        problems.append(f"{len(new['inside'])} pins off the edges")
    for edge in sorted(set(old) | set(new)):
        if old.get(edge) != new.get(edge):
            problems.append(f"the {edge} edge's pins, layers or order differ")
if problems:
    fail(f"{len(problems)} pin differences against {arguments.reference}: " + ", ".join(problems[:10]))
if arguments.order:
    counts = ", ".join(f"{len(names)} {edge}" for edge, names in sorted(old.items()))
    print(f"PASS {len(reference)} pins equal to {arguments.reference} in name, direction, use, edge, layer and order ({counts})")
else:
    shapes = sum(len(pin["shapes"]) for pin in reference.values())
    print(f"PASS {len(reference)} pins with {shapes} shapes equal to {arguments.reference} in name, direction, use, layer and place")
