#!/usr/bin/env python3
import re
import sys
from pathlib import Path

SETUP = ["all", "lane_accumulate", "product_from_leaf", "product_from_sample", "echo_read", "fifo_read",
         "gs_ready", "bf_inputs", "reset_trees"]


def read(path):
    if not path.is_file():
        sys.exit(f"trial table: missing {path}")
    return path.read_text()


def first(pattern, text, path):
    found = re.search(pattern, text, re.M)
    if not found:
        sys.exit(f"trial table: no '{pattern}' in {path}")
    return found.groups()


def classes(path):
    slacks = {}
    for line in read(path).splitlines()[1:]:
        fields = line.split()
        if len(fields) < 3:
            sys.exit(f"trial table: unparsed line in {path}: {line}")
        slacks[fields[0]] = (fields[1], fields[2])
    return slacks


def main():
    root = Path(sys.argv[1])
    trials = sys.argv[2:]
    if not trials:
        sys.exit("trial table: no trials named")

    # ONE ROW A TRIAL
    rows = []
    for trial in trials:
        folder = root / trial
        synth = folder / "synth" / "results.txt"
        cells, = first(r"^cells (\d+)", read(synth), synth)
        log = folder / "synth" / "synth.log"
        margins = re.findall(r"^path margin: (none|[\d.]+ ns) on (\d+) (\w+) registers", read(log), re.M)
        if len(margins) != 2:
            sys.exit(f"trial table: {log} lacks the two path margin lines")
        margined = "+".join(name[:3] for amount, count, name in margins if amount != "none") or "none"
        plan = root / f"{trial}.floorplan.txt"
        text = read(plan)
        mapped, = first(r"^utilization of 4_pdn: [\d.]+ % \(cells (\d+) um2", text, plan)
        utilization, = first(r"utilization with \d+ spare and tie cells \(\d+ um2\) is ([\d.]+) %", text, plan)
        cts = folder / "flow" / "logs" / "cts.log"
        tree = read(cts)
        sram, = first(r"^sram clock: (\d+) of 12 clock pins moved", tree, cts)
        operand = re.search(r"^operand clock: (\d+) of (\d+) groups moved up their branch, operands ([-\d.]+) to ([-\d.]+) ns",
                            tree, re.M)
        lead = f"{operand.group(3)}..{operand.group(4)}" if operand else "0"
        spares = folder / "flow" / "reports" / "spares.txt"
        clusters = len({line.split()[1].rsplit("_", 1)[1] for line in read(spares).splitlines()
                        if line.startswith("spare ")})
        setup = classes(folder / "flow" / "paths_placed" / "func_slow.txt")
        hold = classes(folder / "flow" / "paths_placed" / "func_fast.txt")
        missing = [name for name in SETUP if name not in setup]
        if missing:
            sys.exit(f"trial table: {trial} lacks {', '.join(missing)}")
        rows.append([trial, cells, mapped, utilization, margined, sram, clusters, lead] + [setup[name][0] for name in SETUP]
                    + [hold["all"][1]])

    # TABLE
    header = ["trial", "cells", "mapped_um2", "util_%", "margin", "sram", "spares", "lead_ns"] + SETUP + ["hold_fast"]
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    print("  ".join(name.ljust(width) for name, width in zip(header, widths)))
    for row in rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))
    print("setup slacks in ns at slow and the least hold at fast, on placement estimates with the clock tree and no setup repair;"
          " mapped_um2 and util_% are the floorplan check's scan-mapped netlist with the spares")


if __name__ == "__main__":
    main()
