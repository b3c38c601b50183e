#!/usr/bin/env python3
# Power by unit and class

import argparse
import collections
import json
import math
import os
import re
import sys
import time

CLOCK_PORTS = ("clk_core", "clk_link", "clk_ahb")

# Unit of an instance from its hierarchical name, first match wins
UNITS = (
    ("spare cells", r"g_spare\w*\[\d+\]\.u_group\."),
    ("link receivers", r"g_link\[\d+\]\.u_rx\."),
    ("link FIFOs", r"g_link\[\d+\]\.u_fifo\."),
    ("aligner", r"u_aligner\."),
    ("allocators", r"u_back\.u_station_\d+\.u_allocator\."),
    ("station registers", r"u_back\.u_station_\d+\.u_registers\."),
    ("lanes", r"u_back\.u_station_\d+\.g_lane\[\d+\]\."),
    ("selectors", r"u_back\.u_station_\d+\.u_select_\d+\."),
    ("banks", r"u_back\.u_bank_\d+\."),
    ("readout", r"u_back\.u_readout\."),
    ("forward pipes", r"g_forward\[\d+\]\."),
    ("bridge", r"u_bridge\."),
    ("register file", r"u_regfile\."),
    ("reset synchronizers", r"u_\w*reset\w*\."),
)
UNIT_PATTERN = re.compile("|".join(f"(?P<unit{index}>{pattern})" for index, (_, pattern) in enumerate(UNITS)))

# Rows of the cells that belong to no unit
CLOCK_TREE_ROW = "clock tree buffers"
REPAIR_ROW = "repeaters, repair and hold buffers"
PORT_ROW = "port buffers"
TIE_ROW = "tie cells"
PHYSICAL_ROW = "fillers and antenna diodes"
SHARED_ROW = "logic feeding several units"
TOP_ROW = "other top-level logic"
REPAIR_NAME = re.compile(r"(fanout|rebuffer|load_slew|max_cap|hold|handoff_repeater|eco_tap_|eco_repair_)\d+$")
PORT_NAME = re.compile(r"(input|output)\d+$")
UNNAMED_LOGIC_NAME = re.compile(r"_\d+_$|remap\d+$|eco__\d+_$")
RULES = (
    ("unit rows", "the instance name begins with the unit's hierarchy (first match in the order of the table), "
     "or the cell is unnamed logic that feeds that unit alone"),
    ("unnamed logic", "cells named by synthesis (_N_), by the timing repair (remapN) or by the ECO (eco__N_) are "
     "followed forward, through other such cells and through buffers, to the registers, clock gates, SRAMs and "
     f"output ports that they feed, and take the row of these endpoints when all lie in one unit or in '{TOP_ROW}'"),
    (SHARED_ROW, "unnamed logic whose endpoints lie in more than one row, or include output ports"),
    (TOP_ROW, "cells of no unit and no row below, such as the u_back.cfg_rdata registers"),
    (CLOCK_TREE_ROW, "buffers and inverters on a traced clock net that carry no unit name "
     "(clkbuf_*, clone_*, clk_*_root*, clk_*_delay*, the banks' u_back_u_bank_*_u_sram_u_macro_bank_* "
     "subtrees of release 1.1 and the streets' street*_* subtrees of release 1.2)"),
    (REPAIR_ROW, "fanoutN, rebufferN, load_slewN, max_capN, holdN, handoff_repeaterN, eco_tap_N, eco_repair_N"),
    (PORT_ROW, "inputN and outputN"),
    (UNITS[0][0], "every cell of a spare group (g_spare*.u_group), its tie cells, clock gate and flops included"),
    (TIE_ROW, "sg13g2_tiehi and sg13g2_tielo outside the spare groups, whatever their name"),
    (PHYSICAL_ROW, "sg13g2_fill_*, sg13g2_decap_* and sg13g2_antennanp"),
)

