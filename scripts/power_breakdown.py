#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.001            # of power_mw, for the totals
BANKS_LISTED = 30
CLOCK_PORTS = ("clk", "pclk")

# UNITS
# Longest prefix wins.
UNITS = [
    ("front end and gates", ["u_front_end"]),
    ("echo buffers", ["u_echo_buffers"]),
    ("template broadcast", ["u_correlator.u_template_broadcast"]),
    ("lane array", ["u_correlator.u_lane_array"]),
    ("peak search", ["u_correlator.u_peak_search"]),
    ("rest of correlator", ["u_correlator"]),
    ("divider and converter", ["u_converter"]),
    ("grid", ["u_grid"]),
    ("row FIFO", ["u_row_fifo"]),
    ("register block", ["u_register_block"]),
    ("status block", ["u_status_block"]),
    ("encoder", ["u_encoder"]),
    ("event output", ["u_event_output"]),
    ("clock network", []),
    ("other", ["u_clk_reset", "u_pclk_reset"]),
]
UNIT_NAMES = [name for name, _ in UNITS]
CORRELATOR_PARTS = ("template broadcast", "lane array", "peak search")
PREFIXES = sorted(((prefix, name) for name, prefixes in UNITS for prefix in prefixes), key=lambda item: -len(item[0]))

CATEGORIES = ["clock network", "gated flip-flops", "ungated flip-flops", "logic", "SRAMs"]
SIGNOFF_GROUPS = [
    ("clock", "clock_power_mw", ["clock network"]),
    ("sequential", "sequential_power_mw", ["gated flip-flops", "ungated flip-flops"]),
    ("combinational", "combinational_power_mw", ["logic"]),
    ("macro", "macro_power_mw", ["SRAMs"]),
]


class Unreadable(Exception):
    pass


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# LIBERTY
# A simple attribute may end at the line's end without a semicolon, as the SRAM views do.
LIBERTY_STATEMENT = re.compile(r"""
    \s*(?:
        (?P<group>[A-Za-z_][\w.]*)\s*\((?P<arguments>[^)]*)\)\s*\{
      | (?P<complex>[A-Za-z_][\w.]*)\s*\((?P<values>[^)]*)\)\s*;?
      | (?P<key>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}\n]*?)[ \t]*(?:;|(?=\n))
      | (?P<close>\})\s*;?
    )""", re.X)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.flip_flop = False
        self.latch = False
        self.clock_gate = False
        self.gate_clock_pin = None
        self.gate_enable_pin = None
        self.gate_output_pin = None
        self.filler = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def buffer_or_inverter(self):
        outputs, inputs = self.outputs(), self.inputs()
        if len(outputs) != 1 or len(inputs) != 1 or self.flip_flop or self.latch or self.clock_gate:
            return False
        function = self.functions.get(outputs[0], "").replace(" ", "")
        return function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'")


def read_liberty(path, cells):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    stack = []
    cell = None
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_STATEMENT.match(text, position)
        if not match or match.end() == position:
            snippet = text[position:position + 60].strip().splitlines()[0] if text[position:].strip() else ""
            raise Unreadable(f"{path}:{line_of(text, position)}: cannot read '{snippet}'")
        position = match.end()
        if match.group("group"):
            kind = match.group("group")
            name = match.group("arguments").strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, Cell(name))
            elif kind == "ff" and cell is not None:
                cell.flip_flop = True
            elif kind == "latch" and cell is not None:
                cell.latch = True
        elif match.group("close"):
            if not stack:
                raise Unreadable(f"{path}:{line_of(text, match.start('close'))}: '}}' closes no group")
            kind, _ = stack.pop()
            if kind == "cell" and len(stack) == 1:
                cell = None
        elif match.group("key") and cell is not None:
            key, value = match.group("key"), match.group("value").strip().strip('"')
            kinds = [kind for kind, _ in stack]
            pins = [name for kind, name in stack if kind in ("pin", "bus")]
            pin = re.sub(r"\[.*\]$", "", pins[0]) if pins else None
            if key == "clocked_on" and kinds[-1] == "ff":
                cell.clock_pins.add(value.lstrip("!"))
            elif key == "is_filler_cell" and kinds[-1] == "cell":
                cell.filler = value == "true"
            elif key == "clock_gating_integrated_cell" and kinds[-1] == "cell":
                cell.clock_gate = True
            elif pin is None:
                continue
            elif key == "direction" and kinds[-1] in ("pin", "bus"):
                cell.directions[pin] = value
            elif key == "function" and kinds[-1] in ("pin", "bus"):
                cell.functions[pin] = value
            elif key == "clock" and value == "true":
                cell.clock_pins.add(pin)
            elif key == "clock_gate_clock_pin" and value == "true":
                cell.gate_clock_pin = pin
            elif key == "clock_gate_enable_pin" and value == "true":
                cell.gate_enable_pin = pin
            elif key == "clock_gate_out_pin" and value == "true":
                cell.gate_output_pin = pin
    if stack:
        raise Unreadable(f"{path}: {len(stack)} groups left open at the end (truncated?)")


