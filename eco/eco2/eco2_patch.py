#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_db as db  # noqa: E402

# THE CHANGE
# F1: result_update is loaded from the a22oi whose B2 input is the SATURATE state, so that input
# takes SATURATE and the test that product_q[40:15] is not 0. F2: the a21o that gives
# s_axi_rdata[8] its read value takes that value or the ID address decode on its A1 input.
ZERO_TAPS = [f"u_converter.product_q\\[{bit}\\]" for bit in range(40, 14, -1)]
F1_PIN = ("u_converter._5363_", "B2")
F1_STATE = "net6482"
F2_PIN = ("u_register_block._1636_", "A1")
F2_ADDRESS = ["u_register_block._0153_"]
F2_CLUSTER = 97
F2_BUFFER = 96

# Spare clusters of the zero test, by the numbers of release 1.3's spare report: taps per group
# cluster, the joins (multiplexer's cluster, first value, second value), and the final cluster
# beside the a22oi. A group of five uses its cluster whole: the tie wiring of clusters 31 and 32
# runs over their gate pins to the inverter and buffer, and is cut only as a stub once no input is
# left on it.
ZERO_GROUPS = {31: 5, 32: 5, 48: 4, 16: 4, 50: 4, 49: 4}
ZERO_MERGES = [(50, 50, 49), (48, 48, 31), (49, 48, 32), (16, 16, 50)]
ZERO_FINAL_INPUTS = [49, 16]
ZERO_FINAL = 33

ECO_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3"}
HELD_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3"]
WINDOW_UM = 40.0
START_CLEAR_UM = 1.0
START_PINS = 4
MAX_PASSES = 8
VIA_ENDS = {}
GRID_UM = 160.0

# Wire and input loads for the estimate, from the slow Liberty and the extraction rules
WIRE_FF_PER_UM = 0.18
INPUT_FF = 3.0
NOR_LIMIT_FF = 35.0
DRIVE_LIMIT_UM = 2 * GRID_UM


def fail(message):
    print(f"eco2: FAIL {message}")
    sys.exit(1)


# SPARES
def read_spares(path):
    clusters = {}
    for line in open(path):
        words = line.split()
        if len(words) < 6 or words[0] not in ("spare", "tie"):
            continue
        match = re.match(r"spare_(\w+?)_(\d+)$", words[1]) if words[0] == "spare" else re.match(r"spare_tie_(\d+)_\d+$", words[1])
        if not match:
            fail(f"spare report line not understood: {line.strip()}")
        if words[0] == "spare":
            function, number = match.group(1), int(match.group(2))
        else:
            function, number = "tie", int(match.group(1))
        cluster = clusters.setdefault(number, {"cells": {}, "ties": []})
        if function == "tie":
            cluster["ties"].append(words[1])
        else:
            cluster["cells"][function] = words[1]
        cluster.setdefault("points", []).append((float(words[3]), float(words[4])))
    for cluster in clusters.values():
        points = cluster.pop("points")
        cluster["x"] = sum(x for x, _ in points) / len(points)
        cluster["y"] = sum(y for _, y in points) / len(points)
    return clusters


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# PLAN
class Patch:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.gates = []           # (instance, function, {pin: net}, output pin, output net, label)
        self.moved = []           # (instance, pin, old net, new net)
        self.new_nets = {}        # net -> label
        self.counter = 0

    def net_name(self, label):
        self.counter += 1
        name = f"eco2_{label}_{self.counter}"
        self.new_nets[name] = label
        return name

    def gate(self, cluster, function, inputs, label, output=None):
        instance = cluster["cells"][function]
        if any(gate[0] == instance for gate in self.gates):
            fail(f"{instance} is used twice")
        master = self.design.components[instance][0]
        pins = self.lef.macros[master]["dirs"]
        out_pin = next(pin for pin, direction in pins.items() if direction == "OUTPUT")
        output = output or self.net_name(label)
        self.gates.append((instance, function, dict(inputs), out_pin, output, label))
        return output

    def location(self, net):
        """Where a net's value is available, for the estimate: its driver's place, or a new gate's."""
        for instance, function, inputs, out_pin, output, label in self.gates:
            if output == net:
                return self.centre(instance)
        for instance, pin in self.design.nets[net].pins:
            master = self.design.components[instance][0]
            if self.lef.macros[master]["dirs"].get(pin) == "OUTPUT":
                return self.centre(instance)
        fail(f"no driver for {net}")

    def centre(self, instance):
        master, x, y, orient = self.design.components[instance]
        width, height = self.lef.macros[master]["size"]
        return (x / self.design.units + width / 2, y / self.design.units + height / 2)


def nearest_pin_distance(design, lef, net, point):
    best = None
    for instance, pin in design.nets[net].pins:
        if instance == "PIN":
            continue
        x, y = design.pin_centre(lef, instance, pin)
        length = distance((x / design.units, y / design.units), point)
        best = length if best is None else min(best, length)
    return best