# Classes of the cells
CLOCK_CLASS = "clock tree"
GATED_CLASS = "gated flops"
UNGATED_CLASSES = {port: f"{port} flops" for port in CLOCK_PORTS}
LOGIC_CLASS = "combinational"
SRAM_CLASS = "SRAMs"
PHYSICAL_CLASS = "fill, antenna"
CLASSES = (CLOCK_CLASS, GATED_CLASS, *UNGATED_CLASSES.values(), LOGIC_CLASS, SRAM_CLASS, PHYSICAL_CLASS)

# Cell kinds of the library
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
INPUT_PINS = {"A", "B", "C", "D", "A1", "A2", "B1", "B2", "C1", "A_N", "B_N", "C_N", "D_N", "A0", "S", "S0", "S1",
              "CLK", "RESET_B", "SET_B", "SCD", "SCE", "GATE", "GATE_N", "TE"}
SRAM_CELL = re.compile(r"RM_IHPSG13_")
FLOP_CELL = re.compile(r"sg13g2_(s?df|dl[hl])")
GATE_CELL = re.compile(r"sg13g2_s?lgcp_")
BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate|clkbuf)")
INVERTER_CELL = re.compile(r"sg13g2_(inv|clkinv)_")
TIE_CELL = re.compile(r"sg13g2_tie(hi|lo)$")
PHYSICAL_CELL = re.compile(r"sg13g2_(fill|decap|antenna)")
FLOP_CLOCK_PINS = {"CLK", "GATE", "GATE_N"}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)(?=\s|$)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<mark>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.X | re.S)


class InputError(Exception):
    pass


def say(message):
    print(f"power-table: {message}", flush=True)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise InputError(f"netlist line {line}: unexpected character {match.group()!r}")
        yield kind, match.group(kind)


class Netlist:
    """One flat module: its ports and its instances with their pin nets."""

    def __init__(self, path):
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise InputError(f"cannot read the netlist: {error}")
        self.path = path
        self.inputs = []
        self.outputs = []
        self.names = []
        self.cells = []
        self.pins = []
        self.aliases = []
        self.module = None
        self.stream = tokens(text)
        self.look = None
        self.parse()

    def next(self):
        if self.look is not None:
            token, self.look = self.look, None
            return token
        return next(self.stream, (None, None))

    def peek(self):
        if self.look is None:
            self.look = next(self.stream, (None, None))
        return self.look

    def expect(self, value):
        kind, text = self.next()
        if text != value:
            raise InputError(f"netlist: expected '{value}' in module {self.module}, found {text!r}")

    def identifier(self):
        kind, text = self.next()
        if kind == "escaped":
            return "\\" + text
        if kind == "name":
            return text
        raise InputError(f"netlist: expected a name in module {self.module}, found {text!r}")

    def skip_statement(self):
        while True:
            kind, text = self.next()
            if text == ";":
                return
            if kind is None:
                raise InputError("netlist ends inside a statement")

    def parse(self):
        while True:
            kind, text = self.next()
            if kind is None:
                break
            if text != "module":
                raise InputError(f"netlist: expected 'module', found {text!r}")
            if self.module is not None:
                raise InputError("netlist holds more than one module, a flat netlist is needed")
            self.module = self.identifier()
            self.skip_statement()
            self.parse_body()
        if self.module is None:
            raise InputError("netlist holds no module")

    def parse_body(self):
        while True:
            kind, text = self.next()
            if kind is None:
                raise InputError(f"netlist ends inside module {self.module}")
            if text == "endmodule":
                return
            if text in ("input", "output", "inout"):
                self.parse_ports(text)
            elif text in ("wire", "tri", "supply0", "supply1", "wand", "wor"):
                self.skip_statement()
            elif text == "assign":
                self.parse_assign()
            elif kind in ("name", "escaped"):
                cell = text if kind == "name" else "\\" + text
                self.parse_instance(cell)
            else:
                raise InputError(f"netlist: unexpected {text!r} in module {self.module}")

    def parse_range(self):
        if self.peek()[1] != "[":
            return None
        self.next()
        high = int(self.next()[1])
        self.expect(":")
        low = int(self.next()[1])
        self.expect("]")
        return high, low

    def bits(self, name, bounds):
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def parse_ports(self, direction):
        bounds = self.parse_range()
        while True:
            name = self.identifier()
            nets = self.bits(name, bounds)
            if direction in ("input", "inout"):
                self.inputs.extend(nets)
            if direction in ("output", "inout"):
                self.outputs.extend(nets)
            kind, text = self.next()
            if text == ";":
                return
            if text != ",":
                raise InputError(f"netlist: unexpected {text!r} in a port declaration")

    def parse_expression(self):
        kind, text = self.peek()
        if text == "{":
            self.next()
            nets = []
            while True:
                nets.extend(self.parse_expression())
                kind, text = self.next()
                if text == "}":
                    return nets
                if text != ",":
                    raise InputError(f"netlist: unexpected {text!r} in a concatenation")
        if kind in ("constant", "number"):
            self.next()
            return [None]
        name = self.identifier()
        if name.startswith("\\") or self.peek()[1] != "[":
            return [name]
        self.next()
        high = int(self.next()[1])
        if self.peek()[1] == ":":
            self.next()
            low = int(self.next()[1])
            self.expect("]")
            return self.bits(name, (high, low))
        self.expect("]")
        return [f"{name}[{high}]"]

    def parse_assign(self):
        target = self.parse_expression()
        self.expect("=")
        source = self.parse_expression()
        self.expect(";")
        if len(target) != len(source):
            raise InputError(f"netlist: assign of {len(source)} bits to {len(target)}")
        self.aliases.extend((left, right) for left, right in zip(target, source) if left and right)

    def parse_instance(self, cell):
        if self.peek()[1] == "#":
            raise InputError(f"netlist: parameters on an instance of {cell} are not expected in a flat netlist")
        name = self.identifier()
        self.expect("(")
        pins = []
        while self.peek()[1] != ")":
            if self.next()[1] != ".":
                raise InputError(f"netlist: instance {name} connects by position")
            pin = self.identifier()
            self.expect("(")
            nets = [] if self.peek()[1] == ")" else self.parse_expression()
            self.expect(")")
            pins.append((pin, nets))
            if self.peek()[1] == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.names.append(name[1:] if name.startswith("\\") else name)
        self.cells.append(cell)
        self.pins.append(pins)


