#!/usr/bin/env python3
# Power breakdown by role and unit

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

PARTITION = "bf_part"
PARTITION_COPIES = 4
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class PowerError(Exception):
    pass


def progress(text):
    print(f"power: {text}", file=sys.stderr, flush=True)


# Cell names that the flow and OpenROAD give. Repair puts its buffers
# inside the hierarchy of the net that it repairs, so those match on the
# leaf name (after the last '/'). The tree builder puts the clock net's
# name after its own prefix (clkbuf_1_0__f_u_focus/pipe_clk), so its
# names match on the whole name first.
CLOCK_NAME_ROLES = [
    ("tree_buffers", re.compile(r"^clkbuf_")),
    ("tree_inverters", re.compile(r"^clkinv_")),
    ("dummy_loads", re.compile(r"^clkload")),
    ("latency_delay", re.compile(r"^delaybuf_")),
    ("balance_delay", re.compile(r"^(clkbalance_|port_delay_\d)")),
    ("tree_splits", re.compile(r"^(clock_leaf_split_\d|clock_fanout_split)")),
]
REPAIR_NAME = re.compile(r"^(split|wire|rebuffer|max_length|max_cap|load_slew|fanout|place|buffer)\d+$|^route_split_\d+$")
PORT_NAME = re.compile(r"^(input|output)\d+$")
HOLD_NAME = re.compile(r"^hold\d+$")
FLOW_NAME = re.compile(r"^(scan_lockup_|partition_diode_|clone_\d+_|ANTENNA_|FILLER_|TAP_|PHY_)")
PHYSICAL_MASTER = re.compile(r"^sg13g2_(tiehi|tielo|fill_|decap_|antenna)")
DELAY_MASTER = re.compile(r"^sg13g2_dlygate")
MUX_MASTER = re.compile(r"^sg13g2_mux")

ROLES = [
    ("tree_buffers", "Clock tree buffers (clkbuf)", True),
    ("tree_inverters", "Clock tree inverters (clkinv)", True),
    ("tree_splits", "Clock net splits after routing", True),
    ("latency_delay", "Latency delay (delaybuf)", True),
    ("balance_delay", "Balance delay (clkbalance, port_delay)", True),
    ("clock_gates", "Clock gates", True),
    ("root_chains", "Root chains", True),
    ("dummy_loads", "Dummy loads (clkload)", True),
    ("clock_other", "Other cells on clock nets", True),
    ("gated_registers", "Registers behind a clock gate", False),
    ("clocked_registers", "Always-clocked registers", False),
    ("untraced_registers", "Registers off the traced clocks", False),
    ("srams", "SRAM macros", False),
    ("partitions", "Partition macros (the partition's run for each copy)", False),
    ("logic", "Combinational logic", False),
    ("repair", "Repair buffers", False),
    ("port_buffers", "Port buffers (input, output)", False),
    ("hold", "Hold buffers", False),
    ("clock_named_untraced", "Clock tree names and gates off the trace", False),
    ("physical", "Tie, fill, tap and antenna cells", False),
]
CLOCK_ROLES = [key for key, label, clock in ROLES if clock]


# Liberty
#
# Only what the trace needs is kept: each cell's pins with direction and
# clock flag, output functions, and whether it is a clock gate, a
# register or a memory. A bus's bits take the bus's name.

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!*&|^\'$/]+(?:\[[^\]\n]*\])?|[{}();:,]|\\\n|\s+', re.S)


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.functions = {}
        self.clock_gate = False
        self.sequential = False
        self.memory = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def kind(self):
        if self.memory:
            return "memory"
        if self.clock_gate:
            return "clock_gate"
        if self.sequential:
            return "register"
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()\"]", "", self.functions.get(outputs[0], ""))
            if function == inputs[0]:
                return "buffer"
            if function in ("!" + inputs[0], inputs[0] + "'"):
                return "inverter"
        if MUX_MASTER.match(self.name):
            return "mux"
        return "logic"


def read_liberty(path, cells):
    if not os.path.isfile(path):
        raise PowerError(f"missing Liberty file {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    stack = []
    cell = None
    words = []
    position = 0
    count_before = len(cells)
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise PowerError(f"{path}:{line}: unparsed Liberty text {text[position:position + 30]!r}")
        position = match.end()
        token = match.group(0)

        # Attributes may end at a line's end without a semicolon
        if token.isspace() or token == "\\\n":
            if "\n" in token and token != "\\\n" and len(words) >= 3 and words[1] == ":":
                if cell is not None:
                    set_liberty_attribute(cell, stack, words[0], " ".join(words[2:]).strip('"'))
                words = []
            continue
        if token != "{" and len(words) >= 3 and words[1] == "(" and words[-1] == ")":
            words = []
        if token == "{":
            # Open a group: type ( name )
            if len(words) < 3 or words[1] != "(" or words[-1] != ")":
                line = text.count("\n", 0, match.start()) + 1
                raise PowerError(f"{path}:{line}: unparsed Liberty group header {' '.join(words)!r}")
            group_type = words[0]
            group_name = "".join(words[2:-1]).strip('"')
            stack.append((group_type, group_name))
            if group_type == "cell" and len(stack) == 2:
                cell = LibertyCell(group_name)
                cells[group_name] = cell
            elif cell is not None and group_type in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                cell.sequential = True
            elif cell is not None and group_type == "memory":
                cell.memory = True
            words = []
        elif token == "}":
            if not stack:
                line = text.count("\n", 0, match.start()) + 1
                raise PowerError(f"{path}:{line}: unbalanced '}}' in Liberty")
            group_type, group_name = stack.pop()
            if group_type == "cell" and len(stack) == 1:
                cell = None
            words = []
        elif token == ";":
            if cell is not None and len(words) >= 3 and words[1] == ":":
                set_liberty_attribute(cell, stack, words[0], " ".join(words[2:]).strip('"'))
            words = []
        else:
            words.append(token)
    if position != len(text):
        raise PowerError(f"{path}: unparsed Liberty text at the end")
    if stack:
        raise PowerError(f"{path}: Liberty ends inside group {stack[-1][0]}")
    if len(cells) == count_before:
        raise PowerError(f"{path}: no cell in Liberty file")

    # A clock gate's statetable does not make it a register
    for cell in cells.values():
        if cell.clock_gate:
            cell.sequential = False


def set_liberty_attribute(cell, stack, name, value):
    if len(stack) == 2 and name == "clock_gating_integrated_cell":
        cell.clock_gate = True
        return

    # Attributes of a pin, a bus, or a bit inside a bus; a bit takes the
    # bus's name
    kinds = [group_type for group_type, group_name in stack[2:]]
    if kinds not in (["pin"], ["bus"], ["bus", "pin"]):
        return
    pin = stack[2][1]
    if name == "direction" and value in ("input", "output", "inout", "internal"):
        cell.directions.setdefault(pin, value)
    elif name == "clock" and value == "true":
        cell.clock_pins.add(pin)
    elif name == "function":
        cell.functions[pin] = value


# Netlist
#
# The structural Verilog that OpenROAD writes: one module, declarations,
# cell instances with named connections, and assigns between nets.

VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)"
    r"|(?P<number>\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[()\[\]{},;.:=#])|(?P<bad>.)", re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.parent = {}

    def net(self, name):
        self.parent.setdefault(name, name)
        return self.find(name)

    def find(self, name):
        root = name
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[name] != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, first, second):
        first = self.net(first)
        second = self.net(second)
        if first != second:
            self.parent[second] = first


