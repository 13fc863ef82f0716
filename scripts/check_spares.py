#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

TIE_CELLS = {"sg13g2_tielo", "sg13g2_tiehi"}
PLACED = {"PLACED", "FIXED"}
# DEF orientations under the database's names, which the spares report uses
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
SHOWN = 5         # names printed for each kind of fault


class Unparsed(Exception):
    pass


def number(word, kind=float):
    try:
        return kind(word)
    except ValueError:
        raise Unparsed(f"'{word}' is not a number")


def lef_pins(paths):
    """Signal pins of every macro as {master: {pin: direction}}."""
    masters = {}
    for path in paths:
        macro = pin = None
        direction = use = None
        with open(path) as text:
            for line in text:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "PIN" and pin is None:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif pin is not None and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin is not None and words[0] == "USE":
                    use = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if direction is None:
                        raise Unparsed(f"{path}: pin {macro}/{pin} has no DIRECTION")
                    if use == "SIGNAL":
                        masters[macro][pin] = direction
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro and pin is None:
                    macro = None
        if pin is not None or macro is not None:
            raise Unparsed(f"{path} ends inside {macro}")
    if not masters:
        raise Unparsed("no MACRO in the LEF files")
    return masters


def read_report(path):
    cells = {}
    counts = {}
    total = None
    with open(path) as text:
        for line_number, line in enumerate(text, 1):
            words = line.split()
            where = f"{path}:{line_number}"
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("spare", "tie") and len(words) == 6:
                kind, name, master, x, y, orientation = words
                if name in cells:
                    raise Unparsed(f"{where}: {name} is listed twice")
                if orientation not in ORIENTATIONS.values():
                    raise Unparsed(f"{where}: orientation '{orientation}'")
                cells[name] = (kind, master, number(x), number(y), orientation)
            elif words[0] == "count" and len(words) == 3:
                counts[words[1]] = number(words[2], int)
            elif words[:2] == ["total", "spares"] and len(words) == 7 and words[3] == "ties" and words[5] == "area_um2":
                total = (number(words[2], int), number(words[4], int))
            else:
                raise Unparsed(f"{where}: '{line.strip()}'")
    if total is None:
        raise Unparsed(f"{path} has no total line")
    tally = Counter(master for _, master, *_ in cells.values())
    if dict(tally) != counts:
        raise Unparsed(f"{path}: the count lines {counts} disagree with the cells listed {dict(tally)}")
    kinds = Counter(kind for kind, *_ in cells.values())
    if total != (kinds["spare"], kinds["tie"]):
        raise Unparsed(f"{path}: the total line gives {total}, the cells listed {kinds['spare']} and {kinds['tie']}")
    return cells


def statements(path, section):
    """Statements of one DEF section, each a list of words, and the count that its opening line gives."""
    inside = False
    declared = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                    declared = number(words[1], int)
                continue
            if words[:2] == ["END", section]:
                if statement:
                    raise Unparsed(f"{section}: statement without ';': {' '.join(statement[:12])}")
                return
            for word in words:
                statement.append(word)
                if word == ";":
                    if statement[0] != "-":
                        raise Unparsed(f"{section}: {' '.join(statement[:12])}")
                    yield declared, statement
                    statement = []
    raise Unparsed(f"no {section} section" if not inside else f"{section} has no END")