def read_power(path):
    """Rows of the per-instance power table, by instance name."""
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read the power table: {error}")
    with stream:
        first = stream.readline().rstrip("\n").split("\t")
        if first != header:
            raise InputError(f"{path}: header is {first}, expected {header}")
        for number, line in enumerate(stream, start=2):
            if not line.endswith("\n"):
                raise InputError(f"{path} line {number}: the last line is cut short: {line!r}")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path} line {number}: {len(fields)} fields, expected {len(header)}: {line.strip()!r}")
            try:
                figures = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path} line {number}: a power figure is not a number: {line.strip()!r}")
            if not all(math.isfinite(figure) for figure in figures):
                raise InputError(f"{path} line {number}: a power figure is not finite: {line.strip()!r}")
            internal, switching, leakage, total = figures
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise InputError(f"{path} line {number}: total_w is not the sum of its parts")
            if fields[0] in rows:
                raise InputError(f"{path} line {number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise InputError(f"{path} holds no instance")
    return rows


def kind_of(cell):
    if SRAM_CELL.match(cell):
        return "sram"
    if GATE_CELL.match(cell):
        return "gate"
    if FLOP_CELL.match(cell):
        return "flop"
    if BUFFER_CELL.match(cell):
        return "buffer"
    if INVERTER_CELL.match(cell):
        return "inverter"
    if TIE_CELL.match(cell):
        return "tie"
    if PHYSICAL_CELL.match(cell):
        return "physical"
    return "logic"


class Design:
    """Connectivity of the netlist, its clock trees and its rows and classes."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.kinds = [kind_of(cell) for cell in netlist.cells]
        if len(set(netlist.names)) != len(netlist.names):
            raise InputError("netlist: an instance name is used twice")
        self.connect()

    def connect(self):
        alias = {}
        for left, right in self.netlist.aliases:
            alias[left] = alias.get(right, right)

        def net_of(net):
            return alias.get(net, net)

        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.outputs = [[] for _ in self.netlist.names]
        for net in self.netlist.inputs:
            self.drivers[net_of(net)] = ("port", net)
        for net in self.netlist.outputs:
            self.loads[net_of(net)].append((None, net))

        # Join every pin to its nets by direction
        unknown = collections.Counter()
        for number, pins in enumerate(self.netlist.pins):
            cell = self.netlist.cells[number]
            for pin, nets in pins:
                output = pin in OUTPUT_PINS
                if not output and pin not in INPUT_PINS and not (self.kinds[number] == "sram" and pin.startswith(("A_", "B_"))):
                    unknown[f"{cell}.{pin}"] += 1
                    continue
                for net in nets:
                    if net is None:
                        continue
                    net = net_of(net)
                    if output:
                        if net in self.drivers:
                            raise InputError(f"netlist: net {net} has two drivers")
                        self.drivers[net] = (number, pin)
                        self.outputs[number].append(net)
                    else:
                        self.loads[net].append((number, pin))
        if unknown:
            raise InputError(f"netlist: pins of unknown direction: {', '.join(sorted(unknown))}")

    def trace_clocks(self):
        """Follow each clock port through buffers, inverters and gates down to the clock pins."""
        names = self.netlist.names
        cells = self.netlist.cells
        self.domain = {}
        self.gated = set()
        self.tree = set()
        for port in CLOCK_PORTS:
            if self.drivers.get(port) != ("port", port):
                raise InputError(f"netlist: no input port {port}")
            stack = [(port, False)]
            seen = {port}
            while stack:
                net, gated = stack.pop()
                loads = self.loads.get(net, [])
                if not loads:
                    raise InputError(f"clock {port}: net {net} has no load, so its tree cannot be traced")
                for number, pin in loads:
                    if number is None:
                        raise InputError(f"clock {port}: net {net} reaches the output port {pin}")
                    kind = self.kinds[number]
                    where = f"{cells[number]} {names[number]} pin {pin}"
                    if kind == "physical":
                        continue
                    if number in self.domain and self.domain[number] != port:
                        raise InputError(f"{where} is reached from {self.domain[number]} and from {port}")
                    if kind in ("buffer", "inverter") and pin == "A":
                        self.tree.add(number)
                        following, gated_after = self.outputs[number], gated
                    elif kind == "gate" and pin == "CLK":
                        self.tree.add(number)
                        following, gated_after = self.outputs[number], True
                    elif (kind == "flop" and pin in FLOP_CLOCK_PINS) or (kind == "sram" and pin.endswith("_CLK")):
                        following, gated_after = [], gated
                    else:
                        raise InputError(f"clock {port}: net {net} reaches {where}, which is no clock tree cell or clock pin")
                    self.domain[number] = port
                    if gated:
                        self.gated.add(number)
                    for output in following:
                        if output not in seen:
                            seen.add(output)
                            stack.append((output, gated_after))
            say(f"traced {port}: {sum(1 for value in self.domain.values() if value == port)} cells and clock pins")

        # Require a traced clock on every clock pin
        missing = []
        for number, pins in enumerate(self.netlist.pins):
            kind = self.kinds[number]
            if kind not in ("flop", "gate", "sram"):
                continue
            for pin, nets in pins:
                clock_pin = pin in FLOP_CLOCK_PINS if kind != "sram" else pin in ("A_CLK", "B_CLK")
                if clock_pin and number not in self.domain:
                    missing.append(f"{cells[number]} {names[number]} pin {pin} on {nets}")
        if missing:
            raise InputError(f"{len(missing)} clock pins are not reached from {', '.join(CLOCK_PORTS)}, "
                             f"the first: {missing[0]}")

    def classify(self):
        """Class and row of every instance."""
        names = self.netlist.names
        self.classes = []
        self.rows = []
        unnamed = []
        for number, name in enumerate(names):
            kind = self.kinds[number]
            if number in self.tree:
                group = CLOCK_CLASS
            elif kind == "flop":
                group = GATED_CLASS if number in self.gated else UNGATED_CLASSES[self.domain[number]]
            elif kind == "sram":
                group = SRAM_CLASS
            elif kind == "physical":
                group = PHYSICAL_CLASS
            else:
                group = LOGIC_CLASS
            self.classes.append(group)

            match = UNIT_PATTERN.match(name)
            if match and match.lastgroup == "unit0":
                row = UNITS[0][0]
            elif kind == "physical":
                row = PHYSICAL_ROW
            elif kind == "tie":
                row = TIE_ROW
            elif match:
                row = UNITS[int(match.lastgroup[4:])][0]
            elif number in self.tree:
                row = CLOCK_TREE_ROW
            elif REPAIR_NAME.match(name):
                row = REPAIR_ROW
            elif PORT_NAME.match(name):
                row = PORT_ROW
            elif kind in ("logic", "buffer", "inverter") and UNNAMED_LOGIC_NAME.match(name):
                row = None
                unnamed.append(number)
            else:
                row = TOP_ROW
            self.rows.append(row)
        self.attribute(unnamed)

    def attribute(self, unnamed):
        """Give unnamed logic the unit of the endpoints that its outputs reach."""
        reach = {}
        passing = {REPAIR_ROW, PORT_ROW, None}

        def endpoints(start):
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in reach and not expanded:
                    continue
                loads = self.loads.get(net, [])
                following = [output for number, _ in loads
                             if number is not None and self.rows[number] in passing
                             for output in self.outputs[number]]
                if not expanded:
                    reach[net] = None
                    stack.append((net, True))
                    stack.extend((output, False) for output in following if output not in reach)
                    continue
                labels = set()
                for number, _ in loads:
                    if number is None:
                        labels.add("ports")
                    elif self.rows[number] in passing:
                        continue
                    elif self.kinds[number] != "physical":
                        labels.add(self.rows[number])
                for output in following:
                    # A net still open here closes a loop, which adds no endpoint.
                    labels |= reach.get(output) or set()
                reach[net] = frozenset(labels)
            return reach[start]

        # Decide every cell before any row is written, so the order does not matter
        unit_names = {unit for unit, _ in UNITS} | {TOP_ROW}
        decided = []
        for number in unnamed:
            labels = set()
            for net in self.outputs[number]:
                labels |= endpoints(net)
            decided.append(next(iter(labels)) if len(labels) == 1 and labels <= unit_names else SHARED_ROW)
        counts = collections.Counter()
        for number, row in zip(unnamed, decided):
            self.rows[number] = row
            counts[row == SHARED_ROW] += 1
        say(f"unnamed logic: {counts[False]} cells placed in one row, {counts[True]} feed several or none")


def read_figures(run, grand):
    """Figures of the run's report, checked against the summed rows."""
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        say(f"no {path}, so only the rows are summed")
        return {}
    try:
        with open(path) as stream:
            figures = json.load(stream)["figures"]
        reported = float(figures["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no power figure ({error})")
    if abs(reported - grand * 1e3) > 0.005:
        raise InputError(f"the rows sum to {grand * 1e3:.3f} mW, the run reports {reported:.3f} mW")
    say(f"the run reports {reported:.2f} mW, as the rows sum")
    return figures


def match(power, netlist):
    """Fail unless both name the same instances with the same cells."""
    in_netlist = set(netlist.names)
    only_power = sorted(name for name in power if name not in in_netlist)
    only_netlist = sorted(name for name in in_netlist if name not in power)
    say(f"instances in the netlist only: {len(only_netlist)}, in the power table only: {len(only_power)}")
    if only_power:
        raise InputError(f"{len(only_power)} instances of the power table are not in the netlist, "
                         f"the first: {only_power[0]}")
    if only_netlist:
        raise InputError(f"{len(only_netlist)} instances of the netlist have no power row, "
                         f"the first: {only_netlist[0]}")
    mismatched = [name for number, name in enumerate(netlist.names) if power[name][0] != netlist.cells[number]]
    if mismatched:
        raise InputError(f"{len(mismatched)} instances have another cell in the netlist, the first: {mismatched[0]}")


def milliwatts(value):
    text = f"{value * 1e3:.2f}"
    return "0.00" if text == "-0.00" else text


def percent(value, grand):
    text = f"{100 * value / grand:.1f}"
    return "0.0" if text == "-0.0" else text


NUMBER = re.compile(r"-?[0-9.]*")


def simple_table(caption, header, body):
    """A captioned simple table, figures to the right and words to the left."""
    rows = [header] + body
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    border = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])]
        cells += [cell.rjust(width) if NUMBER.fullmatch(cell) else cell.ljust(width) for cell, width in zip(row[1:], widths[1:])]
        return ("   " + "  ".join(cells)).rstrip()

    return [f".. table:: {caption}", "", border, line(header), border, *[line(row) for row in body], border, ""]


