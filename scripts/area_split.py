#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

# CELL KINDS
SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbp|dl[hl]|s?lgcp|sdfbbp)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
SCAN_FLIP_FLOP = re.compile(r"sg13g2_sdf")
BUFFER_OR_INVERTER = re.compile(r"sg13g2_(buf|inv)_")
TIE_CELLS = {"sg13g2_tielo", "sg13g2_tiehi"}
PHYSICAL_CLASSES = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP")
REFERENCE_SCAN_MASTER = "sg13g2_sdfrbp_1"

# NAMES OF LAYOUT CELLS
# Repair, hold, port, clock tree, antenna and fill cells. A number follows the flow's own
# prefixes, so that a top-level design cell named output_valid, say, stays in top.
LAYOUT_BUFFER_NAMES = re.compile(
    r"(place|rebuffer|split|wire|fanout|load_slew|max_cap|max_length|max_fanout|hold|input|output|pclk_balance)\d+$"
    r"|clkbuf_|clkload|ANTENNA|FILLER_|TAP_|PHY_|DECAP_")
LAYOUT_LOGIC_NAMES = re.compile(r"(remap|clone)\d+$")
ANONYMOUS_CORRELATOR_CELL = re.compile(r"u_correlator\._\d+_$")

# ROWS
CORRELATOR_PARTS = [
    ("u_correlator.u_lane_array.", "lane array"),
    ("u_correlator.u_template_broadcast.", "template broadcast"),
    ("u_correlator.u_peak_search.", "peak search"),
]
CORRELATOR_CONTROL = "correlator control"
CORRELATOR_SHARED = "correlator, shared"
CORRELATOR_ROWS = [name for _, name in CORRELATOR_PARTS] + [CORRELATOR_CONTROL]
LAYOUT_BUFFERS = "layout buffers"
LAYOUT_LOGIC = "layout logic"
SPARES = "spares"
TIES = "ties"
MACROS = "macros"
PORT = "port"

# CLASSES
CLOCK_GATES = "clock gates"
LANE_ARITHMETIC = "lane arithmetic"
BUFFERS = "buffers and inverters"
PHYSICAL = "fill, decap, antenna"
REST = "rest"


class Unparsed(Exception):
    pass


def open_text(path):
    try:
        return open(path, encoding="utf-8")
    except OSError as error:
        raise Unparsed(f"cannot read {path}: {error.strerror}")


