"""DEF, LEF and Liberty reading for the metal-only ECO: placed cells, pins, the wiring of regular
nets, and the cells' functions and output transitions."""
import re

ORIENT = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}


class Unparsed(Exception):
    pass


# LEF
class Lef:
    def __init__(self, paths):
        self.widths = {}          # routing layer -> default width, um
        self.kinds = {}           # layer -> ROUTING, CUT, ...
        self.order = []           # layers bottom to top
        self.vias = {}            # via -> [(layer, (x1, y1, x2, y2))], um
        self.macros = {}          # macro -> {"size": (w, h), "pins": {pin: [(layer, rect)]}, "dirs": {pin: dir}}
        for path in paths:
            self._read(path)

    def _read(self, path):
        words_by_line = [line.split("#")[0].replace(";", " ; ").split() for line in open(path)]
        layer = via = macro = pin = skip = None
        port_layer = None
        in_port = False
        for words in words_by_line:
            if not words:
                continue
            head = words[0].upper()
            if skip is not None:
                if head == "END" and len(words) > 1 and words[1] == skip:
                    skip = None
                continue
            if macro is None and via is None and layer is None and head in ("PROPERTYDEFINITIONS", "UNITS", "VIARULE", "SITE",
                                                                             "SPACING", "NONDEFAULTRULE"):
                skip = words[0] if head in ("PROPERTYDEFINITIONS", "UNITS", "SPACING") else words[1]
                continue
            if macro is None and via is None and layer is None:
                if head == "LAYER" and len(words) > 1:
                    layer = words[1]
                    self.order.append(layer)
                elif head == "VIA" and len(words) > 1:
                    via = words[1]
                    self.vias[via] = []
                    port_layer = None
                elif head == "MACRO":
                    macro = words[1]
                    self.macros[macro] = {"size": None, "pins": {}, "dirs": {}}
                continue
            if layer is not None:
                if head == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                elif head == "TYPE":
                    self.kinds[layer] = words[1]
                elif head == "WIDTH" and len(words) == 3 and layer not in self.widths:
                    self.widths[layer] = float(words[1])
                continue
            if via is not None:
                if head == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif head == "LAYER":
                    port_layer = words[1]
                elif head == "RECT":
                    self.vias[via].append((port_layer, tuple(float(value) for value in words[1:5])))
                continue
            entry = self.macros[macro]
            if head == "END" and len(words) > 1 and words[1] == macro and pin is None:
                macro = None
            elif head == "SIZE":
                entry["size"] = (float(words[1]), float(words[3]))
            elif head == "PIN" and pin is None:
                pin = words[1]
                entry["pins"][pin] = []
            elif pin is not None:
                if head == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                    in_port = False
                elif head == "DIRECTION":
                    entry["dirs"][pin] = words[1]
                elif head == "PORT":
                    in_port = True
                elif head == "END" and in_port:
                    in_port = False
                elif in_port and head == "LAYER":
                    port_layer = words[1]
                elif in_port and head == "RECT":
                    entry["pins"][pin].append((port_layer, tuple(float(value) for value in words[1:5])))
            elif head == "OBS":
                pin = None

    def cut_layers(self, bottom):
        """The cut and top routing layer above a routing layer."""
        index = self.order.index(bottom)
        cut = next(name for name in self.order[index + 1:] if self.kinds.get(name) == "CUT")
        top = next(name for name in self.order[self.order.index(cut) + 1:] if self.kinds.get(name) == "ROUTING")
        return cut, top