def liberty_paths(script):
    try:
        text = script.read_text()
    except OSError as error:
        raise Unreadable(f"{script}: {error.strerror}")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        raise Unreadable(f"{script}: no 'set ::so::libs' line naming the Liberty files")
    return re.findall(r'"([^"]+)"', match.group(1))


# NETLIST
VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<mark>[()\[\]{},;.:])
  | (?P<bad>.)
""", re.S | re.X)


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}           # bit -> direction
        self.vectors = {}         # name -> (msb, lsb)
        self.cells = {}           # instance -> cell name
        self.pins = {}            # instance -> {pin: [nets]}
        self.order = []


def verilog_tokens(text, path):
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "bad":
            raise Unreadable(f"{path}:{line_of(text, match.start())}: unexpected '{match.group()}'")
        value = match.group(kind)
        yield ("name" if kind == "escaped" else kind), value, match.start()


class Statement:
    def __init__(self, tokens, text, path):
        self.tokens = tokens
        self.index = 0
        self.text = text
        self.path = path

    def fail(self, message):
        at = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        raise Unreadable(f"{self.path}:{line_of(self.text, at)}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"expected {value or kind}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def done(self):
        return self.index >= len(self.tokens)


def read_range(statement):
    if statement.peek()[1] != "[":
        return None
    statement.take("mark", "[")
    msb = int(statement.take("number"))
    statement.take("mark", ":")
    lsb = int(statement.take("number"))
    statement.take("mark", "]")
    return msb, lsb


def bits(vector):
    msb, lsb = vector
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_net(statement, netlist):
    name = statement.take("name")
    if statement.peek()[1] == "[":
        statement.take("mark", "[")
        first = int(statement.take("number"))
        if statement.peek()[1] == ":":
            statement.take("mark", ":")
            last = int(statement.take("number"))
            statement.take("mark", "]")
            return [f"{name}[{bit}]" for bit in bits((first, last))]
        statement.take("mark", "]")
        return [f"{name}[{first}]"]
    if name in netlist.vectors:
        return [f"{name}[{bit}]" for bit in bits(netlist.vectors[name])]
    return [name]


def read_expression(statement, netlist):
    token = statement.peek()
    if token[1] == ")":
        return []
    if token[0] == "number":
        statement.take("number")
        return []
    if token[1] == "{":
        statement.take("mark", "{")
        nets = []
        while True:
            nets += read_expression(statement, netlist)
            if statement.peek()[1] == ",":
                statement.take("mark", ",")
                continue
            statement.take("mark", "}")
            return nets
    return read_net(statement, netlist)


def read_statement(statement, netlist):
    head = statement.take("name")
    if head == "module":
        if netlist.top is not None:
            statement.fail("a second module; the netlist must be flat")
        netlist.top = statement.take("name")
        return
    if head in ("input", "output", "inout", "wire"):
        vector = read_range(statement)
        while True:
            name = statement.take("name")
            if vector:
                netlist.vectors[name] = vector
            if head != "wire":
                for bit in ([f"{name}[{bit}]" for bit in bits(vector)] if vector else [name]):
                    netlist.ports[bit] = head
            if statement.done():
                return
            statement.take("mark", ",")
    if head in ("assign", "reg", "supply0", "supply1", "tri", "parameter", "defparam"):
        statement.fail(f"'{head}' is not read here; a flat netlist of cell instances is expected")
    instance = statement.take("name")
    if instance in netlist.cells:
        statement.fail(f"instance {instance} appears twice")
    pins = {}
    statement.take("mark", "(")
    while statement.peek()[1] != ")":
        statement.take("mark", ".")
        pin = statement.take("name")
        statement.take("mark", "(")
        pins[pin] = read_expression(statement, netlist)
        statement.take("mark", ")")
        if statement.peek()[1] == ",":
            statement.take("mark", ",")
    statement.take("mark", ")")
    if not statement.done():
        statement.fail("text after the instance's connections")
    netlist.cells[instance] = head
    netlist.pins[instance] = pins
    netlist.order.append(instance)


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    netlist = Netlist()
    tokens = []
    ended = False
    for token in verilog_tokens(text, path):
        if ended:
            raise Unreadable(f"{path}:{line_of(text, token[2])}: text after endmodule")
        if token[0] == "name" and token[1] == "endmodule" and not tokens:
            ended = True
            continue
        if token[1] == ";":
            read_statement(Statement(tokens, text, path), netlist)
            tokens = []
        else:
            tokens.append(token)
    if tokens or not ended or netlist.top is None:
        raise Unreadable(f"{path}: no complete module (truncated?)")
    return netlist


# SIGN-OFF REPORTS
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def number(word, where):
    try:
        value = float(word)
    except ValueError:
        raise Unreadable(f"{where}: '{word}' is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: '{word}' is not a finite number")
    return value


def read_instances(path):
    try:
        lines = Path(path).read_text().split("\n")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise Unreadable(f"{path}: the last line has no end (truncated?)")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Unreadable(f"{path}:1: header is not {' '.join(COLUMNS)}")
    rows = {}
    for number_of_line, line in enumerate(lines[1:], start=2):
        where = f"{path}:{number_of_line}"
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
            raise Unreadable(f"{where}: {len(fields)} fields, expected {len(COLUMNS)}")
        internal, switching, leakage, total = (number(word, where) for word in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise Unreadable(f"{where}: total {total:g} W is not the sum of its parts")
        if fields[0] in rows:
            raise Unreadable(f"{where}: instance {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage)
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<pin>(?:[^"\\]|\\.)+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')


def read_activity(path):
    """Rate and duty of each pin, from the table of set lines that ends in sign-off's annotation loop."""
    try:
        lines = Path(path).read_text().split("\n")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    activity = {}
    depth = None
    for number_of_line, line in enumerate(lines, start=1):
        where = f"{path}:{number_of_line}"
        if not line.strip():
            continue
        match = ACTIVITY_LINE.match(line)
        if match and depth is None:
            pin = re.sub(r"\\(.)", r"\1", match.group("pin"))
            rate, duty = number(match.group("rate"), where), number(match.group("duty"), where)
            if rate < 0 or not 0 <= duty <= 1:
                raise Unreadable(f"{where}: rate {rate:g} or duty {duty:g} out of range")
            if pin in activity:
                raise Unreadable(f"{where}: pin {pin} appears twice")
            activity[pin] = (rate, duty)
            continue
        if depth is None and not line.startswith("foreach "):
            raise Unreadable(f"{where}: cannot read '{line[:80]}'")
        if match or line.startswith("set \"::so::activity("):
            raise Unreadable(f"{where}: an activity line after the annotation loop")
        depth = (depth or 0) + line.count("{") - line.count("}")
        if depth < 0:
            raise Unreadable(f"{where}: '}}' closes nothing")
    if not activity:
        raise Unreadable(f"{path}: no activity lines")
    if depth is None or depth != 0:
        raise Unreadable(f"{path}: the annotation loop is missing or unclosed (truncated?)")
    return activity


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}:{error.lineno}: {error.msg}")
    power = report.get("checks", {}).get("power")
    if power is None:
        raise Unreadable(f"{path}: no power check")
    if power.get("status") != "pass":
        raise Unreadable(f"{path}: the power check's status is {power.get('status')!r}, not pass")
    figures = report.get("figures", {})
    needed = ["power_mw", "leakage_power_mw", "workload_ns"] + [key for _, key, _ in SIGNOFF_GROUPS]
    missing = [key for key in needed if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise Unreadable(f"{path}: figures {', '.join(missing)} missing")
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), None)
    if total is None:
        raise Unreadable(f"{path}: the power check has no 'total' item")
    return report.get("name", "?"), figures, total, power.get("notes", [])