def lines_of(path):
    with open_text(path) as text:
        try:
            yield from text
        except UnicodeDecodeError:
            raise Unparsed(f"{path} is not a text file")
        except OSError as error:
            raise Unparsed(f"cannot read {path}: {error.strerror}")


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lefs(paths):
    """Every macro as {name: {"class", "area", "pins": {pin: direction}}}."""
    masters = {}
    origin = {}
    for path in paths:
        macro = pin = None
        definitions = False
        for number, line in enumerate(lines_of(path), 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "PROPERTYDEFINITIONS" or definitions:
                definitions = words != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO" and macro is None:
                if len(words) < 2:
                    raise Unparsed(f"{where}: MACRO without a name")
                macro = {"name": words[1], "class": None, "size": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "PIN" and pin is None and len(words) > 1:
                pin = words[1]
                macro["pins"][unescape(pin)] = None
            elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                macro["pins"][unescape(pin)] = words[1]
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                if len(words) != 4 or words[2] != "BY":
                    raise Unparsed(f"{where}: SIZE line '{line.strip()}'")
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except ValueError:
                    raise Unparsed(f"{where}: SIZE line '{line.strip()}'")
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and pin is None and words[1] == macro["name"]:
                add_macro(masters, origin, macro, path)
                macro = None
        if macro is not None:
            raise Unparsed(f"{path} ends inside MACRO {macro['name']}")
    return masters


def add_macro(masters, origin, macro, path):
    name = macro["name"]
    if macro["size"] is None:
        raise Unparsed(f"{path}: MACRO {name} has no SIZE")
    if macro["class"] is None:
        raise Unparsed(f"{path}: MACRO {name} has no CLASS")
    entry = {"class": macro["class"], "area": macro["size"][0] * macro["size"][1], "pins": macro["pins"]}
    if name in masters and (masters[name]["area"], masters[name]["class"]) != (entry["area"], entry["class"]):
        raise Unparsed(f"MACRO {name} differs between {origin[name]} and {path}")
    masters[name] = entry
    origin[name] = path


# DEF
def read_def(path):
    """Components as {name: master} and nets as [(net, [(component or PIN, pin), ...])]."""
    components = {}
    nets = []
    declared = {}
    section = None
    statement = []
    listing = True               # before the statement's first '+'
    depth = 0
    design = None
    for number, line in enumerate(lines_of(path), 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            if words[0] in ("COMPONENTS", "NETS"):
                if words[0] in declared:
                    raise Unparsed(f"{path}:{number}: a second {words[0]} section")
                try:
                    declared[words[0]] = int(words[1])
                except (IndexError, ValueError):
                    raise Unparsed(f"{path}:{number}: '{line.strip()}'")
                section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            if statement or not listing:
                raise Unparsed(f"{path}:{number}: {section} ends inside a statement")
            section = None
            continue

        # Routing after the first '+' of a net can run to many lines, so skip those lines whole.
        if not listing and ";" not in words:
            continue
        for word in words:
            if word == ";" and depth == 0:
                store(path, number, section, statement, components, nets)
                statement = []
                listing = True
            elif not listing:
                continue
            elif word == "+" and depth == 0:
                listing = False
            else:
                depth += (word == "(") - (word == ")")
                statement.append(word)
    if section is not None:
        raise Unparsed(f"{path} ends inside {section} (no END {section})")

    if "COMPONENTS" not in declared:
        raise Unparsed(f"{path} has no COMPONENTS section")
    if "NETS" not in declared:
        raise Unparsed(f"{path} has no NETS section")
    if len(components) != declared["COMPONENTS"]:
        raise Unparsed(f"{path}: COMPONENTS declares {declared['COMPONENTS']} and holds {len(components)}")
    if len(nets) != declared["NETS"]:
        raise Unparsed(f"{path}: NETS declares {declared['NETS']} and holds {len(nets)}")
    return design, components, nets


def store(path, number, section, statement, components, nets):
    where = f"{path}:{number}"
    if len(statement) < 2 or statement[0] != "-":
        raise Unparsed(f"{where}: {section} statement '{' '.join(statement[:8])}'")
    if section == "COMPONENTS":
        if len(statement) != 3:
            raise Unparsed(f"{where}: component '{' '.join(statement[:8])}'")
        name, master = statement[1], statement[2]
        if name in components:
            raise Unparsed(f"{where}: component {name} is listed twice")
        components[name] = master
        return

    net = statement[1]
    pins = []
    index = 2
    while index < len(statement):
        if statement[index] != "(" or ")" not in statement[index:]:
            raise Unparsed(f"{where}: net {net}: '{' '.join(statement[index:index + 6])}'")
        end = statement.index(")", index)
        if end - index < 3:
            raise Unparsed(f"{where}: net {net}: '{' '.join(statement[index:end + 1])}'")
        pins.append((statement[index + 1], statement[index + 2]))
        index = end + 1
    nets.append((net, pins))


# CONNECTIVITY
def connect(components, nets, masters, order, sequential):
    """Drivers and loads of every component by index. Ports share the index after the last
    component, and the D pin of a sequential cell is a load of its own, offset by one more."""
    index_of = {name: index for index, name in enumerate(order)}
    port = len(order)
    data_offset = port + 1
    fanout = [[] for _ in range(2 * data_offset)]
    fanin = [[] for _ in range(2 * data_offset)]
    for net, pins in nets:
        drivers = []
        loads = []
        ports = 0
        for component, pin in pins:
            if component == "PIN":
                ports += 1
                continue
            if component == "*":
                raise Unparsed(f"net {net} connects '* {pin}', which is not read")
            index = index_of.get(component)
            if index is None:
                raise Unparsed(f"net {net} names component {component}, which COMPONENTS lacks")
            master = components[component]
            pins_of_master = masters[master]["pins"]
            if unescape(pin) not in pins_of_master:
                raise Unparsed(f"net {net}: pin {pin} of {component} is not in the LEF of {master}")
            direction = pins_of_master[unescape(pin)]
            if direction not in ("OUTPUT", "INPUT", "INOUT"):
                raise Unparsed(f"net {net}: pin {pin} of {master} has DIRECTION {direction} in the LEF")
            if direction != "INPUT":
                drivers.append(index)
            if direction != "OUTPUT":
                loads.append(index + data_offset if sequential[index] and pin == "D" else index)

        # DEF gives no direction here, so a port is taken as the driver of a net that no cell drives.
        if ports:
            if drivers:
                loads.append(port)
            else:
                drivers.append(port)
        for driver in drivers:
            fanout[driver].extend(loads)
        for load in loads:
            fanin[load].extend(drivers)
    return fanout, fanin


def topological(fanout, sequential):
    """Combinational cells ordered from inputs to outputs, then the cells on or behind loops."""
    count = len(fanout)
    indegree = [0] * count
    for node in range(count):
        if not sequential[node]:
            for load in fanout[node]:
                if not sequential[load]:
                    indegree[load] += 1
    order = [node for node in range(count) if not sequential[node] and indegree[node] == 0]
    for node in order:
        for load in fanout[node]:
            if not sequential[load]:
                indegree[load] -= 1
                if indegree[load] == 0:
                    order.append(load)
    placed = set(order)
    looped = [node for node in range(count) if not sequential[node] and node not in placed]
    return order, looped


def cone_masks(fanout, fanin, sequential, group_bits, order, looped):
    """Bit masks of the sequential groups that each combinational cell reaches forward and backward."""
    count = len(fanout)
    forward = [0] * count
    backward = [0] * count

    def forward_of(node):
        mask = 0
        for load in fanout[node]:
            mask |= group_bits[load] if sequential[load] else forward[load]
        return mask

    def backward_of(node):
        mask = 0
        for driver in fanin[node]:
            mask |= group_bits[driver] if sequential[driver] else backward[driver]
        return mask

    # Loads of a looped cell are looped too, so their forward masks are settled first.
    settle(looped, forward, forward_of)
    for node in reversed(order):
        forward[node] = forward_of(node)
    for node in order:
        backward[node] = backward_of(node)
    settle(looped, backward, backward_of)
    return forward, backward


def settle(nodes, masks, rule):
    changed = True
    while changed:
        changed = False
        for node in nodes:
            mask = rule(node)
            if mask != masks[node]:
                masks[node] = mask
                changed = True


# UNITS AND CLASSES
def unit_by_name(name):
    if name.startswith("u_correlator."):
        for prefix, part in CORRELATOR_PARTS:
            if name.startswith(prefix):
                return part
        return CORRELATOR_CONTROL
    first = name.split(".", 1)[0]
    return first if first.startswith("u_") else "top"


def row_by_name(name, master, entry):
    if entry["class"].startswith("BLOCK"):
        return MACROS
    if name.startswith("spare_"):
        return SPARES
    if master in TIE_CELLS:
        return TIES
    if entry["class"].startswith(PHYSICAL_CLASSES) or LAYOUT_BUFFER_NAMES.match(name):
        return LAYOUT_BUFFERS
    if LAYOUT_LOGIC_NAMES.match(name):
        return LAYOUT_LOGIC
    return unit_by_name(name)


def check_masters(components, masters):
    missing = defaultdict(int)
    for master in components.values():
        if master not in masters:
            missing[master] += 1
    if missing:
        listed = ", ".join(f"{master} ({count})" for master, count in sorted(missing.items())[:6])
        raise Unparsed(f"no LEF given holds these masters (components using them): {listed}")
    for master in sorted(set(components.values())):
        kind = masters[master]["class"]
        if not (kind.startswith("BLOCK") or kind.startswith("CORE") or kind.startswith("ENDCAP")):
            raise Unparsed(f"master {master} is of LEF CLASS {kind}, which is not counted")


def split(components, nets, masters):
    order = list(components)
    port = len(order)
    data_offset = port + 1
    entries = [masters[components[name]] for name in order]
    is_macro = [entry["class"].startswith("BLOCK") for entry in entries] + [False]
    sequential = [is_macro[index] or bool(SEQUENTIAL.match(components[name])) for index, name in enumerate(order)]
    sequential += [True] * (data_offset + 1)
    fanout, fanin = connect(components, nets, masters, order, sequential)

    # Sequential groups
    # Only the D pin of a lane product or accumulator register is an arithmetic load. Its clock,
    # reset and scan pins count as plain lane array loads, to keep the buffers of those nets out of
    # lane arithmetic.
    group_index = {}
    group_label = []
    group_bits = [0] * (2 * data_offset)
    arithmetic_bit = 0
    for node in range(2 * data_offset):
        index = node % data_offset
        if not sequential[index]:
            continue
        if index == port:
            key = (PORT, False)
        else:
            name = order[index]
            register = not is_macro[index] and not CLOCK_GATE.match(components[name])
            label = unit_by_name(name)
            arithmetic = register and label == "lane array" and (".product" in name or ".accumulator" in name)
            key = (label, arithmetic and node >= data_offset)
        if key not in group_index:
            group_index[key] = len(group_label)
            group_label.append(key[0])
        group_bits[node] = 1 << group_index[key]
        if key[1]:
            arithmetic_bit = group_bits[node]

    order_of_cones, looped = topological(fanout, sequential)
    forward, backward = cone_masks(fanout, fanin, sequential, group_bits, order_of_cones, looped)

    labels_of_mask = {}

    def labels(mask):
        if mask not in labels_of_mask:
            labels_of_mask[mask] = {group_label[bit] for bit in range(len(group_label)) if mask >> bit & 1}
        return labels_of_mask[mask]

    # Rows and classes
    rows = []
    classes = []
    outcomes = defaultdict(lambda: [0, 0.0])
    for index, name in enumerate(order):
        master = components[name]
        entry = entries[index]
        row = row_by_name(name, master, entry)
        if row == CORRELATOR_CONTROL and not sequential[index] and ANONYMOUS_CORRELATOR_CELL.match(name):
            ahead = labels(forward[index])
            behind = labels(backward[index])
            if len(ahead) == 1 and ahead <= set(CORRELATOR_ROWS):
                row, outcome = next(iter(ahead)), "forward"
            elif len(behind) == 1 and behind <= set(CORRELATOR_ROWS):
                row, outcome = next(iter(behind)), "backward"
            else:
                row, outcome = CORRELATOR_SHARED, "neither"
            outcomes[outcome][0] += 1
            outcomes[outcome][1] += entry["area"]
        rows.append(row)

        if row in (SPARES, TIES, MACROS):
            kind = None
        elif entry["class"].startswith(PHYSICAL_CLASSES):
            kind = PHYSICAL
        elif CLOCK_GATE.match(master):
            kind = CLOCK_GATES
        elif sequential[index]:
            kind = master
        elif forward[index] and not forward[index] & ~arithmetic_bit:
            kind = LANE_ARITHMETIC
        elif BUFFER_OR_INVERTER.match(master):
            kind = BUFFERS
        else:
            kind = REST
        classes.append(kind)

    return order, entries, rows, classes, outcomes, len(looped)


# REPORT
def area(value):
    return str(round(value))


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for index, row in enumerate([header] + rows):
        cells = [f"{str(value):<{widths[0]}}" if column == 0 else f"{str(value):>{widths[column]}}"
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def report(def_path, lef_paths, design, components, nets, reference_area, order, entries, rows, classes, outcomes,
           looped_cells):
    count = defaultdict(int)
    summed = defaultdict(float)
    matrix = defaultdict(float)
    class_count = defaultdict(int)
    class_area = defaultdict(float)
    for index, name in enumerate(order):
        value = entries[index]["area"]
        count[rows[index]] += 1
        summed[rows[index]] += value
        if classes[index] is not None:
            class_count[classes[index]] += 1
            class_area[classes[index]] += value
            matrix[rows[index], classes[index]] += value
    total = sum(summed.values())

    # Fixed rows stay in the table when empty, so that reports of two stages line up.
    units = sorted((row for row in summed if row.startswith("u_")), key=lambda row: -summed[row])
    ordered = CORRELATOR_ROWS + [CORRELATOR_SHARED] + units + ["top", LAYOUT_BUFFERS, LAYOUT_LOGIC, SPARES, TIES, MACROS]
    unknown = set(summed) - set(ordered)
    if unknown:
        raise Unparsed(f"rows without a place in the table: {sorted(unknown)}")

    lines = [f"Cell area of {design or 'the design'} in {def_path}", f"{len(components)} components, {len(nets)} nets",
             "LEF files:"] + [f"  {path}" for path in lef_paths] + [""]

    lines.append("BY UNIT")
    body = [[row, count[row], area(summed[row]), share(summed[row], total)] for row in ordered]
    body.append(["total", len(order), area(total), share(total, total)])
    lines += table(["unit", "cells", "area um2", "share %"], body)

    # Classes
    register_masters = sorted((kind for kind in class_area if kind.startswith("sg13g2_")), key=lambda kind: -class_area[kind])
    columns = register_masters + [CLOCK_GATES, LANE_ARITHMETIC, BUFFERS, PHYSICAL, REST]
    standard = sum(class_area.values())
    lines += ["", "BY CELL CLASS (standard cells without spares, ties and macros)"]
    body = [[kind, class_count[kind], area(class_area[kind]), share(class_area[kind], standard)] for kind in columns]
    body.append(["total", sum(class_count.values()), area(standard), share(standard, standard)])
    lines += table(["class", "cells", "area um2", "share %"], body)

    lines += ["", "BY UNIT AND CELL CLASS (area um2)"]
    class_rows = [row for row in ordered if row not in (SPARES, TIES, MACROS)]
    header = ["unit"] + [kind.replace("sg13g2_", "") for kind in columns] + ["total"]
    body = []
    for row in class_rows:
        values = [matrix[row, kind] for kind in columns]
        body.append([row] + [area(value) for value in values] + [area(sum(values))])
    body.append(["total"] + [area(class_area[kind]) for kind in columns] + [area(standard)])
    lines += table(header, body)

    # Totals
    spares_and_ties = summed[SPARES] + summed[TIES]
    flip_flops = [index for index, kind in enumerate(classes) if kind in register_masters]
    flip_flop_area = sum(entries[index]["area"] for index in flip_flops)
    scan = [index for index in flip_flops if SCAN_FLIP_FLOP.match(classes[index])]
    reference = sum(entries[index]["area"] for index in flip_flops if not SCAN_FLIP_FLOP.match(classes[index]))
    reference += len(scan) * reference_area
    lines += ["", "TOTALS"]
    lines.append(f"standard cells without spares, ties and macros: {sum(class_count.values())} cells, {area(standard)} um2"
                 f" (fill, decap and antenna cells {area(class_area[PHYSICAL])} um2 of it)")
    lines.append(f"spares and ties: {count[SPARES] + count[TIES]} cells, {area(spares_and_ties)} um2"
                 f" (spares {count[SPARES]}, {area(summed[SPARES])} um2; ties {count[TIES]}, {area(summed[TIES])} um2)")
    lines.append(f"flip-flops: {len(flip_flops)} cells, {area(flip_flop_area)} um2; with all {len(scan)} scan flip-flops"
                 f" on {REFERENCE_SCAN_MASTER}: {area(reference)} um2, so the present masters save"
                 f" {area(reference - flip_flop_area)} um2")

    lines += ["", "CORRELATOR CELLS PLACED BY CONE"]
    body = [[outcome, outcomes[outcome][0], area(outcomes[outcome][1])] for outcome in ("forward", "backward", "neither")]
    lines += table(["outcome", "cells", "area um2"], body)
    lines.append(f"combinational cells on or behind a loop: {looped_cells}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Cell area of a DEF by unit and by cell class.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, nargs="+",
                        help="cell and macro LEF files, repeated or as one list")
    parser.add_argument("-o", "--output", help="report file (else standard output)")
    arguments = parser.parse_args()
    lef_paths = [path for group in arguments.lef for value in group for path in re.split(r"[\s,]+", value) if path]
    try:
        masters = read_lefs(lef_paths)
        if REFERENCE_SCAN_MASTER not in masters:
            raise Unparsed(f"{REFERENCE_SCAN_MASTER} is in no LEF given")
        design, components, nets = read_def(arguments.def_file)
        check_masters(components, masters)
        result = split(components, nets, masters)
        text = report(arguments.def_file, lef_paths, design, components, nets,
                      masters[REFERENCE_SCAN_MASTER]["area"], *result)
        if arguments.output:
            # Write beside the target and rename, so that a failed write leaves no report behind.
            temporary = arguments.output + ".partial"
            try:
                with open(temporary, "w") as handle:
                    handle.write(text)
                os.replace(temporary, arguments.output)
            except OSError as error:
                if os.path.exists(temporary):
                    os.remove(temporary)
                raise Unparsed(f"cannot write {arguments.output}: {error.strerror}")
        else:
            sys.stdout.write(text)
    except Unparsed as error:
        print(f"area_split: {error}; no report written", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
