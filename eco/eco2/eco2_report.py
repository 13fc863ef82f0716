#!/usr/bin/env python3
import argparse
import json
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_db as db  # noqa: E402

TRANSITION_LIMIT_NS = 0.5
ECO_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3"}


class Unparsed(Exception):
    pass


def read_nets(path):
    """Net lines and path lines of the ECO's net report."""
    nets, paths = {}, {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "net" and len(words) == 5:
            nets[words[1]] = (words[2], float(words[3]) * 1000, float(words[4]))
        elif words[0] == "net" and len(words) == 3 and words[2] == "missing":
            nets[words[1]] = None
        elif words[0] == "path" and len(words) == 4:
            paths[(words[1], words[2])] = float(words[3])
        else:
            raise Unparsed(f"{path}:{number}: '{line.strip()}'")
    if not nets or not paths:
        raise Unparsed(f"{path} has no net or no path line")
    return nets, paths


def read_spares(path):
    cells = {}
    for line in open(path):
        words = line.split()
        if len(words) == 6 and words[0] == "spare":
            cells[words[1]] = words[2]
    if not cells:
        raise Unparsed(f"{path} lists no spare cell")
    return cells


def above(design, lef, name):
    """A net's shapes from Via3 up, with touching or overlapping pieces of one wire merged."""
    net = design.nets.get(name)
    if net is None:
        return None
    rule = design.rules.get(net.rule()) if net.rule() else None
    boxes = {}
    for statement in net.statements:
        for element in db.elements(statement, lef, rule):
            for layer, box in db.shapes(element, lef, design.units):
                if layer not in ECO_LAYERS:
                    boxes.setdefault(layer, set()).add(box)
    merged = {}
    for layer, found in boxes.items():
        for across, along in ((1, 0), (0, 1)):
            lines = {}
            for box in found:
                lines.setdefault((box[across], box[across + 2]), []).append((box[along], box[along + 2]))
            found = set()
            for (low, high), spans in lines.items():
                spans.sort()
                start, end = spans[0]
                for first, last in spans[1:] + [(None, None)]:
                    if first is not None and first <= end:
                        end = max(end, last)
                        continue
                    found.add((start, low, end, high) if along == 0 else (low, start, high, end))
                    start, end = first, last
        merged[layer] = sorted(found)
    return merged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--plan-report", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--before", required=True, help="release 1.3's final DEF")
    parser.add_argument("--after", required=True, help="the ECO's final DEF")
    parser.add_argument("--spares", required=True)
    parser.add_argument("--nets", nargs=4, required=True, metavar=("AFTER_SLOW", "AFTER_FAST", "BEFORE_SLOW", "BEFORE_FAST"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", required=True)
    args = parser.parse_args()

    try:
        plan = json.load(open(args.plan))
        plan_text = Path(args.plan_report).read_text().split("\n")
        after_slow, paths_after_slow = read_nets(args.nets[0])
        _, paths_after_fast = read_nets(args.nets[1])
        before_slow, paths_before_slow = read_nets(args.nets[2])
        _, paths_before_fast = read_nets(args.nets[3])
        spares = read_spares(args.spares)
        lef = db.Lef(args.lef)
        before = db.Def(args.before)
        after = db.Def(args.after)
    except (Unparsed, db.Unparsed, OSError, ValueError, KeyError) as error:
        print(f"eco2 report: FAIL could not be read: {error}")
        return 1

    lines = []
    faults = []

    # SPARES USED
    lines.append("# SPARES USED")
    lines.append("# instance master x_um y_um orientation function inputs output")
    used = []
    for gate in plan["gates"]:
        name = gate["instance"]
        if name not in after.components or name not in spares:
            faults.append(f"{name} is not a spare cell of the layout")
            continue
        master, x, y, orient = after.components[name]
        inputs = " ".join(f"{pin}={net}" for pin, net in gate["inputs"].items())
        lines.append(f"{name} {master} {x / after.units:.3f} {y / after.units:.3f} {orient} {gate['function']} "
                     f"{inputs} {gate['output_pin']}={gate['output']}")
        used.append(name)

    # NETS
    # New nets are bounded by their spare driver; nets that gain a branch are shown with their figures
    # in release 1.3.
    changed = sorted(set(plan["added"]) | set(plan["removed"]))
    new = set(plan["new_nets"])
    lines.append("# NETS AT THE SLOW CORNER, FLOW EXTRACTION")
    lines.append("# net kind driver load_ff transition_ns load_before_ff transition_before_ns")
    worst = 0.0
    for name in changed:
        if after_slow.get(name) is None:
            faults.append(f"{name} is missing from the net report")
            continue
        driver, load, slew = after_slow[name]
        kind = "new" if name in new else "branch" if name in plan["added"] else "cut"
        old = before_slow.get(name)
        if kind != "new" and old is None:
            faults.append(f"{name} is missing from release 1.3's net report")
            continue
        previous = "- -" if old is None else f"{old[1]:.1f} {old[2]:.3f}"
        lines.append(f"{name} {kind} {driver} {load:.1f} {slew:.3f} {previous}")
        if kind != "cut":
            worst = max(worst, slew)
        if kind != "cut" and slew > TRANSITION_LIMIT_NS:
            faults.append(f"{name} reads {slew:.3f} ns, over {TRANSITION_LIMIT_NS} ns")
    lines.append(f"worst_transition_ns {worst:.3f}")

    # SPARES LEFT FREE
    free = Counter(master for name, master in spares.items() if name not in used)
    lines.append("# SPARES LEFT FREE")
    for master, count in sorted(free.items()):
        lines.append(f"free {master} {count}")
    lines.append(f"free_total {sum(free.values())} of {len(spares)}")

    # CHANGES
    # Cells by name, master, place and orientation; nets by pins and wiring
    added = [name for name in after.components if name not in before.components]
    removed = [name for name in before.components if name not in after.components]
    resized = [name for name in before.components if name in after.components
               and before.components[name][0] != after.components[name][0]]
    moved = [name for name in before.components if name in after.components
             and before.components[name][1:] != after.components[name][1:]]
    pins_changed = [name for name in after.nets if name not in before.nets
                    or sorted(before.nets[name].pins) != sorted(after.nets[name].pins)]
    pins_changed += [name for name in before.nets if name not in after.nets]
    rerouted = [name for name in after.nets if name not in before.nets
                or before.nets[name].statements != after.nets[name].statements]
    lines.append("# CHANGES")
    for label, names in (("cells_added", added), ("cells_removed", removed), ("cells_resized", resized),
                         ("cells_moved", moved)):
        lines.append(f"{label} {len(names)}")
        if names:
            faults.append(f"{len(names)} {label.replace('_', ' ')}, first {names[0]}")
    lines.append(f"nets_pins_changed {len(pins_changed)}")
    lines.append(f"nets_rerouted {len(rerouted)}")
    if sorted(pins_changed) != sorted(rerouted):
        faults.append(f"{len(rerouted)} nets rerouted against {len(pins_changed)} whose pins changed")
    if sorted(pins_changed) != changed:
        faults.append("the nets whose pins changed are not the plan's")

    # VIA3 AND ABOVE
    # Every changed net keeps its shapes from Via3 up. They are compared as merged wires and cuts,
    # because the splice splits a wire where a branch ends on it.
    lines.append("# CHANGED NETS WITH SHAPES ON VIA3 OR ABOVE IN RELEASE 1.3 (kept)")
    section = plan_text[plan_text.index("# CHANGED NETS WITH SHAPES ON VIA3 OR ABOVE IN RELEASE 1.3") + 1:]
    section = section[:next((number for number, line in enumerate(section) if line.startswith("# ") and number > 0), len(section))]
    lines.extend(line for line in section if line and not line.startswith("#") and line.split()[3] != "-")
    for name in changed:
        if name in before.nets and above(before, lef, name) != above(after, lef, name):
            faults.append(f"{name} changed on Via3 or above")

    # CHANGED PATHS
    lines.append("# CHANGED PATHS (slack ns, release 1.3 and release 1.4)")
    for corner, old, new_paths in (("slow", paths_before_slow, paths_after_slow),
                                   ("fast", paths_before_fast, paths_after_fast)):
        for key in sorted(new_paths):
            if key not in old:
                faults.append(f"{key} has no release 1.3 figure")
                continue
            lines.append(f"{corner} {key[0]} {key[1]} {old[key]:.3f} {new_paths[key]:.3f}")
            if new_paths[key] < 0:
                faults.append(f"{corner} {key[0]} to {key[1]} is negative")

    for fault in faults:
        lines.append(f"FAIL {fault}")
    lines.append("FAIL" if faults else "PASS")
    Path(args.out).write_text("\n".join(lines) + "\n")
    Path(args.used).write_text("".join(f"{name}\n" for name in used))
    print("\n".join(lines[-len(faults) - 1:]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