UNIT_ROWS = [unit for unit, _ in UNITS] + [SHARED_ROW, TOP_ROW, CLOCK_TREE_ROW, REPAIR_ROW, PORT_ROW, TIE_ROW, PHYSICAL_ROW]

# Groups of the run's report that each class adds up to
REPORT_GROUPS = (
    ("clock_power_mw", (CLOCK_CLASS,)),
    ("sequential_power_mw", (GATED_CLASS, *UNGATED_CLASSES.values())),
    ("combinational_power_mw", (LOGIC_CLASS, PHYSICAL_CLASS)),
    ("macro_power_mw", (SRAM_CLASS,)),
)


class Sums:
    """Instances and power by row, by class and by both."""

    def __init__(self, power, netlist, design):
        self.by_row = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        self.by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        self.cross = collections.defaultdict(lambda: [0, 0.0])
        for number, name in enumerate(netlist.names):
            figures = (1, *power[name][1:])
            for sums in (self.by_row[design.rows[number]], self.by_class[design.classes[number]]):
                for field, value in enumerate(figures):
                    sums[field] += value
            both = self.cross[design.rows[number], design.classes[number]]
            both[0] += 1
            both[1] += figures[4]

    def check(self, power, grand):
        for title, sums in (("unit", self.by_row), ("class", self.by_class)):
            counted = sum(value[0] for value in sums.values())
            summed = sum(value[4] for value in sums.values())
            if counted != len(power) or abs(summed - grand) > 1e-9:
                raise InputError(f"the {title} table sums to {summed * 1e3:.4f} mW over {counted} instances, "
                                 f"the rows to {grand * 1e3:.4f} mW over {len(power)}")
        extra = set(self.by_row) - set(UNIT_ROWS)
        if extra:
            raise InputError(f"rows without a place in the table: {sorted(extra)}")

    def row(self, key, sums, grand):
        count, internal, switching, _, total = sums[key] if key in sums else (0, 0.0, 0.0, 0.0, 0.0)
        return [key, str(count), milliwatts(internal), milliwatts(switching), milliwatts(total),
                percent(total, grand)]