# CONNECTIVITY
class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = defaultdict(list)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            elif direction == "output":
                self.loads[port].append(("port", port))
            else:
                raise Unreadable(f"port {port} is {direction}; only inputs and outputs are read")
        for instance in netlist.order:
            name = netlist.cells[instance]
            cell = cells.get(name)
            if cell is None:
                raise Unreadable(f"cell {name} of {instance} is in no Liberty file")
            for pin, nets in netlist.pins[instance].items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise Unreadable(f"pin {pin} of {instance} ({name}) is not in the Liberty cell")
                for net in nets:
                    if direction == "output":
                        if net in self.drivers:
                            raise Unreadable(f"net {net} has two drivers: {self.drivers[net][1]} and {instance}")
                        self.drivers[net] = (instance, pin)
                    elif direction == "input":
                        self.loads[net].append((instance, pin))
                    else:
                        raise Unreadable(f"pin {pin} of {instance} is {direction}")

    def cell(self, instance):
        return self.cells[self.netlist.cells[instance]]

    def output_nets(self, instance):
        cell = self.cell(instance)
        return [net for pin in cell.outputs() for net in self.netlist.pins[instance].get(pin, [])]


def trace_clocks(design):
    """Clock network cells, the gates above each clock pin, and loads of clock nets that end nothing."""
    network = {}              # instance -> (root, gates above it)
    endpoints = {}            # instance -> (root, gates, pin)
    strays = []
    queue = []
    for root in CLOCK_PORTS:
        if root not in design.netlist.ports:
            raise Unreadable(f"the netlist has no port {root}")
        queue.append((root, root, ()))
    while queue:
        net, root, gates = queue.pop()
        for instance, pin in design.loads.get(net, []):
            if instance == "port":
                strays.append((net, "port", pin))
                continue
            cell = design.cell(instance)
            if cell.buffer_or_inverter():
                following = gates
            elif cell.clock_gate and pin == cell.gate_clock_pin:
                following = gates + (instance,)
            elif (cell.flip_flop or cell.name.startswith("RM_IHPSG13_")) and pin in cell.clock_pins:
                if instance in endpoints:
                    raise Unreadable(f"{instance} has two clock pins on the clock network")
                endpoints[instance] = (root, gates, pin)
                continue
            else:
                strays.append((net, instance, pin))
                continue
            if instance in network:
                raise Unreadable(f"clock network cell {instance} is reached twice")
            network[instance] = (root, gates)
            for output in design.output_nets(instance):
                queue.append((output, root, following))
    return network, endpoints, strays