# LIBERTY
class Liberty:
    def __init__(self, paths):
        self.functions = {}       # cell -> {output pin: expression}
        self.sequential = set()   # cells with a flip-flop, latch or state table
        self.transitions = {}     # cell -> {output pin: [{"index_1": slews, "index_2": loads, "rows": ns}]}, ns and pF
        self.templates = {}       # table template -> (index_1, index_2)
        for path in paths:
            self._read(path)

    def _read(self, path):
        stack = []                # (group, name)
        table = None
        values = None
        for line in open(path):
            text = line.split("/*")[0].strip()
            if values is not None:
                values += text
                if ")" in text:
                    table["rows"] = table_rows(values)
                    values = None
                continue
            match = re.match(r"(\w+)\s*\((.*)\)\s*\{", text)
            if match:
                group, name = match.group(1), match.group(2).strip().strip('"')
                groups = [item[0] for item in stack]
                if group == "cell":
                    self.functions[name] = {}
                elif "cell" in groups and group in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                    self.sequential.add(stack[groups.index("cell")][1])
                elif group in ("rise_transition", "fall_transition") and "pin" in groups:
                    cell, pin = stack[groups.index("cell")][1], stack[groups.index("pin")][1]
                    slews, loads = self.templates.get(name, ([], []))
                    table = {"index_1": slews, "index_2": loads}
                    self.transitions.setdefault(cell, {}).setdefault(pin, []).append(table)
                elif group == "lu_table_template":
                    table = {"template": name}
                stack.append((group, name))
            elif stack and stack[-1][0] == "pin" and text.startswith("function"):
                attribute = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                cell = next(name for group, name in reversed(stack) if group == "cell")
                if attribute:
                    self.functions[cell][stack[-1][1]] = attribute.group(1)
            elif table is not None and re.match(r"index_[12]\s*\(", text):
                key = text[:7]
                table[key] = [float(value) for value in re.search(r'"([^"]*)"', text).group(1).split(",")]
                if "template" in table and "index_1" in table and "index_2" in table:
                    self.templates[table["template"]] = (table["index_1"], table["index_2"])
            elif table is not None and text.startswith("values"):
                values = text
                if text.endswith(");"):
                    table["rows"] = table_rows(values)
                    values = None
            for _ in range(text.count("}")):
                if stack:
                    group, _ = stack.pop()
                    if group in ("rise_transition", "fall_transition", "lu_table_template"):
                        table = None

    def transition(self, cell, pin, load, slew):
        """The worst output transition of a cell's pin at a load (pF) and an input slew (ns)."""
        worst = 0.0
        for table in self.transitions.get(cell, {}).get(pin, []):
            rows = [interpolate(table["index_2"], row, load) for row in table["rows"]]
            worst = max(worst, interpolate(table["index_1"], rows, slew))
        return worst


def table_rows(text):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', text)]


def interpolate(points, values, at):
    """Linear through the two nearest points, extended past either end."""
    if len(points) == 1:
        return values[0]
    index = min(max(next((number for number, point in enumerate(points) if point > at), len(points) - 1), 1), len(points) - 1)
    low, high = points[index - 1], points[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (at - low) / (high - low)


def transform(rect, orient, origin, size):
    """A macro rectangle in die coordinates for a DEF placement."""
    x1, y1, x2, y2 = rect
    width, height = size
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        raise Unparsed(f"orientation {orient} is not handled")
    return (origin[0] + box[0], origin[1] + box[1], origin[0] + box[2], origin[1] + box[3])


# DEF
class Net:
    def rule(self):
        if "NONDEFAULTRULE" in self.trailer:
            return self.trailer[self.trailer.index("NONDEFAULTRULE") + 1]
        return None

    def __init__(self, name, header, pins, statements, trailer):
        self.name = name
        self.header = header          # text up to the pins
        self.pins = pins              # [(instance, pin)]
        self.statements = statements  # routing statements, each a list of words, "ROUTED" or "NEW" first
        self.trailer = trailer        # words after the pins that are not wiring (+ USE SIGNAL, ...)


def split_net(text):
    """One net statement of the NETS section, as a Net."""
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if words[0] != "-" or words[-1] != ";":
        raise Unparsed(f"net statement starts with {words[0]}")
    name = words[1]
    index = 2
    pins = []
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        if close - index != 3:
            raise Unparsed(f"net {name}: pin reference {' '.join(words[index:close + 1])}")
        pins.append((words[index + 1], words[index + 2]))
        index = close + 1
    trailer = []
    statements = []
    current = None
    words = words[:-1]
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            if words[index + 1] != "ROUTED":
                raise Unparsed(f"net {name}: wiring of kind {words[index + 1]}")
            current = ["ROUTED"]
            statements.append(current)
            index += 2
        elif word == "NEW" and current is not None:
            current = ["NEW"]
            statements.append(current)
            index += 1
        elif word == "+" and current is not None:
            current = None
        elif current is not None:
            current.append(word)
            index += 1
        else:
            trailer.append(word)
            index += 1
    return Net(name, None, pins, statements, trailer)


class Def:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.units = None
        self.components = {}       # name -> (master, x, y, orient)
        self.nets = {}             # name -> Net
        self.net_order = []
        self.sections = {}         # section -> (first line, end line)
        self.rules = {}            # non-default rule -> {layer: width}
        self._read()

    def _read(self):
        section = None
        start = None
        pending = []
        for number, line in enumerate(self.lines):
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                self.units = int(stripped.split()[3])
            words = stripped.split()
            if not words:
                continue
            if section is None and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "BLOCKAGES", "VIAS",
                                                "NONDEFAULTRULES"):
                section, start = words[0], number
                continue
            if section is not None and words[0] == "END" and len(words) > 1 and words[1] == section:
                self.sections[section] = (start, number)
                section = None
                continue
            if section == "NONDEFAULTRULES":
                if words[0] == "-":
                    rule = self.rules.setdefault(words[1], {})
                elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                    rule[words[2]] = int(words[words.index("WIDTH") + 1])
            elif section == "COMPONENTS":
                pending.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(pending)
                    pending = []
                    match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if not match:
                        raise Unparsed(f"component: {text[:120]}")
                    name, master, x, y, orient = match.groups()
                    self.components[name] = (master, int(x), int(y), orient)
            elif section == "NETS":
                pending.append(stripped)
                if stripped.endswith(";"):
                    net = split_net(" ".join(pending))
                    net.first_line = number - len(pending) + 1
                    net.last_line = number
                    pending = []
                    self.nets[net.name] = net
                    self.net_order.append(net.name)
        if self.units is None or "NETS" not in self.sections:
            raise Unparsed("no UNITS or NETS section")

    def pin_shapes(self, lef, instance, pin, layers=("Metal1",)):
        """A placed pin's shapes in database units, on the given layers."""
        master, x, y, orient = self.components[instance]
        macro = lef.macros[master]
        shapes = []
        for layer, rect in macro["pins"].get(pin, []):
            if layer not in layers:
                continue
            box = transform(rect, orient, (x / self.units, y / self.units), macro["size"])
            shapes.append((layer, tuple(round(value * self.units) for value in box)))
        return shapes

    def pin_centre(self, lef, instance, pin):
        shapes = self.pin_shapes(lef, instance, pin, layers=("Metal1", "Metal2", "Metal3"))
        if not shapes:
            raise Unparsed(f"no shape for pin {instance}/{pin}")
        x = sum((box[0] + box[2]) / 2 for _, box in shapes) / len(shapes)
        y = sum((box[1] + box[3]) / 2 for _, box in shapes) / len(shapes)
        return x, y