class TokenStream:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "bad":
                self.fail(match.start(), f"unparsed character {match.group(0)!r}")
            value = match.group(0)
            if kind == "escaped":
                kind = "name"
                value = value[1:]
            self.tokens.append((kind, value, match.start()))
        self.index = 0

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise PowerError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index]
        return ("end", "", len(self.text))

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            wanted = value or kind
            self.fail(token[2], f"unparsed netlist line: expected {wanted}, found {token[1]!r}")
        self.index += 1
        return token


def read_range(stream):
    if stream.peek()[1] != "[":
        return None
    stream.take("punct", "[")
    high = int(stream.take("number")[1])
    stream.take("punct", ":")
    low = int(stream.take("number")[1])
    stream.take("punct", "]")
    return high, low


def range_bits(name, bounds):
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_reference(stream, netlist):
    # A net, a bit or part of a bus, a constant, or a concatenation
    kind, value, position = stream.peek()
    if value == "{":
        stream.take()
        bits = []
        while True:
            bits.extend(read_reference(stream, netlist))
            if stream.peek()[1] == ",":
                stream.take()
                continue
            stream.take("punct", "}")
            return bits
    if kind == "number":
        stream.take()
        if "'" in value:
            width = int(value.split("'")[0])
            return [f"constant:{value}"] * width
        stream.fail(position, f"unparsed netlist line: bare number {value!r}")
    name = stream.take("name")[1]
    if stream.peek()[1] == "[":
        stream.take()
        high = int(stream.take("number")[1])
        if stream.peek()[1] == ":":
            stream.take()
            low = int(stream.take("number")[1])
            stream.take("punct", "]")
            return range_bits(name, (high, low))
        stream.take("punct", "]")
        return [f"{name}[{high}]"]
    if name in netlist.ranges:
        return range_bits(name, netlist.ranges[name])
    return [name]