# ASSIGNMENT
def unit_by_name(instance):
    if "." not in instance:
        return None
    for prefix, unit in PREFIXES:
        if instance == prefix or instance.startswith(prefix + "."):
            return unit
    raise Unreadable(f"instance {instance} is in no known unit")


def correlator_level(instance):
    return instance.startswith("u_correlator.") and "." not in instance[len("u_correlator."):]


def assign_units(design, network):
    """Unit of every netlist instance, and how each was found."""
    home = {instance: unit_by_name(instance) for instance in design.netlist.order}
    settled = {}
    rule = {}
    for instance, unit in home.items():
        cell = design.cell(instance)
        sequential = cell.flip_flop or cell.latch or cell.name.startswith("RM_IHPSG13_")
        if instance in network:
            settled[instance], rule[instance] = "clock network", "clock tree"
        elif unit is not None and not (correlator_level(instance) and not sequential):
            settled[instance], rule[instance] = unit, "name"

    def load_unit(load):
        # A clock gate's enable logic belongs with the gate's own unit.
        if load in network and home[load] is not None:
            return home[load]
        return settled[load]

    state = {}
    for start in design.netlist.order:
        if start in settled:
            continue
        stack = [start]
        while stack:
            instance = stack[-1]
            if instance in settled:
                stack.pop()
                continue
            loads = [load for net in design.output_nets(instance) for load, _ in design.loads.get(net, [])]
            pending = [load for load in loads if load != "port" and load not in settled
                       and not (load in network and home[load] is not None)]
            if pending and state.get(instance) != "expanded":
                state[instance] = "expanded"
                for load in pending:
                    if state.get(load) == "expanded":
                        raise Unreadable(f"combinational loop through {instance} and {load}")
                    stack.append(load)
                continue
            stack.pop()
            units = {"port" if load == "port" else load_unit(load) for load in loads}
            if correlator_level(instance):
                clear = len(units) == 1 and next(iter(units)) in CORRELATOR_PARTS
                settled[instance] = next(iter(units)) if clear else "rest of correlator"
                rule[instance] = "correlator cell, loads in one part" if clear else "correlator cell, loads spread"
            else:
                clear = len(units) == 1 and next(iter(units)) in UNIT_NAMES
                settled[instance] = next(iter(units)) if clear else "other"
                rule[instance] = "flow cell, loads in one unit" if clear else "flow cell, loads unclear"
    return settled, rule


