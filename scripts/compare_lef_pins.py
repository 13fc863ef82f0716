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


parser = argparse.ArgumentParser(description="Compare the pins of two LEF abstracts.")
parser.add_argument("reference")
parser.add_argument("candidate")
arguments = parser.parse_args()

reference = read_pins(arguments.reference)
candidate = read_pins(arguments.candidate)
problems = []
for name in sorted(set(reference) - set(candidate)):
    problems.append(f"pin {name} missing")
for name in sorted(set(candidate) - set(reference)):
    problems.append(f"pin {name} added")
for name in sorted(set(reference) & set(candidate)):
    for key in ("direction", "use", "shapes"):
        if reference[name][key] != candidate[name][key]:
            problems.append(f"pin {name}: {key} differs")
if problems:
    fail(f"{len(problems)} pin differences against {arguments.reference}: " + ", ".join(problems[:10]))
shapes = sum(len(pin["shapes"]) for pin in reference.values())
print(f"PASS {len(reference)} pins with {shapes} shapes equal to {arguments.reference} in name, direction, use, layer and place")