def write_report(path, title, sources, power, grand, sums, figures):
    header = ["Row", "Instances", "Internal (mW)", "Switching (mW)", "Total (mW)", "Share (%)"]
    leakage = sum(value[3] for value in sums.by_row.values())
    total_row = ["total", str(len(power)), milliwatts(sum(value[1] for value in sums.by_row.values())),
                 milliwatts(sum(value[2] for value in sums.by_row.values())), milliwatts(grand), "100.0"]
    lines = [title, "=" * len(title), ""]
    lines += [f"- {label}: ``{source}``" for label, source in sources] + [""]
    lines += [f"The {len(power)} instances draw {grand * 1e3:.2f} mW, of which leakage is {leakage * 1e3:.3f} mW. "
              "Every instance of the netlist has a power row, and every power row an instance.", ""]

    # List by unit and by class
    lines += simple_table("Power by unit", header, [sums.row(key, sums.by_row, grand) for key in UNIT_ROWS] + [total_row])
    lines += simple_table("Power by class", ["Class", *header[1:]], [sums.row(key, sums.by_class, grand) for key in CLASSES] + [total_row])

    # Cross the two in mW and in instances
    for caption, field, text in (("Power of each unit by class (mW)", 1, milliwatts),
                                 ("Instances of each unit by class", 0, str)):
        body = []
        for key in UNIT_ROWS:
            cells = [text(sums.cross[key, group][field]) if sums.cross[key, group][0] else "" for group in CLASSES]
            body.append([key, *cells, text(sums.by_row[key][4 if field else 0])])
        body.append(["total", *[text(sums.by_class[group][4 if field else 0]) for group in CLASSES],
                     text(grand if field else len(power))])
        lines += simple_table(caption, ["Row", *CLASSES, "total"], body)

    # Set the classes beside the run's own groups
    if figures:
        body = []
        for key, groups in REPORT_GROUPS:
            if key in figures:
                mine = sum(sums.by_class[group][4] for group in groups)
                body.append([key, " + ".join(groups), milliwatts(mine), f"{float(figures[key]):.2f}"])
        lines += simple_table("Classes beside the run's report", ["Report figure", "Classes", "Classes (mW)", "Report (mW)"], body)

    # State the rules
    lines += ["Rows", "----", ""]
    lines += [f"- {row}: {rule}" for row, rule in RULES]
    lines += ["", "Classes", "-------", ""]
    lines += [f"- {CLOCK_CLASS}: every buffer, inverter and clock gate on a net between {', '.join(CLOCK_PORTS)} "
              "and the clock pins of the flops and SRAMs",
              f"- {GATED_CLASS}: flops whose clock passes a clock gate",
              "- flops of each clock: the other flops, by the port that their clock comes from",
              f"- {SRAM_CLASS}: the SRAM macros",
              f"- {PHYSICAL_CLASS}: fillers and antenna diodes",
              f"- {LOGIC_CLASS}: every other cell, the buffers of data nets and the tie cells included", ""]
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def print_summary(sums, grand):
    width = max(len(name) for name in UNIT_ROWS + list(CLASSES))
    for caption, keys, table in (("unit", UNIT_ROWS, sums.by_row), ("class", CLASSES, sums.by_class)):
        print(f"{caption:<{width}} {'count':>7} {'mW':>8} {'%':>6}")
        for key in keys:
            count, _, _, _, total = table[key] if key in table else (0, 0, 0, 0, 0.0)
            print(f"{key:<{width}} {count:>7} {milliwatts(total):>8} {percent(total, grand):>6}")


