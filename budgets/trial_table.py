#!/usr/bin/env python3
"""Tabulate the corner budgets trial against release 1.7's layout."""

import argparse
import json
import re
import sys
from pathlib import Path

CLASSES = ["gs_ready", "bf_inputs", "all", "lane_product", "lane_accumulate", "fifo_read", "echo_read"]


def classes(path):
    found = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) < 3:
            raise SystemExit(f"{path}: unparsed line '{line}'")
        found[fields[0]] = (float(fields[1]), float(fields[2]))
    return found


def hold_cells(definition):
    count = 0
    inside = False
    with open(definition) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and re.match(r"\s*- hold\d+ ", line):
                count += 1
    if not inside:
        raise SystemExit(f"{definition}: no COMPONENTS section")
    return count


def signoff_slacks(report):
    if report is None or not report.exists():
        return None
    checks = json.loads(report.read_text())["checks"]
    if "slack" not in checks:
        raise SystemExit(f"{report}: no slack check")
    found = {}
    if "power" in checks:
        total = [item for item in checks["power"]["items"] if item["name"] == "total"]
        value = re.match(r"([\d.]+) mW", total[0]["text"]) if total else None
        if not value:
            raise SystemExit(f"{report}: no total power")
        found["power_mw"] = float(value.group(1))
    for item in checks["slack"]["items"]:
        match = re.match(r"(setup|hold)/func/(\w+)$", item["name"])
        if not match:
            continue
        value = re.match(r"(-?[\d.]+) ns", item["text"])
        if not value:
            raise SystemExit(f"{report}: unparsed slack '{item['text']}'")
        found[f"{match.group(1)}_{match.group(2).split('_')[0]}"] = float(value.group(1))
        found[f"{match.group(1)}_{match.group(2).split('_')[0]}_path"] = item["text"].split(",", 1)[-1].strip()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("trials", nargs="+")
    parser.add_argument("--signoff", help="sign-off report of the reference layout")
    options = parser.parse_args()

    columns = []
    for index, folder in enumerate([options.reference] + options.trials):
        folder = Path(folder)
        setup = classes(folder / "flow/paths/func_slow.txt")
        hold = classes(folder / "flow/paths/func_fast.txt")
        report = Path(options.signoff) if index == 0 and options.signoff else folder / "signoff/report.json"
        columns.append({
            "name": "release 1.7" if index == 0 else folder.name,
            "setup": setup,
            "hold": hold,
            "hold_cells": hold_cells(folder / "flow/final.def"),
            "signoff": signoff_slacks(report),
        })

    width = 14
    print(f"{'figure':32}" + "".join(f"{column['name']:>{width}}" for column in columns))
    for name in CLASSES:
        print(f"{'setup slow ' + name:32}" + "".join(f"{column['setup'][name][0]:>+{width}.3f}" for column in columns))
    for name in CLASSES[:3]:
        print(f"{'hold fast ' + name:32}" + "".join(f"{column['hold'][name][1]:>+{width}.3f}" for column in columns))
    print(f"{'hold cells':32}" + "".join(f"{column['hold_cells']:>{width}d}" for column in columns))
    for key in ["setup_slow", "hold_fast", "hold_slow", "power_mw"]:
        cells = []
        for column in columns:
            figures = column["signoff"]
            if not figures or key not in figures:
                cells.append(f"{'not run':>{width}}")
            elif key == "power_mw":
                cells.append(f"{figures[key]:>{width}.2f}")
            else:
                cells.append(f"{figures[key]:>+{width}.3f}")
        print(f"{'sign-off ' + key.replace('_', ' '):32}" + "".join(cells))
    print()
    for column in columns:
        if column["signoff"]:
            print(f"{column['name']}: sign-off's worst setup at slow {column['signoff'].get('setup_slow_path', '')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
