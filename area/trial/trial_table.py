#!/usr/bin/env python3
import re
import sys
from pathlib import Path

CLASSES = ["all", "lane_accumulate", "lane_product", "template_leaf", "sample_stream", "template_broadcast"]


def read(path):
    if not path.is_file():
        sys.exit(f"trial table: missing {path}")
    return path.read_text()


def first(pattern, text, path):
    found = re.search(pattern, text, re.M)
    if not found:
        sys.exit(f"trial table: no '{pattern}' in {path}")
    return found.groups()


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
        plan = root / f"{trial}.floorplan.txt"
        text = read(plan)
        mapped, = first(r"^utilization of 4_pdn: [\d.]+ % \(cells (\d+) um2", text, plan)
        spares, utilization = first(r"utilization with \d+ spare and tie cells \((\d+) um2\) is ([\d.]+) %", text, plan)
        core, = first(r"over a core of (\d+) um2", text, plan)
        scan = folder / "flow" / "logs" / "scan.log"
        swapped, q_only = first(r"^scan: (\d+) flip-flops swapped, (\d+) of them to sg13g2_sdfrbpq_1", read(scan), scan)
        paths = folder / "flow" / "paths_placed" / "func_slow.txt"
        slacks = {}
        for line in read(paths).splitlines()[1:]:
            fields = line.split()
            if len(fields) < 3:
                sys.exit(f"trial table: unparsed line in {paths}: {line}")
            slacks[fields[0]] = fields[1]
        missing = [name for name in CLASSES if name not in slacks]
        if missing:
            sys.exit(f"trial table: {paths} lacks {', '.join(missing)}")
        rows.append([trial, cells, swapped, q_only, mapped, spares, core, utilization] + [slacks[name] for name in CLASSES])

    # TABLE
    header = ["trial", "cells", "flops", "q_only", "mapped_um2", "spares_um2", "core_um2", "util_%"] + CLASSES
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    print("  ".join(name.ljust(width) for name, width in zip(header, widths)))
    for row in rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))
    print("setup slacks in ns at slow on placement estimates with the clock tree; mapped_um2 is the scan-mapped netlist on the floorplan")


if __name__ == "__main__":
    main()