def build_plan(design, lef, clusters):
    patch = Patch(design, lef)
    used = set()

    # ZERO TEST GROUPS
    # Each group cluster gives a 4-input OR from its NOR, its AND-OR-invert with A1 and A2 joined,
    # and its NAND; where it takes a fifth tap, its multiplexer ORs that in (S and A1 on the value,
    # A0 on the tap). The taps go to the nearest group with room.
    where = lambda number: (clusters[number]["x"], clusters[number]["y"])
    taps = {tap: patch.location(tap) for tap in ZERO_TAPS}
    capacity = dict(ZERO_GROUPS)
    if sum(capacity.values()) != len(ZERO_TAPS):
        fail("the groups do not take every tap")
    members = assign_taps(design, lef, capacity, where)
    values = {}
    for number, group in members.items():
        cluster = clusters[number]
        low = patch.gate(cluster, "nor2", {"A": group[0], "B": group[1]}, "zero_nor")
        if len(group) == 3:
            high = patch.gate(cluster, "a21oi", {"A1": group[2], "A2": group[2]}, "zero_nor")
            values[number] = patch.gate(cluster, "nand2", {"A": low, "B": high}, "zero_or")
        elif len(group) == 4:
            high = patch.gate(cluster, "a21oi", {"A1": group[2], "A2": group[2], "B1": group[3]}, "zero_nor")
            values[number] = patch.gate(cluster, "nand2", {"A": low, "B": high}, "zero_or")
        elif len(group) == 5:
            high = patch.gate(cluster, "a21oi", {"A1": group[2], "A2": group[2], "B1": group[3]}, "zero_nor")
            fifth = patch.gate(cluster, "inv", {"A": group[4]}, "zero_nor")
            both = patch.gate(cluster, "mux2", {"S": low, "A1": high, "A0": low}, "zero_nor")
            value = patch.gate(cluster, "nand2", {"A": both, "B": fifth}, "zero_or")
            values[number] = patch.gate(cluster, "buf", {"A": value}, "zero_or")
        else:
            fail(f"cluster {number} has {len(group)} taps")
        used.add(number)

    # OR TREE
    # Multiplexers as ORs join the groups pairwise (S and A1 on one value, A0 on the other), and
    # the final cluster joins the last two with its multiplexer. Its NAND and inverter then give
    # SATURATE and not zero. The final cluster's NOR and AND-OR-invert outputs lie under other
    # nets' Metal2, so it uses neither.
    for number, first, second in ZERO_MERGES:
        one, other = values.pop(first), values.pop(second)
        values[number] = patch.gate(clusters[number], "mux2", {"S": one, "A1": one, "A0": other}, "zero_or")
    if sorted(values) != sorted(ZERO_FINAL_INPUTS):
        fail("the tree does not end in the final cluster's two inputs")
    first, second = (values[number] for number in ZERO_FINAL_INPUTS)
    final = clusters[ZERO_FINAL]
    nonzero = patch.gate(final, "mux2", {"S": first, "A1": first, "A0": second}, "nonzero")
    blocked = patch.gate(final, "nand2", {"A": nonzero, "B": F1_STATE}, "update")
    update = patch.gate(final, "inv", {"A": blocked}, "update")
    patch.moved.append((*F1_PIN, F1_STATE, update))
    used.add(ZERO_FINAL)
    chosen = sorted(capacity)
    final = ZERO_FINAL

    # ID VERSION 3
    # The OR of the read value and the ID address decode is a NAND of their complements, drawn
    # in the cluster beside the a21o. The decode's NOR and the read value's NAND4 are weak, so
    # the decode crosses from its own side of the register block through a spare multiplexer used
    # as a buffer (A0 alone, S left on its tie, since the buffer's output lies under another net's
    # Metal2), and the read value reaches only an inverter next to it.
    near, far = clusters[F2_CLUSTER], clusters[F2_BUFFER]
    address = F2_ADDRESS[0]
    crossing = patch.gate(far, "mux2", {"A0": address}, "id")
    decode_low = patch.gate(near, "a21oi", {"A1": crossing, "A2": crossing}, "id")
    value_low = patch.gate(near, "inv", {"A": F2_OLD}, "id")
    read_value = patch.gate(near, "nand2", {"A": value_low, "B": decode_low}, "id")
    patch.moved.append((*F2_PIN, F2_OLD, read_value))
    number = F2_CLUSTER
    used.update({F2_CLUSTER, F2_BUFFER})
    return patch, chosen, final, number