def category_of(design, instance, network, endpoints):
    cell = design.cell(instance)
    if instance in network:
        return "clock network"
    if cell.name.startswith("RM_IHPSG13_"):
        return "SRAMs"
    if cell.flip_flop:
        return "gated flip-flops" if endpoints[instance][1] else "ungated flip-flops"
    return "logic"


# NAMES
def register_bank(instance):
    """A register's name without its bit and cell type: lane[3].acc[5]$_DFFE_PP_ -> lane[*].acc"""
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def has_enable(instance):
    return bool(re.search(r"\$_[A-Z]*DFFE_[A-Z0-9]*_$", instance))


def gate_group(instance):
    name = re.sub(r"\$_\d+$", "$*", instance)
    return re.sub(r"\[\d+\]", "[*]", name)


# REPORT
ASSIGNMENT = """
A cell belongs to the unit that its name begins with. Clock tree buffers, inverters and clock
gates, traced from clk and pclk, make up the clock network unit whatever their names. Cells with
flow names (repair, hold, tie, port and antenna cells) and the top level's own cells take the unit
of the loads on their output nets, followed through further such cells. Where the loads lie in more
than one unit or include a port, the cell goes to other. The correlator's combinational cells,
which synthesis named at the correlator level, go to the lane array, the peak search or the
template broadcast where all their loads lie in that part, and stay in the rest of the correlator
otherwise. The enable logic of a clock gate counts with the gate's own unit. Fill cells, which the
netlist lacks, go to other.
"""


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def table(header, rows, align=None):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    align = align or ["<"] + [">"] * (len(header) - 1)
    lines = []
    for index, row in enumerate([header] + rows):
        lines.append("  ".join(f"{str(value):{align[column]}{widths[column]}}" for column, value in enumerate(row)).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def port_rate(activity, port):
    if port not in activity:
        raise Unreadable(f"activity.tcl has no line for port {port}")
    return activity[port][0]


def breakdown(folder, netlist_path, instances_path=None, activity_path=None):
    folder = Path(folder)
    name, figures, total_text, notes = read_report(folder / "report.json")
    rows = read_instances(instances_path or folder / "power" / "instances.tsv")
    activity = read_activity(activity_path or folder / "activity" / "activity.tcl")
    cells = {}
    for path in liberty_paths(folder / "power" / "power.tcl"):
        read_liberty(path, cells)
    netlist = read_netlist(netlist_path)
    design = Design(netlist, cells)

    # instances of both views
    for instance in netlist.order:
        if instance not in rows:
            raise Unreadable(f"{instance} of the netlist has no row in instances.tsv")
        if rows[instance][0] != netlist.cells[instance]:
            raise Unreadable(f"{instance} is {netlist.cells[instance]} in the netlist and {rows[instance][0]} in instances.tsv")
    physical = {instance for instance in rows if instance not in netlist.cells}
    for instance in physical:
        cell = cells.get(rows[instance][0])
        if cell is None or not cell.filler:
            raise Unreadable(f"{instance} ({rows[instance][0]}) of instances.tsv is not in the netlist and is no fill cell")

    network, endpoints, strays = trace_clocks(design)
    for instance in netlist.order:
        if design.cell(instance).flip_flop and instance not in endpoints:
            raise Unreadable(f"flip-flop {instance} has a clock pin that does not trace to {' or '.join(CLOCK_PORTS)}")
    units, rules = assign_units(design, network)
    for instance in physical:
        units[instance], rules[instance] = "other", "fill cell"

    # sums
    by_unit = defaultdict(lambda: defaultdict(float))
    by_category = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    grand = [0.0, 0.0, 0.0]
    for instance, (cell_name, internal, switching, leakage) in rows.items():
        category = "logic" if instance in physical else category_of(design, instance, network, endpoints)
        unit = units[instance]
        by_unit[unit][category] += internal + switching
        by_unit[unit]["leakage"] += leakage
        entry = by_category[category]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        grand[0] += internal
        grand[1] += switching
        grand[2] += leakage
    total = sum(grand)
    power_mw = figures["power_mw"]
    unit_total = sum(sum(values.values()) for values in by_unit.values())
    category_total = sum(entry[1] + entry[2] + entry[3] for entry in by_category.values())
    failures = []
    for label, value in (("instances.tsv", total), ("units", unit_total), ("categories", category_total)):
        if abs(value * 1e3 - power_mw) > TOLERANCE * power_mw:
            failures.append(f"the sum over {label}, {value * 1e3:.3f} mW, is not within 0.1 % of power_mw {power_mw:.3f} mW")

    out = []
    out.append(f"Power breakdown of {name}")
    out.append("")
    out.append(f"sign-off folder   {folder}")
    out.append(f"power check       {total_text}")
    for note in notes:
        out.append(f"note              {note}")
    out.append(f"workload          {figures['workload_ns']:.0f} ns")
    out.append(f"netlist           {netlist_path}, {len(netlist.order)} instances")
    out.append(f"instances.tsv     {len(rows)} rows, {len(physical)} of them fill cells outside the netlist")
    out.append(f"activity.tcl      {len(activity)} pins")
    out.append("")

    # BY UNIT
    out.append("POWER BY UNIT (mW; dynamic power by category, leakage apart)")
    out.append("")
    header = ["unit"] + CATEGORIES + ["leakage", "total", "share"]
    lines = []
    for unit in UNIT_NAMES:
        values = by_unit.get(unit, {})
        unit_sum = sum(values.values())
        lines.append([unit] + [milliwatts(values.get(category, 0.0)) for category in CATEGORIES]
                     + [milliwatts(values.get("leakage", 0.0)), milliwatts(unit_sum), f"{100 * unit_sum / total:.1f} %"])
    column_sums = [sum(by_unit[unit].get(category, 0.0) for unit in by_unit) for category in CATEGORIES + ["leakage"]]
    lines.append(["total"] + [milliwatts(value) for value in column_sums] + [milliwatts(unit_total), "100.0 %"])
    out += table(header, lines)
    out.append("")

    # BY CATEGORY
    out.append("POWER BY CATEGORY (mW)")
    out.append("")
    lines = []
    for category in CATEGORIES:
        count, internal, switching, leakage = by_category.get(category, [0, 0.0, 0.0, 0.0])
        lines.append([category, count, milliwatts(internal), milliwatts(switching), milliwatts(internal + switching),
                      f"{100 * (internal + switching) / total:.1f} %"])
    leakage = sum(entry[3] for entry in by_category.values())
    lines.append(["leakage", len(rows), "", "", milliwatts(leakage), f"{100 * leakage / total:.1f} %"])
    lines.append(["total", len(rows), milliwatts(grand[0]), milliwatts(grand[1]), milliwatts(total), "100.0 %"])
    out += table(["category", "cells", "internal", "switching", "power", "share"], lines)
    out.append("")
    out.append(f"power_mw of report.json  {power_mw:.3f} mW, the sum here differs by "
               f"{100 * (total * 1e3 - power_mw) / power_mw:+.4f} % (at most 0.1 %)")
    out.append("")

    # SIGN-OFF GROUPS
    out.append("SIGN-OFF'S GROUPS AGAINST THE CATEGORIES (mW, leakage included)")
    out.append("")
    lines = []
    for group, key, members in SIGNOFF_GROUPS:
        here = sum(by_category[member][1] + by_category[member][2] + by_category[member][3] for member in members)
        lines.append([group, f"{figures[key]:.3f}", milliwatts(here), ", ".join(members)])
    out += table(["sign-off group", "sign-off", "here", "categories"], lines, ["<", ">", ">", "<"])
    out.append("")

    # FLIP-FLOPS
    flops = [instance for instance in netlist.order if design.cell(instance).flip_flop]
    out.append("FLIP-FLOPS BY UNIT")
    out.append("")
    lines = []
    for unit in UNIT_NAMES:
        members = [instance for instance in flops if units[instance] == unit]
        if not members:
            continue
        gated = sum(1 for instance in members if endpoints[instance][1])
        lines.append([unit, len(members), gated, f"{100 * gated / len(members):.1f} %"])
    gated = sum(1 for instance in flops if endpoints[instance][1])
    lines.append(["total", len(flops), gated, f"{100 * gated / len(flops):.1f} %"])
    out += table(["unit", "flip-flops", "behind a gate", "share"], lines)
    out.append("")

    # CLOCK GATES
    gates = sorted(instance for instance in network if design.cell(instance).clock_gate)
    behind = defaultdict(list)
    tree = defaultdict(list)
    for instance, (_, above, _) in endpoints.items():
        for gate in above:
            behind[gate].append(instance)
    for instance, (_, above) in network.items():
        for gate in above:
            tree[gate].append(instance)

    def pin_activity(instance, pin):
        key = f"{instance}.{pin}"
        if key not in activity:
            raise Unreadable(f"activity.tcl has no line for {key}")
        return activity[key]

    def power_of(instances):
        return sum(rows[instance][1] + rows[instance][2] + rows[instance][3] for instance in instances)

    out.append("CLOCK GATES (enable = GATE pin, opens = GCLK rising edges per CLK rising edge; mW with leakage)")
    out.append("")
    lines = []
    gate_rows = {}
    for gate in gates:
        cell = design.cell(gate)
        enable_rate, enable_duty = pin_activity(gate, cell.gate_enable_pin)
        clock_rate, _ = pin_activity(gate, cell.gate_clock_pin)
        gclk_rate, gclk_duty = pin_activity(gate, cell.gate_output_pin)
        flop_list = [instance for instance in behind[gate] if design.cell(instance).flip_flop]
        opens = gclk_rate / clock_rate if clock_rate else 0.0
        gate_rows[gate] = (len(flop_list), enable_duty, enable_rate, gclk_duty, opens,
                           power_of([gate]), power_of(tree[gate]), power_of(flop_list))
        lines.append([gate, len(flop_list), f"{enable_duty:.4f}", f"{enable_rate:.4g}", f"{gclk_duty:.4f}",
                      f"{opens:.4f}", milliwatts(power_of([gate])), milliwatts(power_of(tree[gate])),
                      milliwatts(power_of(flop_list))])
    out += table(["gate", "flip-flops", "enable duty", "enable toggles/s", "GCLK duty", "opens",
                  "gate", "tree", "flip-flops"], lines)
    out.append("")

    out.append("CLOCK GATES BY GROUP (mW with leakage)")
    out.append("")
    groups = defaultdict(list)
    for gate in gates:
        groups[gate_group(gate)].append(gate)
    lines = []
    for group, members in sorted(groups.items(), key=lambda item: -sum(sum(gate_rows[g][5:]) for g in item[1])):
        duties = [gate_rows[gate][1] for gate in members]
        opens = [gate_rows[gate][4] for gate in members]
        lines.append([group, len(members), sum(gate_rows[gate][0] for gate in members),
                      f"{min(duties):.4f}-{max(duties):.4f}", f"{min(opens):.4f}-{max(opens):.4f}",
                      milliwatts(sum(gate_rows[gate][5] + gate_rows[gate][6] for gate in members)),
                      milliwatts(sum(gate_rows[gate][7] for gate in members))])
    out += table(["group", "gates", "flip-flops", "enable duty", "opens", "gates and tree", "flip-flops"], lines)
    out.append("")

    out.append("REGISTERS BEHIND EACH GATE")
    out.append("")
    for gate in gates:
        banks = defaultdict(int)
        for instance in behind[gate]:
            banks[register_bank(instance) if design.cell(instance).flip_flop else f"{instance} (SRAM)"] += 1
        listed = ", ".join(f"{bank} ({count})" for bank, count in sorted(banks.items()))
        out.append(f"{gate}: {listed or 'nothing'}")
    out.append("")

    # UNGATED BANKS
    out.append("UNGATED REGISTER BANKS (mW with leakage; Q toggles per cycle of the flip-flop's clock)")
    out.append("")
    clock_rate = {root: port_rate(activity, root) for root in CLOCK_PORTS}
    banks = defaultdict(list)
    for instance in flops:
        if not endpoints[instance][1]:
            banks[(units[instance], register_bank(instance))].append(instance)
    lines = []
    ranked = sorted(banks.items(), key=lambda item: -power_of(item[1]))
    for (unit, bank), members in ranked[:BANKS_LISTED]:
        toggles = []
        for instance in members:
            root = endpoints[instance][0]
            rate, _ = pin_activity(instance, "Q")
            toggles.append(rate / (clock_rate[root] / 2) if clock_rate[root] else 0.0)
        roots = sorted({endpoints[instance][0] for instance in members})
        enable = "yes" if all(has_enable(instance) for instance in members) else \
            ("some" if any(has_enable(instance) for instance in members) else "no")
        lines.append([bank, unit, len(members), "/".join(roots), enable, milliwatts(power_of(members)),
                      f"{sum(toggles) / len(toggles):.4f}"])
    out += table(["bank", "unit", "flip-flops", "clock", "enable", "power", "Q toggles"], lines,
                 ["<", "<", ">", "<", "<", ">", ">"])
    rest = [instance for _, members in ranked[BANKS_LISTED:] for instance in members]
    out.append(f"{len(ranked) - min(len(ranked), BANKS_LISTED)} more banks, {len(rest)} flip-flops, {milliwatts(power_of(rest))} mW")
    out.append("")

    # ASSIGNMENT
    out.append("HOW CELLS WERE ASSIGNED")
    out.append("")
    out += ASSIGNMENT.strip().splitlines()
    out.append("")
    counts = defaultdict(int)
    powers = defaultdict(float)
    for instance, how in rules.items():
        counts[(how, units[instance])] += 1
        powers[(how, units[instance])] += power_of([instance])
    lines = [[how, unit, count, milliwatts(powers[(how, unit)])] for (how, unit), count in sorted(counts.items())]
    out += table(["rule", "unit", "cells", "mW"], lines, ["<", "<", ">", ">"])
    out.append("")
    if strays:
        out.append(f"{len(strays)} loads of clock nets are neither tree, gate nor clock pin:")
        for net, instance, pin in strays[:20]:
            out.append(f"  {net} -> {instance} {pin}")
        out.append("")
    return out, failures


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit, category and clock gate.")
    parser.add_argument("folder", help="sign-off run folder (report.json, power/, activity/)")
    parser.add_argument("netlist", help="final netlist (Verilog) that the run analysed")
    parser.add_argument("-o", "--out", type=Path, help="report file (default: standard output)")
    parser.add_argument("--instances", type=Path, help="instances.tsv to read instead of the folder's")
    parser.add_argument("--activity", type=Path, help="activity.tcl to read instead of the folder's")
    arguments = parser.parse_args()
    try:
        lines, failures = breakdown(arguments.folder, arguments.netlist, arguments.instances, arguments.activity)
    except Unreadable as error:
        print(f"power_breakdown: ERROR {error}", file=sys.stderr)
        return 2
    if failures:
        for failure in failures:
            print(f"power_breakdown: FAIL {failure}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