def read_def(path, wanted):
    """Components as {name: (master, status, x, y, orientation)}, and the nets on the wanted cells'
    pins as {(cell, pin): net} with {net: [(cell, pin), ...]}."""
    scale = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = number(words[3], int)
                break
    if scale is None:
        raise Unparsed("no UNITS DISTANCE MICRONS line")

    components = {}
    declared = 0
    for declared, statement in statements(path, "COMPONENTS"):
        name, master = statement[1], statement[2]
        status, x, y, orientation = "UNPLACED", None, None, None
        for index, word in enumerate(statement):
            if word == "+" and statement[index + 1] in ("PLACED", "FIXED", "COVER"):
                status = statement[index + 1]
                if statement[index + 2] != "(" or statement[index + 5] != ")":
                    raise Unparsed(f"component {name}: {' '.join(statement[index:index + 7])}")
                x = number(statement[index + 3], int) / scale
                y = number(statement[index + 4], int) / scale
                orientation = ORIENTATIONS.get(statement[index + 6])
                if orientation is None:
                    raise Unparsed(f"component {name}: orientation '{statement[index + 6]}'")
        components[name] = (master, status, x, y, orientation)
    if len(components) != declared:
        raise Unparsed(f"COMPONENTS declares {declared} and holds {len(components)}")

    pin_nets = {}
    net_pins = {}
    count = 0
    for declared, statement in statements(path, "NETS"):
        count += 1
        net = statement[1]
        pins = []
        index = 2
        while statement[index] == "(":
            end = statement.index(")", index)
            if end < index + 3:
                raise Unparsed(f"net {net}: {' '.join(statement[index:end + 1])}")
            pins.append((statement[index + 1], statement[index + 2]))
            index = end + 1
        if statement[index] not in ("+", ";"):
            raise Unparsed(f"net {net}: unexpected '{statement[index]}'")
        if any(cell in wanted for cell, _ in pins):
            net_pins[net] = pins
            for pin in pins:
                if pin[0] in wanted:
                    pin_nets[pin] = net
    if count != declared:
        raise Unparsed(f"NETS declares {declared} and holds {count}")
    return components, pin_nets, net_pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for pin directions")
    parser.add_argument("--minimum", type=int, required=True, help="fewest spare cells that pass")
    parser.add_argument("--used", help="spares that a metal-only fix has wired, one name first on each line")
    arguments = parser.parse_args()
    try:
        masters = lef_pins(arguments.lef)
        listed = read_report(arguments.report)
        for name, (_, master, *_) in listed.items():
            if master not in masters:
                raise Unparsed(f"{name}: master {master} is in no LEF given")
        components, pin_nets, net_pins = read_def(arguments.def_file, set(listed))
        used = set()
        if arguments.used:
            with open(arguments.used) as text:
                for line in text:
                    words = line.split()
                    if not words or words[0].startswith("#"):
                        continue
                    if words[0] not in listed or listed[words[0]][0] != "spare":
                        raise Unparsed(f"{arguments.used}: {words[0]} is no listed spare cell")
                    used.add(words[0])
            if not used:
                raise Unparsed(f"{arguments.used} names no spare cell")
    except (Unparsed, IndexError, OSError) as error:
        print(f"FAIL {arguments.def_file} with {arguments.report} could not be read: {error}")
        return 1

    faults = {
        "listed cells are not in the DEF": [],
        "cells have another master than the report gives": [],
        "cells are not placed": [],
        "cells stand elsewhere than the report gives": [],
        "spare inputs are not on a tie cell's output net": [],
        "spare outputs have a net": [],
        "used spares have an output with no net": [],
        "used spares have an input with no net": [],
        "spare cells of the DEF are not in the report": [],
    }
    for name, (kind, master, x, y, orientation) in sorted(listed.items()):
        if name not in components:
            faults["listed cells are not in the DEF"].append(name)
            continue
        def_master, status, def_x, def_y, def_orientation = components[name]
        if def_master != master:
            faults["cells have another master than the report gives"].append(f"{name} ({def_master})")
            continue
        if status not in PLACED:
            faults["cells are not placed"].append(f"{name} ({status})")
            continue
        if abs(def_x - x) > 5e-4 or abs(def_y - y) > 5e-4 or def_orientation != orientation:
            faults["cells stand elsewhere than the report gives"].append(
                f"{name} at {def_x:.3f} {def_y:.3f} {def_orientation}")
        if kind == "tie":
            if master not in TIE_CELLS:
                faults["cells have another master than the report gives"].append(f"{name} ({master} is no tie cell)")
            continue
        for pin, direction in sorted(masters[master].items()):
            net = pin_nets.get((name, pin))
            if name in used:
                # A used spare's inputs may take any net, and its output must drive one.
                if net is None:
                    faults[f"used spares have an {direction.lower()} with no net"].append(f"{name}/{pin}")
                continue
            if direction == "INPUT":
                drivers = [] if net is None else [
                    (cell, cell_pin) for cell, cell_pin in net_pins[net]
                    if cell in components and components[cell][0] in TIE_CELLS
                    and masters.get(components[cell][0], {}).get(cell_pin) == "OUTPUT"]
                if not drivers:
                    faults["spare inputs are not on a tie cell's output net"].append(f"{name}/{pin} ({net or 'no net'})")
            elif net is not None:
                faults["spare outputs have a net"].append(f"{name}/{pin} on {net}")
    for name in sorted(components):
        if name.startswith("spare_") and name not in listed:
            faults["spare cells of the DEF are not in the report"].append(name)

    spares = [name for name, (kind, *_) in listed.items() if kind == "spare"]
    ties = len(listed) - len(spares)
    by_master = Counter(listed[name][1] for name in spares)
    print(f"{len(spares)} spare cells and {ties} tie cells listed in {arguments.report}, checked in {arguments.def_file}")
    print("  " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
    failed = False
    for fault, names in faults.items():
        if names:
            failed = True
            shown = ", ".join(names[:SHOWN]) + (", ..." if len(names) > SHOWN else "")
            print(f"FAIL {len(names)} {fault}: {shown}")
    if len(spares) < arguments.minimum:
        failed = True
        print(f"FAIL {len(spares)} spare cells are fewer than the minimum of {arguments.minimum}")
    if failed:
        return 1
    if used:
        print(f"PASS {len(spares)} spare cells, at least {arguments.minimum}, each placed where the report gives it; "
              f"{len(used)} used, each output driving a net; {len(spares) - len(used)} free, every input on a tie "
              f"cell's net and no output connected")
        return 0
    print(f"PASS {len(spares)} spare cells, at least {arguments.minimum}, each placed where the report gives it, "
          f"every input on a tie cell's net and no output connected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