def assign_taps(design, lef, capacity, where):
    """Taps to group clusters, keeping the longest branch as short as it can be: the least bound on
    the branch from a tap's nearest pin for which every tap finds a place, by augmenting paths."""
    length = {(tap, number): nearest_pin_distance(design, lef, tap, where(number)) for tap in ZERO_TAPS for number in capacity}
    slots = [(number, index) for number in sorted(capacity) for index in range(capacity[number])]

    def matching(bound):
        owner = {}

        def place(tap, seen):
            for slot in slots:
                if slot in seen or length[tap, slot[0]] > bound:
                    continue
                seen.add(slot)
                if slot not in owner or place(owner[slot], seen):
                    owner[slot] = tap
                    return True
            return False
        return owner if all(place(tap, set()) for tap in ZERO_TAPS) else None

    bounds = sorted(set(length.values()))
    low, high = 0, len(bounds) - 1
    if matching(bounds[high]) is None:
        fail("the group clusters cannot take every tap")
    while low < high:
        middle = (low + high) // 2
        if matching(bounds[middle]) is None:
            low = middle + 1
        else:
            high = middle
    owner = matching(bounds[low])
    members = {number: [] for number in capacity}
    for (number, _), tap in sorted(owner.items()):
        members[number].append(tap)
    # Within a group, the nearest taps go on the inputs nearest the output.
    for number in members:
        members[number].sort(key=lambda tap: length[tap, number])
    return members


def old_net(design, instance, pin):
    found = [name for name, net in design.nets.items() if (instance, pin) in net.pins]
    if len(found) != 1:
        fail(f"{instance}/{pin} is on {len(found)} nets")
    return found[0]


# CONNECTIONS
def connections(design, patch):
    """Pins removed from and added to each net."""
    removed, added = {}, {}
    owner = {}
    for name, net in design.nets.items():
        for instance, pin in net.pins:
            if instance.startswith("spare_"):
                owner[(instance, pin)] = name
    for instance, function, inputs, out_pin, output, label in patch.gates:
        for pin, net in inputs.items():
            tie = owner.get((instance, pin))
            if tie is None or not tie.startswith("spare_tie_net_"):
                fail(f"{instance}/{pin} is not on a tie net")
            removed.setdefault(tie, []).append((instance, pin))
            added.setdefault(net, []).append((instance, pin))
        if (instance, out_pin) in owner:
            fail(f"{instance}/{out_pin} already drives {owner[(instance, out_pin)]}")
        added.setdefault(output, []).append((instance, out_pin))
    for instance, pin, before, after in patch.moved:
        if (instance, pin) not in design.nets[before].pins:
            fail(f"{instance}/{pin} is not on {before}")
        removed.setdefault(before, []).append((instance, pin))
        added.setdefault(after, []).append((instance, pin))
    return removed, added


# STUBS
# The wiring of a net that lost pins is a graph of points on layers. Leaves that no remaining pin
# holds are cut back until every leaf is on a pin.
def wiring_graph(design, lef, net):
    rule = design.rules.get(net.rule()) if net.rule() else None
    items = []
    for number, statement in enumerate(net.statements):
        for element in db.elements(statement, lef, rule):
            items.append((number, element))
    nodes = {}
    edges = []
    for index, (number, (kind, layer, data)) in enumerate(items):
        if kind == "wire":
            edges.append((index, (layer, data[0], data[1]), (layer, data[3], data[4])))
        elif kind == "via":
            name, x, y = data
            layers = [name_ for name_ in db.via_layers(lef, name) if lef.kinds.get(name_) == "ROUTING"]
            edges.append((index, (layers[0], x, y), (layers[-1], x, y)))
    # A point inside a wire of its layer splits that wire.
    points = {end for _, first, second in edges for end in (first, second)}
    split = []
    for index, first, second in edges:
        layer = first[0]
        if items[index][1][0] != "wire":
            split.append((index, first, second))
            continue
        inside = sorted({point for point in points if point[0] == layer and point not in (first, second)
                         and min(first[1], second[1]) <= point[1] <= max(first[1], second[1])
                         and min(first[2], second[2]) <= point[2] <= max(first[2], second[2])},
                        key=lambda point: abs(point[1] - first[1]) + abs(point[2] - first[2]))
        chain = [first] + inside + [second]
        for start, end in zip(chain, chain[1:]):
            split.append((index, start, end))
    return items, split