def main():
    parser = argparse.ArgumentParser(description="Sum the sign-off power per instance by unit and by class.")
    parser.add_argument("run", help="output folder of the sign-off run, which holds power/instances.tsv")
    parser.add_argument("netlist", help="final netlist of the same layout")
    parser.add_argument("table", help="reStructuredText file to write")
    arguments = parser.parse_args()
    start = time.monotonic()

    try:
        # Read the power of every instance
        power_path = os.path.join(arguments.run, "power", "instances.tsv")
        say(f"reading {power_path}")
        power = read_power(power_path)
        grand = sum(row[4] for row in power.values())
        say(f"{len(power)} instances, {milliwatts(grand)} mW")
        if grand <= 0:
            raise InputError(f"the rows sum to {milliwatts(grand)} mW")
        figures = read_figures(arguments.run, grand)

        # Read the netlist and match its instances
        say(f"reading {arguments.netlist}")
        netlist = Netlist(arguments.netlist)
        say(f"module {netlist.module}: {len(netlist.names)} instances, {len(netlist.inputs)} input and "
            f"{len(netlist.outputs)} output port bits ({time.monotonic() - start:.0f} s)")
        match(power, netlist)

        # Trace the clocks and sort every instance
        design = Design(netlist)
        design.trace_clocks()
        design.classify()

        # Sum and check
        sums = Sums(power, netlist, design)
        sums.check(power, grand)
    except InputError as error:
        print(f"power-table: FAIL {error}", file=sys.stderr)
        sys.exit(1)

    # Write the tables and the summary
    write_report(arguments.table, f"Power of {netlist.module} by unit and class",
                 (("power table", power_path), ("netlist", arguments.netlist)), power, grand, sums, figures)
    say(f"wrote {arguments.table}")
    print_summary(sums, grand)
    reported = f", as the run reports" if figures else ""
    say(f"total {grand * 1e3:.2f} mW over {len(power)} instances, equal to the sum of total_w{reported} "
        f"({time.monotonic() - start:.0f} s)")


if __name__ == "__main__":
    main()