def read_netlist(path, top):
    if not os.path.isfile(path):
        raise PowerError(f"missing netlist {path}")
    with open(path) as handle:
        stream = TokenStream(path, handle.read())
    netlists = {}
    while stream.peek()[0] != "end":
        stream.take("name", "module")
        netlist = Netlist()
        netlist.module = stream.take("name")[1]
        netlists[netlist.module] = netlist
        stream.take("punct", "(")
        while stream.peek()[1] != ")":
            stream.take("name")
            if stream.peek()[1] == ",":
                stream.take()
        stream.take("punct", ")")
        stream.take("punct", ";")
        while True:
            kind, value, position = stream.peek()
            if value == "endmodule":
                stream.take()
                break
            if value in ("input", "output", "inout", "wire"):
                stream.take()
                bounds = read_range(stream)
                while True:
                    name = stream.take("name")[1]
                    if bounds:
                        netlist.ranges[name] = bounds
                    bits = range_bits(name, bounds) if bounds else [name]
                    for bit in bits:
                        netlist.net(bit)
                        if value != "wire":
                            netlist.ports[bit] = value
                    if stream.peek()[1] != ",":
                        break
                    stream.take()
                stream.take("punct", ";")
            elif value == "assign":
                stream.take()
                left = read_reference(stream, netlist)
                stream.take("punct", "=")
                right = read_reference(stream, netlist)
                stream.take("punct", ";")
                if len(left) != len(right):
                    stream.fail(position, "unparsed netlist line: assign of unequal widths")
                for first, second in zip(left, right):
                    netlist.join(first, second)
            elif kind == "name":
                master = stream.take()[1]
                if stream.peek()[1] == "#":
                    stream.fail(position, f"unparsed netlist line: parameters on {master}")
                instance = stream.take("name")[1]
                stream.take("punct", "(")
                pins = {}
                while stream.peek()[1] != ")":
                    stream.take("punct", ".")
                    pin = stream.take("name")[1]
                    stream.take("punct", "(")
                    bits = [] if stream.peek()[1] == ")" else read_reference(stream, netlist)
                    stream.take("punct", ")")
                    pins[pin] = bits
                    if stream.peek()[1] == ",":
                        stream.take()
                stream.take("punct", ")")
                stream.take("punct", ";")
                if instance in netlist.instances:
                    stream.fail(position, f"instance {instance} appears twice")
                netlist.instances[instance] = (master, pins)
            else:
                stream.fail(position, f"unparsed netlist line starting {value!r}")
    if top not in netlists:
        raise PowerError(f"{path}: no module {top}")
    netlist = netlists[top]
    for name, (master, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            pins[pin] = [bit if bit.startswith("constant:") else netlist.net(bit) for bit in bits]
    return netlist


# Sign-off's power table and report

def read_table(path):
    if not os.path.isfile(path):
        raise PowerError(f"missing power table {path}")
    rows = {}
    digits = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            raise PowerError(f"{path}:1: unknown header {header}; expected {TABLE_HEADER}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TABLE_HEADER) or not fields[0] or not fields[1]:
                raise PowerError(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise PowerError(f"{path}:{number}: unparsed line {line.rstrip()!r}") from None
            if not all(math.isfinite(value) for value in values):
                raise PowerError(f"{path}:{number}: a figure that is not a number {line.rstrip()!r}")
            internal, switching, leakage, total = values
            # Sign-off's timer adds the parts in single precision
            if abs(internal + switching + leakage - total) > sum(rounding(field) for field in fields[2:]) + 1e-6 * abs(total):
                raise PowerError(f"{path}:{number}: internal, switching and leakage do not add to total {line.rstrip()!r}")
            if fields[0] in rows:
                raise PowerError(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
            digits[fields[0]] = rounding(fields[5])
    if not rows:
        raise PowerError(f"{path}: no instance rows")
    return rows, digits


def rounding(text):
    # Half a unit in the last printed digit of a figure
    match = re.fullmatch(r"[-+]?(\d*)(?:\.(\d*))?(?:[eE]([-+]?\d+))?", text.strip())
    if not match:
        return 0.0
    decimals = len(match.group(2) or "")
    exponent = int(match.group(3) or 0)
    return 0.5 * 10.0 ** (exponent - decimals)


def read_report(path, name):
    if not os.path.isfile(path):
        raise PowerError(f"missing sign-off report {path}")
    with open(path) as handle:
        text = handle.read()
    try:
        report = json.loads(text, parse_float=str)
    except json.JSONDecodeError as error:
        raise PowerError(f"{path}: unparsed report: {error}") from None
    if report.get("name") != name:
        raise PowerError(f"{path} is not a report of {name}")
    figures = report.get("figures") or {}
    if "power_mw" not in figures:
        raise PowerError(f"{path} has no power_mw: the power check did not run")
    result = {}
    for key, value in figures.items():
        if key.endswith("power_mw"):
            try:
                result[key] = (float(value), rounding(str(value)))
            except ValueError:
                raise PowerError(f"{path}: figure {key} is not a number: {value!r}") from None
    return result


def read_clock_ports(paths):
    ports = []
    for path in paths:
        if not os.path.isfile(path):
            raise PowerError(f"missing constraints {path}")
        with open(path) as handle:
            for line in handle:
                if line.lstrip().startswith("create_clock"):
                    match = re.search(r"\[get_ports\s+\{?([^\]\}\s]+)\}?\s*\]", line)
                    if not match:
                        raise PowerError(f"{path}: unparsed create_clock line {line.strip()!r}")
                    if match.group(1) not in ports:
                        ports.append(match.group(1))
    if not ports:
        raise PowerError(f"no create_clock on a port in {', '.join(paths)}")
    return ports


# Clock trace

def leaf_name(name):
    return name.rsplit("/", 1)[-1]


def clock_name_role(name):
    for candidate in (name, leaf_name(name)):
        for role, pattern in CLOCK_NAME_ROLES:
            if pattern.match(candidate):
                return role
    return None


def trace_clocks(netlist, cells, clock_ports, partitions):
    # Collect the loads of every net
    loads = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        for pin, bits in pins.items():
            if cell.directions.get(pin) in ("input", "inout"):
                for bit in bits:
                    loads[bit].append((name, pin))

    network = {}
    registers = {}
    data_pins = set()
    queue = []
    for port in clock_ports:
        if port not in netlist.ports or netlist.ports[port] != "input":
            raise PowerError(f"clock {port} is not an input port of {netlist.module}")
        queue.append((netlist.find(port), None))
    seen = set()
    gates = {}
    while queue:
        net, gate = queue.pop()
        if (net, gate) in seen:
            continue
        seen.add((net, gate))
        gated = gate is not None
        for name, pin in loads.get(net, []):
            master = netlist.instances[name][0]
            cell = cells[master]
            kind = cell.kind()
            if PHYSICAL_MASTER.match(master):
                continue
            if kind == "register" or kind == "memory" or master in partitions:
                if pin not in cell.clock_pins:
                    data_pins.add(f"{name}/{pin}")
                elif kind == "register":
                    registers[name] = registers.get(name, False) or gated
                continue
            passes = kind in ("buffer", "inverter") or (kind == "clock_gate" and pin in cell.clock_pins) \
                or (kind == "mux" and not pin.startswith("S"))
            network[name] = kind if passes else "end"
            if gate is not None:
                gates.setdefault(name, gate)
            if passes:
                for output in cell.outputs():
                    for bit in netlist.instances[name][1].get(output, []):
                        if not bit.startswith("constant:"):
                            queue.append((bit, name if kind == "clock_gate" else gate))

    # Follow single-load cells from each port up to the first branch or
    # the first cell that the tree builder or the flow named: the root chain
    roots = set()
    for port in clock_ports:
        net = netlist.find(port)
        while True:
            active = [(name, pin) for name, pin in loads.get(net, []) if not PHYSICAL_MASTER.match(netlist.instances[name][0])]
            if len(active) != 1:
                break
            name = active[0][0]
            if network.get(name) in (None, "end") or clock_name_role(name) or network[name] == "clock_gate":
                break
            roots.add(name)
            outputs = [bit for output in cells[netlist.instances[name][0]].outputs()
                       for bit in netlist.instances[name][1].get(output, [])]
            if len(outputs) != 1:
                break
            net = outputs[0]
    return network, registers, roots, data_pins, gates


# Breakdown

def classify(netlist, cells, network, registers, roots, partitions):
    roles = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        kind = cell.kind()
        leaf = leaf_name(name)
        named = clock_name_role(name)
        if master in partitions:
            role = "partitions"
        elif PHYSICAL_MASTER.match(master):
            role = "physical"
        elif kind == "memory":
            role = "srams"
        elif kind == "register":
            if name not in registers:
                role = "untraced_registers"
            else:
                role = "gated_registers" if registers[name] else "clocked_registers"
        elif name in network:
            if kind == "clock_gate":
                role = "clock_gates"
            elif named:
                role = named
            elif name in roots:
                role = "root_chains"
            else:
                role = "clock_other"
        elif named or kind == "clock_gate":
            role = "clock_named_untraced"
        elif kind in ("buffer", "inverter") and HOLD_NAME.match(leaf):
            role = "hold"
        elif kind in ("buffer", "inverter") and REPAIR_NAME.match(leaf):
            role = "repair"
        elif kind in ("buffer", "inverter") and PORT_NAME.match(leaf):
            role = "port_buffers"
        else:
            role = "logic"
        roles[name] = role
    return roles


def unit_of(name, units):
    # A tree cell's name can hold a clock net's hierarchical name after the
    # tree builder's prefix, which gives no unit
    if any(pattern.match(name) for role, pattern in CLOCK_NAME_ROLES):
        return None
    if "/" in name:
        return name.split("/", 1)[0]
    parts = name.split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    match = re.match(r"^clone_\d+_(.*)$", name)
    if match:
        for unit in sorted(units, key=len, reverse=True):
            if match.group(1).startswith(unit.replace("/", "_") + "_"):
                return unit
    if clock_name_role(name) or any(pattern.match(name) for pattern in (REPAIR_NAME, PORT_NAME, HOLD_NAME, FLOW_NAME)):
        return None
    return ""


def breakdown(level, table_path, report_path, netlist_path, liberty_paths, clock_ports,
              partition_report_path=None, partition=PARTITION):
    progress(f"{level}: reading {netlist_path}")
    netlist = read_netlist(netlist_path, level)
    progress(f"{level}: {len(netlist.instances)} instances; reading Liberty")
    cells = {}
    for path in liberty_paths:
        read_liberty(path, cells)
    masters = {master for master, pins in netlist.instances.values()}
    missing = sorted(master for master in masters if master not in cells)
    if missing:
        raise PowerError(f"no Liberty for {', '.join(missing[:5])}")
    partitions = {partition} & masters if partition != level else set()
    for name in partitions:
        cells[name].memory = False
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        for pin in pins:
            if pin not in cell.directions:
                raise PowerError(f"{netlist_path}: pin {pin} of {name} is not a pin of {master} in Liberty")

    progress(f"{level}: reading {table_path}")
    rows, digits = read_table(table_path)
    report = read_report(report_path, level)

    # Match the table's instances and cells to the netlist's. The netlist
    # leaves out fillers, which only the table lists, so a cell without
    # signal pins may stand in the table alone.
    partition_names = {name for name, (master, pins) in netlist.instances.items() if master in partitions}
    fillers = {name for name, row in rows.items()
               if name not in netlist.instances and row[0] in cells and not cells[row[0]].directions}
    only_table = sorted(set(rows) - set(netlist.instances) - fillers)
    only_netlist = sorted(set(netlist.instances) - set(rows) - partition_names)
    if only_table:
        raise PowerError(f"{len(only_table)} instances of the power table are not in the netlist, "
                         f"first {', '.join(only_table[:5])}")
    if only_netlist:
        raise PowerError(f"{len(only_netlist)} instances of the netlist are not in the power table, "
                         f"first {', '.join(only_netlist[:5])}")
    for name, row in rows.items():
        if name not in fillers and row[0] != netlist.instances[name][0]:
            raise PowerError(f"{name} is {row[0]} in the power table but {netlist.instances[name][0]} in the netlist")

    # Take the partitions' figures from the partition's own run
    partition_power = None
    notes = []
    if partition_names:
        if not partition_report_path:
            raise PowerError(f"{level} holds {partition} instances but no partition report was given")
        partition_figures = read_report(partition_report_path, partition)
        partition_power = [partition_figures.get(f"{kind}_power_mw", (None, 0))[0] for kind in ("internal", "switching", "leakage")]
        partition_total, partition_rounding = partition_figures["power_mw"]
        if None in partition_power:
            raise PowerError(f"{partition_report_path} lacks internal, switching or leakage power")
        if abs(sum(partition_power) - partition_total) > 1e-3 * partition_total:
            raise PowerError(f"{partition_report_path}: internal, switching and leakage do not add to power_mw")
        if len(partition_names) != PARTITION_COPIES:
            raise PowerError(f"{level} holds {len(partition_names)} copies of {partition}, not {PARTITION_COPIES}")
        notes.append(f"Each {partition} copy counts {partition_total:.4f} mW from {partition}'s own run.")
        for name in sorted(partition_names):
            if name in rows:
                notes.append(f"Sign-off's table gives {name} {rows[name][4] * 1e3:.4f} mW of its own (the nets that it drives), "
                             f"which is added to the partition's run, as sign-off adds them.")

    progress(f"{level}: tracing clocks from {', '.join(clock_ports)}")
    network, registers, roots, data_pins, gates = trace_clocks(netlist, cells, clock_ports, partitions)
    roles = classify(netlist, cells, network, registers, roots, partitions)
    masters = {name: master for name, (master, pins) in netlist.instances.items()}
    for name in fillers:
        roles[name] = "physical"
        masters[name] = rows[name][0]
    if fillers:
        filler_power = sum(rows[name][4] for name in fillers) * 1e3
        notes.append(f"{len(fillers):,} cells without signal pins (fillers) are in the power table and not in the netlist; "
                     f"they take {filler_power:.6f} mW.")

    # Convert each instance's figures to mW
    figures = {}
    for name in masters:
        if name in partition_names:
            figures[name] = list(partition_power) + [partition_total]
            if name in rows:
                figures[name] = [value + table * 1e3 for value, table in zip(figures[name], rows[name][1:])]
        else:
            figures[name] = [value * 1e3 for value in rows[name][1:]]
    total = sum(values[3] for values in figures.values())
    signoff_total, signoff_rounding = report["power_mw"]
    allowed = signoff_rounding + sum(digits.values()) * 1e3 + 1e-6 * abs(signoff_total)
    if partition_names:
        allowed += len(partition_names) * partition_rounding
    if abs(total - signoff_total) > allowed:
        raise PowerError(f"the instances add to {total:.4f} mW but sign-off's power_mw is {signoff_total:.4f} mW "
                         f"(allowed {allowed:.4f})")

    units = set()
    for name in netlist.instances:
        if "/" in name:
            units.add(name.split("/", 1)[0])
    unit_names = {name: name if name in partition_names else unit_of(name, units) for name in masters}

    # Count a clock tree cell behind a clock gate in the gate's unit
    for name in network:
        if name in gates and unit_names[name] is None:
            unit_names[name] = unit_names[gates[name]]

    return {
        "level": level, "netlist": netlist, "masters": masters, "cells": cells, "roles": roles, "figures": figures,
        "units": unit_names, "total": total, "signoff_total": signoff_total, "report": report,
        "notes": notes, "partition_names": partition_names, "network": network, "registers": registers,
        "data_pins": data_pins, "fillers": fillers,
        "inputs": [table_path, report_path, netlist_path] + ([partition_report_path] if partition_names else []),
    }


# Tables

def milliwatts(value):
    # Print a tiny negative sum (tie cells' internal power) as zero
    text = f"{value:.3f}"
    return "0.000" if text == "-0.000" else text


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for value in row[1:]:
            lines.append(f"     - {value}")
    return "\n".join(lines) + "\n"


def role_sums(result):
    sums = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, label, clock in ROLES}
    for name, role in result["roles"].items():
        entry = sums[role]
        entry[0] += 1
        for index, value in enumerate(result["figures"][name]):
            entry[index + 1] += value
    return sums


def render(result, heading=None):
    total = result["total"]
    level = result["level"]
    sums = role_sums(result)
    text = []

    def share(value):
        return f"{100.0 * value / total:.1f}" if total else "0.0"

    def row(label, entry):
        return [label, f"{entry[0]:,}"] + [milliwatts(value) for value in entry[1:]] + [share(entry[4])]

    # Sum by role
    rows = []
    clock_entry = [0, 0.0, 0.0, 0.0, 0.0]
    for key, label, clock in ROLES:
        if key == "partitions" and not result["partition_names"]:
            continue
        entry = sums[key]
        if clock:
            clock_entry = [a + b for a, b in zip(clock_entry, entry)]
        rows.append(row(label, entry))
        if key == CLOCK_ROLES[-1]:
            rows.append(row("**Clock network**", clock_entry))
    rows.append(row("**Total**", [len(result["roles"])] + [sum(values[index] for values in result["figures"].values()) for index in range(4)]))
    header = ["Role", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"]
    text.append(list_table(f"{heading or level}: power by role", header, rows))

    # Sum by unit
    unit_entries = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, unit in result["units"].items():
        role = result["roles"][name]
        if name in result["fillers"]:
            unit = "(fillers, in the power table alone)"
        elif unit is None:
            unit = "(added by the flow, no unit)"
        elif unit == "":
            unit = f"({level}'s own logic)"
        entry = unit_entries[unit]
        entry[0] += 1
        value = result["figures"][name][3]
        if role in CLOCK_ROLES:
            entry[2] += value
        elif role in ("gated_registers", "clocked_registers", "untraced_registers"):
            entry[1] += value
        else:
            entry[3] += value
    rows = []
    for unit, entry in sorted(unit_entries.items(), key=lambda item: -sum(item[1][1:])):
        unit_total = sum(entry[1:])
        rows.append([unit, f"{entry[0]:,}"] + [milliwatts(value) for value in entry[1:]] + [milliwatts(unit_total), share(unit_total)])
    header = ["Unit", "Cells", "Registers (mW)", "Clock network (mW)", "Other (mW)", "Total (mW)", "Share (%)"]
    text.append(list_table(f"{heading or level}: power by unit", header, rows))

    # Count the clock network by master
    masters = defaultdict(lambda: [0, 0.0, defaultdict(int)])
    for name, role in result["roles"].items():
        if role in CLOCK_ROLES:
            master = result["masters"][name]
            masters[master][0] += 1
            masters[master][1] += result["figures"][name][3]
            masters[master][2][role] += 1
    short = {key: re.sub(r" \(.*\)$", "", label).lower() for key, label, clock in ROLES}

    def group(master):
        kind = result["cells"][master].kind()
        if DELAY_MASTER.match(master):
            return 2
        return {"buffer": 0, "inverter": 1, "clock_gate": 3, "mux": 4}.get(kind, 5)

    rows = []
    for master in sorted(masters, key=lambda name: (group(name), [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])):
        count, value, roles = masters[master]
        split = ", ".join(f"{roles[key]:,} {short[key]}" for key in CLOCK_ROLES if roles[key])
        rows.append([master, f"{count:,}", split, milliwatts(value), share(value)])
    rows.append(["**Clock network**", f"{clock_entry[0]:,}", "", milliwatts(clock_entry[4]), share(clock_entry[4])])
    header = ["Master", "Cells", "Roles", "Total (mW)", "Share of the level (%)"]
    text.append(list_table(f"{heading or level}: clock network cells by master", header, rows))

    # Note the registers and the trace's loose ends
    gated = sums["gated_registers"]
    clocked = sums["clocked_registers"]
    lines = []
    lines.append(f"The clock network takes {clock_entry[4]:.3f} mW of {total:.3f} mW ({share(clock_entry[4])}%).")
    # Quote sign-off's own groups for comparison
    groups = [(key, label) for key, label in (("clock_power_mw", "clock"), ("sequential_power_mw", "sequential"),
              ("combinational_power_mw", "combinational"), ("macro_power_mw", "macro")) if key in result["report"]]
    if groups:
        listed = ", ".join(f"{label} {milliwatts(result['report'][key][0])} mW" for key, label in groups)
        lines.append(f"Sign-off's own groups read {listed}.")
    for label, entry in (("Registers behind a clock gate", gated), ("Always-clocked registers", clocked)):
        if entry[0]:
            lines.append(f"{label}: {entry[0]:,}, {1e3 * entry[4] / entry[0]:.2f} uW each on average.")
    untraced = sorted(name for name, role in result["roles"].items() if role == "untraced_registers")
    if untraced:
        lines.append(f"{len(untraced):,} registers are not reached from the clock ports, for example {', '.join(untraced[:3])}.")
    named = sorted(name for name, role in result["roles"].items() if role == "clock_named_untraced")
    if named:
        lines.append(f"{len(named):,} cells carry a clock tree name but are not on the traced clock nets, "
                     f"for example {', '.join(named[:3])}.")
    else:
        lines.append("Every cell with a clock tree name lies on the traced clock nets.")
    other = defaultdict(int)
    for name, role in result["roles"].items():
        if role == "clock_other":
            other[(re.sub(r"\d+", "N", leaf_name(name)), result["masters"][name])] += 1
    if other:
        listed = ", ".join(f"{count} {pattern} ({master})" for (pattern, master), count in sorted(other.items(), key=lambda item: -item[1])[:6])
        lines.append(f"Other cells on clock nets: {listed}.")
    if result["data_pins"]:
        pins = sorted(result["data_pins"])
        lines.append(f"{len(pins):,} register or macro pins that are not clock pins take a clock, for example {', '.join(pins[:3])}.")
    lines.extend(result["notes"])
    text.append("\n".join(lines) + "\n")
    return "\n".join(text)


# Inputs of a level

def liberty_files(level, build, partition):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise PowerError("PDK_ROOT is not set")
    files = [os.path.join(root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")]
    sram_folder = os.path.join(root, "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    if not os.path.isdir(sram_folder):
        raise PowerError(f"missing SRAM Liberty folder {sram_folder}")
    for name in sorted(os.listdir(sram_folder)):
        if name.endswith("_typ_1p20V_25C.lib"):
            files.append(os.path.join(sram_folder, name))
    if level != partition:
        files.append(os.path.join(build, partition, "abstract", f"{partition}_typ.lib"))
    return files


def run_level(arguments):
    level = arguments.level
    build = arguments.build
    table = arguments.table or os.path.join(build, "signoff", level, "power", "instances.tsv")
    report = arguments.report or os.path.join(build, "signoff", level, "report.json")
    netlist = arguments.netlist or os.path.join(build, level, "6_final.v")
    partition_report = arguments.partition_report or os.path.join(build, "signoff", PARTITION, "report.json")
    sdc = arguments.sdc or [os.path.join("constraints", level, "clock_core.sdc")]
    liberty = arguments.liberty or liberty_files(level, build, PARTITION)
    clock_ports = read_clock_ports(sdc)
    result = breakdown(level, table, report, netlist, liberty, clock_ports,
                       partition_report if level != PARTITION else None)
    heading = arguments.title or level
    text = render(result, heading)
    if arguments.output:
        os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
        # Name the inputs as the project's build folder holds them
        inputs = ", ".join(f"``{os.path.join('build', os.path.relpath(path, build))}``"
                           if not os.path.relpath(path, build).startswith("..") else f"``{path}``"
                           for path in result["inputs"])
        with open(arguments.output, "w") as handle:
            handle.write(f"Generated by ``scripts/power_breakdown.py {level}`` from {inputs}.\n")
            if arguments.preamble:
                handle.write(arguments.preamble.rstrip() + "\n")
            handle.write("\n" + text)
        progress(f"{level}: wrote {arguments.output}")
    print(text)
    progress(f"{level}: {result['total']:.3f} mW in {len(result['roles']):,} instances, sign-off {result['signoff_total']:.3f} mW")
    print(f"POWER BREAKDOWN {level} PASS")


# Self-test
#
# A small partition and a top holding four copies of it, with figures
# chosen so that each role's sum is known, then each input broken in turn.

SELFTEST_PARTITION_NETLIST = """module tiny_part (clk, rst_n, data_in, data_out, data_copy);
 input clk;
 input rst_n;
 input [1:0] data_in;
 output data_out;
 output data_copy;
 wire clk_root;
 wire clk_tree;
 wire clk_leaf;
 wire clk_gated;
 wire \\u_core/enable ;
 wire \\u_core/q0 ;
 wire \\u_core/q1 ;
 wire \\u_core/sum ;
 wire net1;
 wire net2;
 wire held;
 wire in_buffered;
 wire tie_low;
 wire [1:0] word;
 wire data_copy;
 sg13g2_buf_8 input1 (.A(clk), .X(clk_root));
 sg13g2_buf_16 clkbuf_0_clk (.A(clk_root), .X(clk_tree));
 sg13g2_buf_4 clkbuf_1_0__f_clk (.A(clk_tree), .X(clk_leaf));
 sg13g2_inv_2 clkload0 (.A(clk_tree));
 sg13g2_dlygate4sd3_1 delaybuf_0_clk (.A(clk_tree), .X(net2));
 sg13g2_slgcp_1 \\u_core/u_gate/u_gate  (.CLK(clk_leaf), .GATE(\\u_core/enable ), .SCE(1'b0), .GCLK(clk_gated));
 sg13g2_sdfrbpq_1 \\u_core/q0_reg  (.CLK(clk_gated), .D(\\u_core/sum ), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0), .Q(\\u_core/q0 ));
 sg13g2_buf_1 input2 (.A(data_in[1]), .X(in_buffered));
 sg13g2_nand2_1 \\u_core/_14_  (.A(clk_leaf), .B(rst_n), .Y());
 sg13g2_sdfrbpq_1 \\u_core/q1_reg  (.CLK(net2), .D(in_buffered), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0), .Q(\\u_core/q1 ));
 sg13g2_xor2_1 \\u_core/_12_  (.A(\\u_core/q0 ), .B(data_in[0]), .X(\\u_core/sum ));
 sg13g2_nand2_1 \\u_core/_13_  (.A(\\u_core/q1 ), .B(\\u_core/q0 ), .Y(\\u_core/enable ));
 sg13g2_nand2_1 clone_3_u_core__13_ (.A(\\u_core/q1 ), .B(\\u_core/q0 ), .Y());
 sg13g2_buf_2 \\u_core/fanout7  (.A(\\u_core/q1 ), .X(net1));
 sg13g2_dlygate4sd3_1 \\u_core/hold3  (.A(net1), .X(held));
 sg13g2_and2_1 _20_ (.A(held), .B(\\u_core/q0 ), .X(data_out));
 sg13g2_tielo \\u_mem/_5_  (.L_LO(tie_low));
 RM_IHPSG13_1P_512x64_c2_bm_bist \\u_mem/g_512x64.u_sram  (.A_CLK(clk_leaf), .A_BIST_CLK(clk_leaf),
    .A_ADDR({tie_low, tie_low}), .A_DIN(word[1:0]), .A_MEN(tie_low), .A_DOUT());
 sg13g2_buf_1 clkbuf_9_stray (.A(rst_n), .X());
 assign data_copy = data_out;
endmodule
"""

# Figures in W: internal, switching, leakage (total is their sum)
SELFTEST_PARTITION_POWER = {
    "input1": ("sg13g2_buf_8", 2e-4, 1e-4, 1e-6),
    "clkbuf_0_clk": ("sg13g2_buf_16", 4e-4, 3e-4, 2e-6),
    "clkbuf_1_0__f_clk": ("sg13g2_buf_4", 2e-4, 2e-4, 1e-6),
    "clkload0": ("sg13g2_inv_2", 5e-5, 0.0, 1e-6),
    "delaybuf_0_clk": ("sg13g2_dlygate4sd3_1", 1e-4, 5e-5, 1e-6),
    "u_core/u_gate/u_gate": ("sg13g2_slgcp_1", 6e-5, 4e-5, 1e-6),
    "u_core/q0_reg": ("sg13g2_sdfrbpq_1", 3e-5, 1e-5, 1e-6),
    "u_core/q1_reg": ("sg13g2_sdfrbpq_1", 5e-5, 1e-5, 1e-6),
    "u_core/_12_": ("sg13g2_xor2_1", 1e-5, 1e-5, 1e-6),
    "input2": ("sg13g2_buf_1", 3e-6, 4e-6, 1e-6),
    "u_core/_14_": ("sg13g2_nand2_1", 2e-6, 0.0, 1e-6),
    "u_core/_13_": ("sg13g2_nand2_1", 1e-5, 5e-6, 1e-6),
    "u_core/fanout7": ("sg13g2_buf_2", 2e-5, 1e-5, 1e-6),
    "clone_3_u_core__13_": ("sg13g2_nand2_1", 4e-6, 0.0, 1e-6),
    "u_core/hold3": ("sg13g2_dlygate4sd3_1", 1e-5, 1e-5, 1e-6),
    "_20_": ("sg13g2_and2_1", 1e-5, 2e-5, 1e-6),
    "u_mem/_5_": ("sg13g2_tielo", 0.0, 0.0, 1e-7),
    "FILLER_0_0": ("sg13g2_fill_2", 0.0, 0.0, 0.0),
    "FILLER_0_1": ("sg13g2_fill_1", 0.0, 0.0, 0.0),
    "u_mem/g_512x64.u_sram": ("RM_IHPSG13_1P_512x64_c2_bm_bist", 2e-3, 1e-4, 5e-5),
    "clkbuf_9_stray": ("sg13g2_buf_1", 1e-5, 0.0, 1e-6),
}

# Expected sums in mW by role: cells and total
SELFTEST_PARTITION_ROLES = {
    "root_chains": (1, 0.301), "tree_buffers": (2, 1.103), "dummy_loads": (1, 0.051),
    "latency_delay": (1, 0.151), "clock_gates": (1, 0.101), "gated_registers": (1, 0.041),
    "clocked_registers": (1, 0.061), "logic": (4, 0.073), "repair": (1, 0.031), "hold": (1, 0.021),
    "physical": (3, 0.0001), "srams": (1, 2.15), "clock_named_untraced": (1, 0.011),
    "port_buffers": (1, 0.008), "clock_other": (1, 0.003),
}

SELFTEST_TOP_NETLIST = """module tiny_top (clk, pclk, rst_n, data_in, data_out);
 input clk;
 input pclk;
 input rst_n;
 input data_in;
 output [3:0] data_out;
 wire clk_tree;
 wire pclk_tree;
 wire apb_q;
 sg13g2_buf_16 clkbuf_0_clk (.A(clk), .X(clk_tree));
 sg13g2_buf_4 clkbalance_pclk_0 (.A(pclk), .X(pclk_tree));
 sg13g2_sdfrbpq_1 \\u_apb.ready_q$_DFF_P_  (.CLK(pclk_tree), .D(data_in), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0), .Q(apb_q));
 tiny_part u_part0 (.clk(clk_tree), .rst_n(rst_n), .data_in({apb_q, apb_q}), .data_out(data_out[0]));
 tiny_part u_part1 (.clk(clk_tree), .rst_n(rst_n), .data_in({apb_q, apb_q}), .data_out(data_out[1]));
 tiny_part u_part2 (.clk(clk_tree), .rst_n(rst_n), .data_in({apb_q, apb_q}), .data_out(data_out[2]));
 tiny_part u_part3 (.clk(clk_tree), .rst_n(rst_n), .data_in({apb_q, apb_q}), .data_out(data_out[3]));
endmodule
"""

SELFTEST_TOP_POWER = {
    "clkbuf_0_clk": ("sg13g2_buf_16", 4e-4, 6e-4, 2e-6),
    "u_part1": ("tiny_part", 0.0, 5e-5, 0.0),
    "clkbalance_pclk_0": ("sg13g2_buf_4", 1e-5, 1e-5, 1e-6),
    "u_apb.ready_q$_DFF_P_": ("sg13g2_sdfrbpq_1", 2e-5, 1e-5, 1e-6),
}

SELFTEST_PARTITION_LIBERTY = """library (tiny_part_typ) {
  cell ("tiny_part") {
    area : 100;
    pin ("clk") {
      direction : input;
      clock : true;
    }
    pin ("rst_n") {
      direction : input;
    }
    bus ("data_in") {
      bus_type : data_in;
      direction : input;
      pin ("data_in[1]") {
        direction : input;
      }
    }
    pin ("data_out") {
      direction : output;
      function : "rst_n";
    }
  }
}
"""


def write_selftest_inputs(folder, level, netlist, power, report_total=None, name=None):
    os.makedirs(os.path.join(folder, "signoff", level, "power"), exist_ok=True)
    os.makedirs(os.path.join(folder, level), exist_ok=True)
    with open(os.path.join(folder, level, "6_final.v"), "w") as handle:
        handle.write(netlist)
    lines = ["\t".join(TABLE_HEADER)]
    total = 0.0
    for instance, (cell, internal, switching, leakage) in power.items():
        row_total = internal + switching + leakage
        total += row_total
        lines.append(f"{instance}\t{cell}\t{internal:.6e}\t{switching:.6e}\t{leakage:.6e}\t{row_total:.6e}")
    with open(os.path.join(folder, "signoff", level, "power", "instances.tsv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    total_mw = report_total if report_total is not None else total * 1e3
    figures = {"power_mw": round(total_mw, 4)}
    if level == "tiny_part":
        figures.update({
            "internal_power_mw": round(sum(value[1] for value in power.values()) * 1e3, 4),
            "switching_power_mw": round(sum(value[2] for value in power.values()) * 1e3, 4),
            "leakage_power_mw": round(sum(value[3] for value in power.values()) * 1e3, 4),
        })
    with open(os.path.join(folder, "signoff", level, "report.json"), "w") as handle:
        json.dump({"name": name or level, "verdict": "PASS", "not_run": [], "figures": figures}, handle)
    with open(os.path.join(folder, f"{level}.sdc"), "w") as handle:
        ports = ["clk"] if level == "tiny_part" else ["clk", "pclk"]
        for port in ports:
            handle.write(f"create_clock -name {port} -period 10 [get_ports {port}]\n")


def selftest_breakdown(folder, level, liberty):
    partition_report = os.path.join(folder, "signoff", "tiny_part", "report.json")
    return breakdown(level,
                     os.path.join(folder, "signoff", level, "power", "instances.tsv"),
                     os.path.join(folder, "signoff", level, "report.json"),
                     os.path.join(folder, level, "6_final.v"),
                     liberty, read_clock_ports([os.path.join(folder, f"{level}.sdc")]),
                     partition_report if level != "tiny_part" else None, partition="tiny_part")


def selftest():
    failures = []

    def check(label, condition, detail=""):
        print(f"selftest: {label}: {'ok' if condition else 'FAILED'} {detail}".rstrip(), flush=True)
        if not condition:
            failures.append(label)

    root = os.environ.get("PDK_ROOT")
    if not root:
        raise PowerError("PDK_ROOT is not set, so the self-test cannot read the kit's Liberty")
    kit_liberty = [
        os.path.join(root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
        os.path.join(root, "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"),
    ]
    with tempfile.TemporaryDirectory(prefix="power_selftest_") as folder:
        partition_liberty = os.path.join(folder, "tiny_part_typ.lib")
        with open(partition_liberty, "w") as handle:
            handle.write(SELFTEST_PARTITION_LIBERTY)
        liberty = kit_liberty + [partition_liberty]

        # Check each role's figures on a good partition
        print("selftest: partition, good inputs", flush=True)
        good = os.path.join(folder, "good")
        write_selftest_inputs(good, "tiny_part", SELFTEST_PARTITION_NETLIST, SELFTEST_PARTITION_POWER)
        result = selftest_breakdown(good, "tiny_part", liberty)
        sums = role_sums(result)
        for role, (count, value) in SELFTEST_PARTITION_ROLES.items():
            check(f"role {role}", sums[role][0] == count and abs(sums[role][4] - value) < 1e-6,
                  f"({sums[role][0]} cells, {sums[role][4]:.4f} mW; expected {count}, {value:.4f})")
        listed = sum(entry[0] for entry in sums.values())
        check("every instance in one role", listed == len(SELFTEST_PARTITION_POWER), f"({listed})")
        units = defaultdict(float)
        for name, unit in result["units"].items():
            units[unit] += result["figures"][name][3]
        check("unit u_core", abs(units["u_core"] - 0.300) < 1e-6, f"({units['u_core']:.4f} mW)")
        check("unit u_mem", abs(units["u_mem"] - 2.1501) < 1e-6, f"({units['u_mem']:.4f} mW)")
        check("flow cells without a unit", abs(units[None] - 1.625) < 1e-6, f"({units[None]:.4f} mW)")
        text = render(result)
        check("clock master table", "sg13g2_dlygate4sd3_1" in text and "sg13g2_slgcp_1" in text)
        check("untraced clock name reported", "clkbuf_9_stray" in text)

        # Check a good top with four partition copies
        print("selftest: top, good inputs", flush=True)
        partition_total = sum(sum(value[1:]) for value in SELFTEST_PARTITION_POWER.values()) * 1e3
        top_total = sum(sum(value[1:]) for value in SELFTEST_TOP_POWER.values()) * 1e3 + 4 * round(partition_total, 4)
        write_selftest_inputs(good, "tiny_top", SELFTEST_TOP_NETLIST, SELFTEST_TOP_POWER, report_total=top_total)
        result = selftest_breakdown(good, "tiny_top", liberty)
        sums = role_sums(result)
        check("top partition macros", sums["partitions"][0] == 4 and abs(sums["partitions"][4] - 4 * round(partition_total, 4) - 0.05) < 1e-3,
              f"({sums['partitions'][4]:.4f} mW)")
        check("top tree buffer", sums["tree_buffers"][0] == 1 and abs(sums["tree_buffers"][4] - 1.002) < 1e-6)
        check("top balance cell", sums["balance_delay"][0] == 1)
        check("top pclk register always clocked", sums["clocked_registers"][0] == 1)
        check("top flattened unit u_apb", result["units"]["u_apb.ready_q$_DFF_P_"] == "u_apb")
        check("top partition units", all(result["units"][f"u_part{index}"] == f"u_part{index}" for index in range(4)))

        # Break one input at a time, and see each fail
        print("selftest: broken inputs", flush=True)
        cases = []

        def broken(label, level, change, expected):
            folder_case = os.path.join(folder, label.replace(" ", "_"))
            write_selftest_inputs(folder_case, "tiny_part", SELFTEST_PARTITION_NETLIST, SELFTEST_PARTITION_POWER)
            if level == "tiny_top":
                write_selftest_inputs(folder_case, "tiny_top", SELFTEST_TOP_NETLIST, SELFTEST_TOP_POWER, report_total=top_total)
            change(folder_case)
            cases.append((label, folder_case, level, expected))

        def path(folder_case, level, *parts):
            return os.path.join(folder_case, *[part.replace("LEVEL", level) for part in parts])

        def remove(*parts, level="tiny_part"):
            return lambda folder_case: os.remove(path(folder_case, level, *parts))

        def edit(parts, old, new, level="tiny_part"):
            def change(folder_case):
                file = path(folder_case, level, *parts)
                with open(file) as handle:
                    text = handle.read()
                if old not in text:
                    raise PowerError(f"self-test edit finds no {old!r} in {file}")
                with open(file, "w") as handle:
                    handle.write(text.replace(old, new, 1))
            return change

        table = ("signoff", "LEVEL", "power", "instances.tsv")
        netlist = ("LEVEL", "6_final.v")
        report = ("signoff", "LEVEL", "report.json")
        broken("missing table", "tiny_part", remove(*table), "missing power table")
        broken("missing netlist", "tiny_part", remove(*netlist), "missing netlist")
        broken("missing report", "tiny_part", remove(*report), "missing sign-off report")
        broken("missing partition report", "tiny_top", remove(*report), "missing sign-off report")
        broken("unknown header", "tiny_part", edit(table, "leakage_w", "leak_w"), "unknown header")
        broken("unparsed table line", "tiny_part", edit(table, "u_core/_13_\tsg13g2_nand2_1\t", "u_core/_13_ sg13g2_nand2_1\t"), "unparsed line")
        broken("unparsed figure", "tiny_part", edit(table, "\t1.000000e-05\t5.000000e-06", "\tn/a\t5.000000e-06"), "unparsed line")
        broken("unparsed netlist line", "tiny_part", edit(netlist, " assign data_copy", " always data_copy"), "unparsed netlist line")
        broken("renamed instance in the table", "tiny_part", edit(table, "u_core/_12_", "u_core/_12x_"), "not in the netlist")
        broken("renamed instance in the netlist", "tiny_part", edit(netlist, "\\u_core/hold3 ", "\\u_core/hold4 "), "not in the netlist")
        broken("instance missing from the power table", "tiny_part", edit(table, "_20_\tsg13g2_and2_1\t1.000000e-05\t2.000000e-05\t1.000000e-06\t3.100000e-05\n", ""), "not in the power table")
        broken("cell differs", "tiny_part", edit(table, "u_core/fanout7\tsg13g2_buf_2", "u_core/fanout7\tsg13g2_buf_4"), "in the power table but")
        broken("wrong total", "tiny_part", edit(report, '"power_mw": ', '"power_mw": 1'), "add to")
        broken("wrong top total", "tiny_top", edit(report, '"power_mw": ', '"power_mw": 1', level="tiny_top"), "add to")
        broken("report of another level", "tiny_part", edit(report, '"name": "tiny_part"', '"name": "other"'), "is not a report of")
        broken("unknown pin", "tiny_part", edit(netlist, ".A(clk)", ".B(clk)"), "is not a pin of")
        for label, folder_case, level, expected in cases:
            try:
                selftest_breakdown(folder_case, level, liberty)
            except PowerError as error:
                check(f"broken: {label}", expected in str(error), f"(caught: {error})")
            else:
                check(f"broken: {label}", False, "(passed)")

        # Check the command's exit status on a good and a broken input
        print("selftest: exit status", flush=True)
        for label, case, status in (("good", good, 0), ("broken", os.path.join(folder, "wrong_total"), 1)):
            command = [sys.executable, os.path.abspath(__file__), "tiny_part", "--build", case,
                       "--sdc", os.path.join(case, "tiny_part.sdc")] + [f"--liberty={file}" for file in liberty]
            run = subprocess.run(command, capture_output=True, text=True)
            check(f"exit status on {label} inputs", run.returncode == status, f"({run.returncode})")

    if failures:
        print(f"POWER BREAKDOWN SELFTEST FAIL: {len(failures)} failed: {', '.join(failures)}")
        return 1
    print("POWER BREAKDOWN SELFTEST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Break a level's sign-off power down by role and by unit.")
    parser.add_argument("level", nargs="?", help="bf_part or athwart_bf")
    parser.add_argument("--build", default="build", help="build folder (default build)")
    parser.add_argument("--table", help="sign-off's power/instances.tsv")
    parser.add_argument("--report", help="sign-off's report.json of the level")
    parser.add_argument("--netlist", help="final netlist of the level")
    parser.add_argument("--partition-report", help="the partition's report.json, at the top")
    parser.add_argument("--sdc", action="append", help="constraints with the clocks (default constraints/LEVEL/clock_core.sdc)")
    parser.add_argument("--liberty", action="append", help="Liberty files (default the kit's typical views and the partition's)")
    parser.add_argument("--output", help="write the tables to this file as well")
    parser.add_argument("--title", help="heading of the tables")
    parser.add_argument("--preamble", help="text written above the tables in the output file")
    parser.add_argument("--selftest", action="store_true", help="run the self-test")
    arguments = parser.parse_args()
    try:
        if arguments.selftest:
            return selftest()
        if not arguments.level:
            parser.error("give a level or --selftest")
        run_level(arguments)
    except PowerError as error:
        print(f"POWER BREAKDOWN FAIL: {error}", file=sys.stderr)
        print(f"POWER BREAKDOWN {arguments.level or 'SELFTEST'} FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