def cut_stubs(design, lef, name, kept_pins):
    net = design.nets[name]
    items, edges = wiring_graph(design, lef, net)
    terminals = set()
    for instance, pin in kept_pins:
        if instance == "PIN":
            fail(f"{name} has a port, which the stub cut does not handle")
        for layer, box in design.pin_shapes(lef, instance, pin, layers=("Metal1", "Metal2")):
            for _, first, second in edges:
                for point in (first, second):
                    if point[0] == layer and box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3]:
                        terminals.add(point)
    alive = list(range(len(edges)))
    while True:
        degree = {}
        for k in alive:
            for point in edges[k][1:]:
                degree[point] = degree.get(point, 0) + 1
        leaves = [k for k in alive if any(degree[point] == 1 and point not in terminals for point in edges[k][1:])]
        if not leaves:
            break
        alive = [k for k in alive if k not in set(leaves)]
    # A patch stays with a point that a kept edge still reaches.
    reached = {point for k in alive for point in edges[k][1:]}
    kept_items = {edges[k][0] for k in alive}
    for index, (number, (kind, layer, data)) in enumerate(items):
        if kind == "rect" and (layer, data[0], data[1]) in reached:
            kept_items.add(index)
    # Pieces of a split wire are written back whole where every piece stays.
    pieces = {}
    for k, (index, first, second) in enumerate(edges):
        pieces.setdefault(index, []).append((k, first, second))
    alive_set = set(alive)
    kept, removed = [], []
    for index, (number, element) in enumerate(items):
        kind, layer, data = element
        if kind == "wire":
            parts = pieces[index]
            live = [(first, second) for k, first, second in parts if k in alive_set]
            if len(live) == len(parts):
                kept.append(element)
            else:
                for first, second in live:
                    kept.append(("wire", layer, (first[1], first[2], None, second[1], second[2], None, data[6])))
                removed.append(element)
        elif index in kept_items:
            kept.append(element)
        else:
            removed.append(element)
    # The kept wiring must still join every kept pin.
    parent = {}

    def find(point):
        while parent.get(point, point) != point:
            point = parent[point]
        return point
    for k in alive:
        first, second = find(edges[k][1]), find(edges[k][2])
        if first != second:
            parent[first] = second
    groups = {find(point) for point in terminals}
    if len(kept_pins) > 1 and len(groups) > 1:
        fail(f"cutting the stubs of {name} leaves its pins in {len(groups)} pieces")
    return kept, removed


def removed_layers(lef, units, elements):
    found = set()
    for element in elements:
        for layer, _ in db.shapes(element, lef, units):
            found.add(layer)
    return found


def statement_text(element, first):
    kind, layer, data = element
    head = "+ ROUTED" if first else "NEW"
    if kind == "wire":
        x1, y1, e1, x2, y2, e2, width = data
        one = f"( {x1} {y1}{'' if e1 is None else ' ' + str(e1)} )"
        two = f"( {x2} {y2}{'' if e2 is None else ' ' + str(e2)} )"
        if width is not None:
            raise db.Unparsed("a cut wire with a non-default width is not written back")
        return f"{head} {layer} {one} {two}"
    if kind == "via":
        name, x, y = data
        return f"{head} {layer} ( {x} {y} ) {name}"
    x, y, dx1, dy1, dx2, dy2 = data
    return f"{head} {layer} ( {x} {y} ) RECT ( {dx1} {dy1} {dx2} {dy2} )"


def net_elements(design, lef, name, removed):
    """A net's wiring elements, after its stubs are cut where it loses pins."""
    net = design.nets[name]
    if name in removed:
        return cut_stubs(design, lef, name, [pin for pin in net.pins if pin not in removed[name]])[0]
    rule = design.rules.get(net.rule()) if net.rule() else None
    return [element for statement in net.statements for element in db.elements(statement, lef, rule)]


def high_shapes(design, lef, name):
    """Layers from Via3 up that a net's wiring has."""
    net = design.nets[name]
    rule = design.rules.get(net.rule()) if net.rule() else None
    layers = set()
    for statement in net.statements:
        for element in db.elements(statement, lef, rule):
            for layer, _ in db.shapes(element, lef, design.units):
                if layer not in ECO_LAYERS:
                    layers.add(layer)
    return sorted(layers)


# COMMANDS
def load(args):
    lef = db.Lef(args.lef)
    design = db.Def(args.def_file)
    return lef, design