# WIRING ELEMENTS
# Each statement is broken into segments, vias and patches, in database units.
def elements(statement, lef, rule=None):
    """[(kind, layer, data)] of one statement: ("wire", layer, (x1, y1, e1, x2, y2, e2, width)),
    ("via", bottom layer, (name, x, y)), ("rect", layer, (x, y, dx1, dy1, dx2, dy2))."""
    words = statement[1:]
    if not words:
        raise Unparsed("empty routing statement")
    layer = words[0]
    index = 1
    taper = False
    points = []
    found = []
    last = None
    while index < len(words):
        word = words[index]
        if word == "TAPER":
            taper = True
            index += 1
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            last = (x, y)
            points.append((x, y, extension))
            index = close + 1
        elif word == "RECT":
            values = [int(value) for value in words[index + 2:index + 6]]
            found.append(("rect", layer, (last[0], last[1], *values)))
            index += 7
        elif word == "MASK" or word == "VIRTUAL":
            raise Unparsed(f"{word} in wiring")
        else:
            found.append(("via", layer, (word, last[0], last[1])))
            if word in lef.vias:
                via_layers = [name for name, _ in lef.vias[word]]
                top = [name for name in via_layers if lef.kinds.get(name) == "ROUTING" and name != layer]
                layer = top[0] if top else layer
            index += 1
    width = None
    if rule and not taper and layer in rule:
        width = rule[layer]
    for first, second in zip(points, points[1:]):
        found.append(("wire", statement[1], (first[0], first[1], first[2], second[0], second[1], second[2], width)))
    if len([kind for kind, _, _ in found if kind == "via"]) and len(points) > 1:
        raise Unparsed("a path with a via between two points is not handled")
    return found


def shapes(element, lef, units, rule_width=None):
    """Rectangles [(layer, (x1, y1, x2, y2))] of one element, in database units."""
    kind, layer, data = element
    if kind == "wire":
        x1, y1, e1, x2, y2, e2, width = data
        width = width if width is not None else round(lef.widths[layer] * units)
        half = width // 2
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if x1 == x2:
            low, high = (y1, e1), (y2, e2)
            if y1 > y2:
                low, high = high, low
            return [(layer, (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))]
        if y1 == y2:
            low, high = (x1, e1), (x2, e2)
            if x1 > x2:
                low, high = high, low
            return [(layer, (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))]
        raise Unparsed(f"diagonal wire on {layer}")
    if kind == "via":
        name, x, y = data
        if name not in lef.vias:
            raise Unparsed(f"via {name} is not in the technology LEF")
        return [(via_layer, (x + round(r[0] * units), y + round(r[1] * units), x + round(r[2] * units), y + round(r[3] * units)))
                for via_layer, r in lef.vias[name]]
    x, y, dx1, dy1, dx2, dy2 = data
    return [(layer, (x + dx1, y + dy1, x + dx2, y + dy2))]


def via_layers(lef, name):
    return [layer for layer, _ in lef.vias[name]]
