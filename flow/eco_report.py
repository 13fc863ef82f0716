#!/usr/bin/env python3
"""Sum up an ECO from its stage reports, and list its changed cells for a picture."""
import argparse
import re
import sys


def read_pairs(path):
    pairs = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2 and re.fullmatch(r"-?[0-9.]+", words[1]):
            pairs[words[0]] = words[1]
    return pairs


def read_table(path):
    """The repair report's table of figures before and after."""
    table = {}
    for line in open(path):
        words = line.split()
        if len(words) == 3 and re.fullmatch(r"-?[0-9.]+", words[1]) and re.fullmatch(r"-?[0-9.]+", words[2]):
            table[words[0]] = (words[1], words[2])
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", help="figures of the released design")
    parser.add_argument("patch", help="report of the patch stage")
    parser.add_argument("repair", help="report of the repair stage")
    parser.add_argument("final_def", help="the ECO's final DEF, for the names of changed registers")
    parser.add_argument("cones", help="the cone file, for the changed registers")
    parser.add_argument("report")
    parser.add_argument("changed", help="list of changed cells for the picture")
    arguments = parser.parse_args()

    release = read_pairs(arguments.release)
    patch = read_pairs(arguments.patch)
    repair_counts = read_pairs(arguments.repair)
    repair = read_table(arguments.repair)
    figures = ["setup_slow_ns", "hold_fast_ns", "hold_slow_ns", "slew_violations", "capacitance_violations"]
    for figure in figures:
        if figure not in release or figure not in repair:
            sys.exit(f"no figure {figure} in the stage reports")
    for key in ["registers_changed", "cells_added", "buffers_added", "cells_removed", "nets_rerouted"]:
        if key not in patch:
            sys.exit(f"no {key} in {arguments.patch}")
    for key in ["cells_added", "cells_resized", "cells_removed", "nets_rerouted"]:
        if key not in repair_counts:
            sys.exit(f"no {key} in {arguments.repair}")

    # CHANGED CELLS
    added = [line.split()[1] for line in open(arguments.patch) if line.startswith("added ")]
    added += [line.split()[1] for line in open(arguments.repair) if line.startswith("added ")]
    resized = [line.split()[1] for line in open(arguments.repair) if line.startswith("resized ")]
    text = open(arguments.cones).read()
    ends = re.search(r"set eco_ends \{(.*?)\n\}", text, re.S).group(1)
    registers = set(re.findall(r"\{\{([^}]*)\} D ", ends))
    names = {}
    in_components = False
    for line in open(arguments.final_def):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.startswith("    - "):
            name = line.split()[1]
            base = re.sub(r"\$_[A-Z0-9_]+_$", "", name.replace("\\", ""))
            if base in registers:
                names[base] = name
    if len(names) != len(registers):
        sys.exit(f"{len(registers) - len(names)} changed registers are missing from {arguments.final_def}")
    with open(arguments.changed, "w") as out:
        for name in added + resized:
            out.write(f"cell {name}\n")
        for base in sorted(names):
            out.write(f"register {names[base]}\n")

    # REPORT
    with open(arguments.report, "w") as out:
        out.write("ECO on the released routed database, figures on sign-off's extraction (setup at slow, hold at fast and slow)\n")
        out.write(f"{'figure':24s} {'release':>9s} {'patched':>9s} {'repaired':>9s}\n")
        for figure in figures:
            out.write(f"{figure:24s} {release[figure]:>9s} {repair[figure][0]:>9s} {repair[figure][1]:>9s}\n")
        out.write(f"registers_changed {patch['registers_changed']}\n")
        cones = int(patch['cells_added']) - int(patch['buffers_added'])
        out.write(f"cells_added {int(patch['cells_added']) + int(repair_counts['cells_added'])}"
                  f" ({cones} in the cones, {patch['buffers_added']} buffers on their nets,"
                  f" {repair_counts['cells_added']} by repair)\n")
        out.write(f"cells_removed {int(patch['cells_removed']) + int(repair_counts['cells_removed'])}"
                  f" ({patch['cells_removed']} swept, {repair_counts['cells_removed']} by repair)\n")
        out.write(f"cells_resized {repair_counts['cells_resized']}\n")
        out.write(f"nets_rerouted {patch['nets_rerouted']} by the patch, {repair_counts['nets_rerouted']} by repair\n")


if __name__ == "__main__":
    main()