def make_plan(args):
    lef, design = load(args)
    clusters = read_spares(args.spares)
    global F2_OLD
    F2_OLD = old_net(design, *F2_PIN)
    patch, chosen, final, id_cluster = build_plan(design, lef, clusters)
    removed, added = connections(design, patch)

    report = []
    report.append("# CHANGED NETS WITH SHAPES ON VIA3 OR ABOVE IN RELEASE 1.3")
    report.append("# net  pins_removed  pins_added  layers_from_via3")
    changed = sorted(set(removed) | set(name for name in added if name in design.nets))
    for name in changed:
        layers = high_shapes(design, lef, name)
        report.append(f"{name} {len(removed.get(name, []))} {len(added.get(name, []))} {','.join(layers) or '-'}")

    # STUBS
    report.append("# STUBS CUT")
    report.append("# net  elements_cut  layers")
    cuts = {}
    for name in sorted(removed):
        net = design.nets[name]
        kept_pins = [pin for pin in net.pins if pin not in removed[name]]
        kept, cut = cut_stubs(design, lef, name, kept_pins)
        layers = removed_layers(lef, design.units, cut)
        if layers - ECO_LAYERS:
            fail(f"the stub of {name} to its removed pins has shapes on {', '.join(sorted(layers - ECO_LAYERS))}")
        cuts[name] = [statement_text(element, False) for element in cut]
        report.append(f"{name} {len(cut)} {','.join(sorted(layers)) or '-'}")

    # ESTIMATE
    report.append("# NET ESTIMATE")
    report.append("# net  driver  function  length_um  load_ff  bound")
    drivers = {output: (instance, function) for instance, function, _, _, output, _ in patch.gates}
    over = False
    for name, pins in sorted(added.items()):
        if name not in drivers:
            continue
        instance, function = drivers[name]
        origin = patch.centre(instance)
        ends = [patch.centre(load) for load in sorted({pin[0] for pin in pins}) if load != instance]
        length = sum(distance(origin, end) for end in ends)
        load_ff = length * WIRE_FF_PER_UM + INPUT_FF * sum(pin[0] != instance for pin in pins)
        if function in ("nor2", "a21oi"):
            bound, ok = f"{NOR_LIMIT_FF:.0f} fF", load_ff <= NOR_LIMIT_FF
        elif function == "buf":
            bound, ok = "transition", True
        else:
            bound, ok = f"{DRIVE_LIMIT_UM:.0f} um", max(distance(origin, end) for end in ends) <= DRIVE_LIMIT_UM
        report.append(f"{name} {instance} {function} {length:.1f} {load_ff:.1f} {bound}{'' if ok else ' OVER'}")
        over = over or not ok

    report.append("# SPARES USED")
    report.append("# instance  x_um  y_um  function  inputs  output")
    for instance, function, inputs, out_pin, output, label in patch.gates:
        x, y = patch.centre(instance)
        report.append(f"{instance} {x:.2f} {y:.2f} {function} {' '.join(f'{pin}={net}' for pin, net in inputs.items())} {out_pin}={output}")
    print("\n".join(report))
    if over:
        fail("a new net is over its bound")
    plan = {
        "gates": [{"instance": instance, "function": function, "inputs": inputs, "output_pin": out_pin,
                   "output": output, "label": label} for instance, function, inputs, out_pin, output, label in patch.gates],
        "moved": [list(item) for item in patch.moved],
        "removed": removed, "added": added, "new_nets": sorted(patch.new_nets),
        "clusters": {"zero": chosen, "final": final, "id": id_cluster},
        "cuts": cuts,
    }
    json.dump(plan, open(args.plan, "w"), indent=1)
    nets = sorted(set(added) | set(removed))
    Path(args.plan).with_name("eco2_nets.txt").write_text("\n".join(nets) + "\n")
    Path(args.report).write_text("\n".join(report) + "\n")


def pin_list(pins):
    return " ".join(f"( {instance} {pin} )" for instance, pin in pins)


def replace_nets(design, new_text, count):
    """The DEF's lines with the NETS section replaced."""
    start, end = design.sections["NETS"]
    return design.lines[:start] + [f"NETS {count} ;"] + new_text + design.lines[end:]


class Held:
    """Every net's shapes on the layers of the change, binned for neighbourhood queries."""
    BIN = 20000

    def __init__(self):
        self.bins = {}

    def add(self, name, layer, box):
        for i in range(box[0] // self.BIN, box[2] // self.BIN + 1):
            for j in range(box[1] // self.BIN, box[3] // self.BIN + 1):
                self.bins.setdefault((layer, i, j), []).append((name, box))

    def near(self, layer, box, gap):
        found = set()
        for i in range((box[0] - gap) // self.BIN, (box[2] + gap) // self.BIN + 1):
            for j in range((box[1] - gap) // self.BIN, (box[3] + gap) // self.BIN + 1):
                for name, other in self.bins.get((layer, i, j), []):
                    if (other[0] < box[2] + gap and other[2] > box[0] - gap
                            and other[1] < box[3] + gap and other[3] > box[1] - gap):
                        found.add((name, other))
        return found


def spacing(lef, layer, units):
    width = lef.widths.get(layer, 0.19)
    return round((0.22 if lef.kinds.get(layer) == "CUT" else 0.21 if width >= 0.2 else 0.18) * units)


def make_route(args):
    lef, design = load(args)
    plan = json.load(open(args.plan))
    removed = {name: [tuple(pin) for pin in pins] for name, pins in plan["removed"].items()}
    added = {name: [tuple(pin) for pin in pins] for name, pins in plan["added"].items()}
    flow = Path(args.out)
    flow.mkdir(parents=True, exist_ok=True)

    # BRANCHES
    # A changed net is routed from one of its kept pins, the nearest to its new pins first, and a
    # new net whole. Each try either holds the net's own wiring, so that the branch lands on its
    # start pin clear of the via already there, or frees the part near that pin, so that it can
    # share that via's place.
    margin = round(WINDOW_UM * design.units)
    clear = round(START_CLEAR_UM * design.units)
    tries, windows = {}, {}
    for name, pins in sorted(added.items()):
        points = [design.pin_centre(lef, *pin) for pin in pins]
        if name in design.nets:
            kept = [pin for pin in design.nets[name].pins if pin not in removed.get(name, [])]
            kept.sort(key=lambda pin: min(distance(design.pin_centre(lef, *pin), point) for point in points))
            tries[name] = [(start, mode) for start in kept[:START_PINS] for mode in ("held", "free")]
            points += [design.pin_centre(lef, *start) for start in kept[:START_PINS]]
        else:
            tries[name] = [(None, "new")]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        windows[name] = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

    def inside(box, window):
        return box[0] < window[2] and box[2] > window[0] and box[1] < window[3] and box[3] > window[1]

    # HELD WIRING
    # A net that loses pins is held as it will be after its stubs are cut.
    existing = Held()
    for name, net in design.nets.items():
        for element in net_elements(design, lef, name, removed):
            for layer, box in db.shapes(element, lef, design.units):
                if layer in HELD_LAYERS and any(inside(box, window) for window in windows.values()):
                    existing.add(name, layer, box)

    # PASSES
    # Each pass routes the nets that are left, each with its current try, and all other wiring
    # held. A branch that comes too near another net's shapes, or near its own without touching
    # them, or that the router marks, takes its next try in the next pass.
    branches, source, markers, attempt = {}, {}, {}, {name: 0 for name in added}
    pending = sorted(added)
    report = []
    for number in range(1, MAX_PASSES + 1):
        scratch = flow / f"scratch_{number}.def"
        routed = flow / f"scratch_{number}_routed.def"
        freed = set()
        terminals = {}
        for name in pending:
            start, mode = tries[name][attempt[name]]
            terminals[name] = ([start] if start else []) + added[name]
            if mode == "free":
                box = [value for _, shape in design.pin_shapes(lef, *start) for value in shape]
                near = (min(box[0::4]) - clear, min(box[1::4]) - clear, max(box[2::4]) + clear, max(box[3::4]) + clear)
                freed.update((layer, box) for (layer, _, _), items in existing.bins.items()
                             for owner, box in items if owner == name and inside(box, near))
        held = {}
        for (layer, _, _), items in existing.bins.items():
            for owner, box in items:
                if (layer, box) not in freed:
                    held.setdefault(layer, set()).add(box)
        for name, texts in branches.items():
            if name not in pending:
                for layer, box in branch_shapes(lef, design.units, texts):
                    held.setdefault(layer, set()).add(box)
        write_scratch(design, scratch, terminals, held, {}, [windows[name] for name in pending])
        environment = dict(os.environ, SCRATCH_DEF=str(scratch), ROUTED_DEF=str(routed), FLOW_DIR=str(flow.parent),
                           ECO_LAYERS=args.layers, ECO_PASS=str(number))
        log = flow / f"route_{number}.log"
        with open(log, "w") as output:
            result = subprocess.run(args.router.split() + ["-log", str(log) + ".tool", args.script], env=environment,
                                    stdout=output, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            # A start pin that the router cannot reach with the wiring held stops the pass, and
            # every net of the pass takes its next try.
            stopped = re.findall(r"ERROR (DRT-\d+)", log.read_text() + Path(str(log) + ".tool").read_text())
            if not stopped or any(code != "DRT-0073" for code in stopped):
                fail(f"routing pass {number} stopped, see {log}")
            report.append(f"pass {number}: {len(pending)} nets, the router found no access point")
            print(report[-1])
            for name in pending:
                attempt[name] += 1
                if attempt[name] >= len(tries[name]):
                    fail(f"{name} found no clean branch in {len(tries[name])} tries")
            continue
        found = db.Def(str(routed))
        for name in pending:
            net = found.nets.get(name)
            if net is None or not net.statements:
                fail(f"{name} was not routed in pass {number}")
            branches[name] = [" ".join(statement[1:]) for statement in net.statements]
            source[name] = (number, terminals[name])
        markers[number] = read_markers(flow.parent / "reports" / f"eco2_route_drc_{number}.rpt")

        # CHECK
        # New shapes only on the change's layers and inside the net's window. Another net's shapes
        # must lie the layer's spacing away; the net's own must touch or lie that far away, and its
        # own cuts must coincide or lie that far away.
        shapes_new = Held()
        for name, texts in branches.items():
            for layer, box in branch_shapes(lef, design.units, texts):
                if layer not in ECO_LAYERS:
                    fail(f"{name} was routed on {layer}")
                if not (windows[name][0] <= box[0] and box[2] <= windows[name][2]
                        and windows[name][1] <= box[1] and box[3] <= windows[name][3]):
                    fail(f"{name} was routed outside its window")
                shapes_new.add(name, layer, box)
        clashes = {}
        detail = []
        for (layer, _, _), items in shapes_new.bins.items():
            gap = spacing(lef, layer, design.units)
            cut = lef.kinds.get(layer) == "CUT"
            for name, box in items:
                nearby = existing.near(layer, box, gap) | {(other, other_box) for other, other_box
                                                            in shapes_new.near(layer, box, gap) if other != name}
                for other, other_box in nearby:
                    dx = max(0, other_box[0] - box[2], box[0] - other_box[2])
                    dy = max(0, other_box[1] - box[3], box[1] - other_box[3])
                    if dx * dx + dy * dy >= gap * gap:
                        continue
                    touching = dx == 0 and dy == 0
                    if other != name or (not touching and not cut) or (cut and box != other_box):
                        clashes.setdefault(name, set()).add(other)
                        detail.append(f"  {name} {layer} {box} near {other} {other_box}")
        for name in pending:
            if any(name in nets for nets, _ in markers[number]):
                clashes.setdefault(name, set()).add("router marker")
        report.append(f"pass {number}: {len(pending)} nets routed, {len(clashes)} to route again")
        print(report[-1])
        print("\n".join(sorted(set(detail))[:8]))
        if not clashes:
            break
        pending = sorted(clashes)
        for name in pending:
            attempt[name] += 1
            if attempt[name] >= len(tries[name]):
                fail(f"{name} found no clean branch in {len(tries[name])} tries")
    else:
        fail(f"branches still too near other wiring after {MAX_PASSES} passes: {', '.join(pending)}")

    # ROUTER MARKERS
    # Those of each pass on the nets whose wiring that pass gave
    kept = [text for number, entries in markers.items() for nets, text in entries
            if any(source.get(name, (None,))[0] == number for name in nets)]
    (flow.parent / "reports" / "eco2_route_drc.rpt").write_text("".join(kept))
    report.append(f"router markers on the final branches: {len(kept)}")
    print(report[-1])
    json.dump({"branches": branches, "windows": windows,
               "terminals": {name: value[1] for name, value in source.items()}, "passes": report},
              open(args.branches, "w"), indent=1)


def read_markers(path):
    """The router's markers as [(nets, text)]."""
    entries = []
    text = Path(path).read_text()
    for block in re.split(r"(?m)^(?=violation type:)", text):
        if not block.strip():
            continue
        if not block.startswith("violation type:"):
            fail(f"{path}: unparsed marker text {block[:60]!r}")
        entries.append((re.findall(r"net:(\S+)", block), block))
    return entries


def branch_shapes(lef, units, texts):
    return [shape for text in texts for element in db.elements(["NEW"] + text.split(), lef)
            for shape in db.shapes(element, lef, units)]


def write_scratch(design, path, nets, held_boxes, extra, windows):
    def inside(box):
        return any(box[0] < window[2] and box[2] > window[0] and box[1] < window[3] and box[3] > window[1]
                   for window in windows)
    lines_nets = [f"    - {name} {pin_list(pins)} + USE SIGNAL ;" for name, pins in sorted(nets.items())]
    held = []
    for source in (held_boxes, extra):
        for layer in HELD_LAYERS:
            for box in sorted(source.get(layer, ())):
                if inside(box):
                    held.append(f"    - LAYER {layer} RECT ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) ;")
    if "BLOCKAGES" not in design.sections or design.sections["BLOCKAGES"][0] > design.sections["NETS"][0]:
        fail("the DEF has no BLOCKAGES section ahead of NETS")
    start, end = design.sections["BLOCKAGES"]
    old = design.lines[start + 1:end]
    count = sum(line.strip().startswith("-") for line in old) + len(held)
    lines = replace_nets(design, lines_nets, len(lines_nets))
    lines = lines[:start] + [f"BLOCKAGES {count} ;"] + old + held + lines[end:]
    Path(path).write_text("\n".join(lines))


def joined(existing, branch):
    """A net's kept wiring and its new branch as one set of elements, with every wire split where
    another element ends on it and no element twice, so that extraction finds each junction."""
    ends = set()
    for kind, layer, data in existing + branch:
        if kind == "wire":
            ends.update({(layer, data[0], data[1]), (layer, data[3], data[4])})
        elif kind == "via":
            name, x, y = data
            ends.update({(via_layer, x, y) for via_layer in VIA_ENDS.get(name, ())})
    result = []
    seen = set()
    for kind, layer, data in existing + branch:
        pieces = [(kind, layer, data)]
        if kind == "wire":
            x1, y1, e1, x2, y2, e2, width = data
            inside = sorted({(x, y) for end_layer, x, y in ends if end_layer == layer and (x, y) not in ((x1, y1), (x2, y2))
                             and min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)},
                            key=lambda point: abs(point[0] - x1) + abs(point[1] - y1))
            if inside:
                if width is not None:
                    raise db.Unparsed(f"a wire with a non-default width is split on {layer}")
                chain = [(x1, y1, e1)] + [(x, y, None) for x, y in inside] + [(x2, y2, e2)]
                pieces = [("wire", layer, (a[0], a[1], a[2], b[0], b[1], b[2], None)) for a, b in zip(chain, chain[1:])]
        for piece in pieces:
            key = piece if piece[0] != "wire" else (piece[0], piece[1], tuple(sorted([piece[2][0:3], piece[2][3:6]])), piece[2][6])
            if key in seen:
                continue
            seen.add(key)
            result.append(piece)
    return result


def check_joined(design, lef, name, elements, pins):
    """Every pin of a changed net on one piece of its wiring, joined at the ends of wires and vias."""
    parent = {}

    def find(point):
        while parent.get(point, point) != point:
            point = parent[point]
        return point

    def join(first, second):
        first, second = find(first), find(second)
        if first != second:
            parent[first] = second
    nodes = set()
    for kind, layer, data in elements:
        if kind == "wire":
            first, second = (layer, data[0], data[1]), (layer, data[3], data[4])
            nodes.update({first, second})
            join(first, second)
        elif kind == "via":
            via_name, x, y = data
            ends = [(via_layer, x, y) for via_layer in VIA_ENDS[via_name]]
            nodes.update(ends)
            join(ends[0], ends[-1])
    pieces = set()
    for pin in pins:
        found = {find(node) for layer, box in design.pin_shapes(lef, *pin, layers=("Metal1", "Metal2"))
                 for node in nodes if node[0] == layer and box[0] <= node[1] <= box[2] and box[1] <= node[2] <= box[3]}
        if not found:
            fail(f"{name}: no wire reaches {pin[0]}/{pin[1]}")
        # Wires that land on one pin are joined through it.
        found = sorted(found)
        for other in found[1:]:
            join(found[0], other)
        pieces.add(found[0])
    if len({find(piece) for piece in pieces}) > 1:
        fail(f"{name}: its pins lie on {len(pieces)} separate pieces of wiring")


def make_final(args):
    lef, design = load(args)
    for name, shapes_ in lef.vias.items():
        VIA_ENDS[name] = [layer for layer, _ in shapes_ if lef.kinds.get(layer) == "ROUTING"]
    plan = json.load(open(args.plan))
    branches = json.load(open(args.branches))["branches"]
    removed = {name: [tuple(pin) for pin in pins] for name, pins in plan["removed"].items()}
    added = {name: [tuple(pin) for pin in pins] for name, pins in plan["added"].items()}
    if sorted(branches) != sorted(added):
        fail("the routed branches are not the nets of the plan")

    # NETS
    out = []
    for name in design.net_order:
        net = design.nets[name]
        if name not in removed and name not in added:
            out.extend(design.lines[net.first_line:net.last_line + 1])
            continue
        pins = [pin for pin in net.pins if pin not in removed.get(name, [])] + added.get(name, [])
        if name in branches:
            elements = joined(net_elements(design, lef, name, removed),
                              [element for text in branches[name] for element in db.elements(["NEW"] + text.split(), lef)])
            check_joined(design, lef, name, elements, [pin for pin in net.pins if pin not in removed.get(name, [])]
                         + added.get(name, []))
            statements = [statement_text(element, False)[len("NEW "):] for element in elements]
        elif name in removed:
            statements = [statement_text(element, False)[len("NEW "):] for element in net_elements(design, lef, name, removed)]
        else:
            statements = [" ".join(statement[1:]) for statement in net.statements]
        out.append(f"    - {name} {pin_list(pins)} {' '.join(net.trailer)}".rstrip())
        for number, text in enumerate(statements):
            out.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {text}")
        out[-1] += " ;"
    for name in plan["new_nets"]:
        check_joined(design, lef, name, joined([], [element for text in branches[name]
                                                    for element in db.elements(["NEW"] + text.split(), lef)]), added[name])
        out.append(f"    - {name} {pin_list(added[name])} + USE SIGNAL")
        for number, text in enumerate(branches[name]):
            out.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {text}")
        out[-1] += " ;"
    count = len(design.net_order) + len(plan["new_nets"])
    lines = replace_nets(design, out, count)
    Path(args.out).write_text("\n".join(lines))
    print(f"eco2: {len(removed)} nets lost pins, {len(added)} gained pins or are new, {count} nets")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["plan", "route", "final"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report")
    parser.add_argument("--branches")
    parser.add_argument("--router", help="the layout tool's command line")
    parser.add_argument("--script", help="the routing script")
    parser.add_argument("--layers", default="Metal2-Metal3")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        {"plan": make_plan, "route": make_route, "final": make_final}[args.command](args)
    except db.Unparsed as error:
        fail(f"unparsed: {error}")


if __name__ == "__main__":
    main()
