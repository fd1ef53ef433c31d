#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py
# Scan chain trace and shift simulation check
# ==============================================================================

"""Trace the scan chains of a netlist, then judge the bench's shift response.

    scan_shift.py prepare --level top --netlist cc_top.v --slice-netlist cc_slice.v --out DIR
    scan_shift.py compare --out DIR --simulator verilator [--expect CASE]

prepare writes the trace, the scan_in pattern, the cell models and the file
lists into DIR. compare exits non-zero on any failure, or with --expect on any
difference from the failures that the case names.
"""

import argparse
import json
import os
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCAN_FLOP_PREFIX = "SDFH"
BUFFER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV", "CKINV")
CLOCK_GATE_PREFIX = "ICG"
# An output gate that scan_en opens in shift mode (the top's scan_out pins).
SCAN_GATE_PREFIX = "AND2"
# Lockup latch between clock branches, open while its clock is low
LOCKUP_PREFIX = "DLL"
FLOP_UDP = re.compile(r"\baltos_dff\s*\(\s*(?P<q>\w+)\s*,\s*\w+\s*,\s*(?P<clk>\w+)\s*,"
                      r"\s*(?P<d>\w+)\s*,\s*\w+\s*\)\s*;")
FLOP_CHECK_UDP = re.compile(r"[ \t]*\baltos_dff_err\s*\([^;]*\)\s*;\n?")
MIN_WINDOW = 64
SIMULATORS = ("verilator", "icarus")
PROJECT_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv",
                  "tb/models/ICGx2_ASAP7_75t_L.sv"]

LEVELS = {
    "slice": {"module": "cc_slice", "chains": 8, "clocks": ["core_clk"],
              "bench": "tb/scan/cc_slice_scan_tb.sv"},
    "top": {"module": "cc_top", "chains": 16, "clocks": ["core_clk", "fabric_clk"],
            "bench": "tb/scan/cc_top_scan_tb.sv"},
}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{};:,.=])
  | (?P<other>.)
""", re.X | re.S)


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.pin_spans = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def expand(self, atoms):
        bits = []
        for atom in atoms:
            if atom[0] == "const":
                bits.extend(("'" + value, None) for value in atom[1])
                continue
            _, name, select = atom
            if select is None and name in self.ranges:
                select = self.ranges[name]
            if select is None:
                bits.append((name, None))
            elif isinstance(select, int):
                bits.append((name, select))
            else:
                msb, lsb = select
                step = -1 if msb >= lsb else 1
                bits.extend((name, index) for index in range(msb, lsb + step, step))
        return bits


class Parser:
    def __init__(self, path):
        self.path = path
        self.text = pathlib.Path(path).read_text()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            self.tokens.append((kind, value, match.start()))
        self.position = 0

    def fail(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[self.position]

    def take(self, expected=None, kind=None):
        token = self.peek()
        if token[0] == "end":
            self.fail(token[2], "unexpected end of file")
        if expected is not None and token[1] != expected:
            self.fail(token[2], f"expected '{expected}', found '{token[1]}'")
        if kind is not None and token[0] != kind:
            self.fail(token[2], f"expected a {kind}, found '{token[1]}'")
        self.position += 1
        return token

    def number(self):
        return int(self.take(kind="number")[1])

    def select(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.number()
            self.take("]")
            return (msb, lsb)
        self.take("]")
        return msb

    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            atoms = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                atoms += self.expression()
            self.take("}")
            return atoms
        if token[0] == "number":
            self.take()
            match = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", token[1])
            if not match:
                self.fail(token[2], f"constant {token[1]} is not a binary literal")
            digits = match.group(2).replace("_", "").rjust(int(match.group(1)), "0")
            return [("const", digits.lower())]
        name = self.take(kind="name")[1]
        return [("net", name, self.select())]

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = Module(self.take(kind="name")[1])
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.take(kind="name")[1])
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                self.statement(module)
            self.take("endmodule")
            modules[module.name] = module
        return modules

    def statement(self, module):
        keyword, word, offset = self.peek()
        if word in ("input", "output", "inout", "wire"):
            self.take()
            select = self.select()
            while True:
                name = self.take(kind="name")[1]
                if select is not None:
                    module.ranges[name] = select
                if word != "wire":
                    module.directions[name] = word
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take(";")
        elif word == "assign":
            self.take()
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            module.assigns.append((left, right, offset))
        elif keyword == "name":
            master = self.take()[1]
            instance = Instance(master, self.take(kind="name")[1])
            self.take("(")
            while self.peek()[1] != ")":
                self.take(".")
                pin = self.take(kind="name")[1]
                opening = self.take("(")[2]
                atoms = [] if self.peek()[1] == ")" else self.expression()
                closing = self.take(")")[2]
                instance.pins[pin] = atoms
                instance.pin_spans[pin] = (opening, closing + 1)
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances.append(instance)
        else:
            self.fail(offset, f"unparsed statement starting with '{word}'")


def read_netlist(path):
    if not pathlib.Path(path).is_file():
        raise CheckError(f"no netlist {path}")
    parser = Parser(path)
    modules = parser.modules()
    for module in modules.values():
        for instance in module.instances:
            instance.pins = {pin: module.expand(atoms) for pin, atoms in instance.pins.items()}
        module.assigns = [(module.expand(left), module.expand(right), offset)
                          for left, right, offset in module.assigns]
        for left, right, offset in module.assigns:
            if len(left) != len(right):
                parser.fail(offset, "assign with sides of different widths")
    return parser, modules


def write_if_changed(path, text):
    """Keeps the date of an unchanged file, so that Verilator can skip a build."""
    path = pathlib.Path(path)
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

def platform_model_files():
    stdcell = pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "verilog" / "stdcell"
    files = sorted(stdcell.glob("asap7sc7p5t_*.v")) + [stdcell / "empty.v"]
    if not (stdcell / "empty.v").is_file() or len(files) < 2:
        raise CheckError(f"no ASAP7 Verilog cell models under {stdcell} (is FLOW_HOME set?)")
    return files


def module_ports(text):
    """Port names and directions of every module in a Verilog file, in order."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    found = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        order = []
        directions = {}
        direction = None
        depth = 0
        for token in re.findall(r"[A-Za-z_]\w*|\[|\]|;|\)|\(|,|[^\s\w]", match.group(2)):
            if token == "[":
                depth += 1
            elif token == "]":
                depth -= 1
            elif depth:
                continue
            elif token in ("input", "output", "inout"):
                direction = token
            elif token == ";":
                direction = None
            elif direction and re.fullmatch(r"[A-Za-z_]\w*", token) and token not in (
                    "logic", "wire", "reg", "signed", "unsigned"):
                directions[token] = direction
                order.append(token)
        found[match.group(1)] = (order, directions, match.group(2), match.group(0))
    return found


class Library:
    """The platform's cell models and the project's own models."""

    def __init__(self):
        self.platform_files = platform_model_files()
        self.platform = {}
        for path in self.platform_files:
            self.platform.update(module_ports(path.read_text()))
        self.project = {}
        for relative in PROJECT_MODELS:
            path = ROOT / relative
            if not path.is_file():
                raise CheckError(f"no model {path}")
            self.project.update(module_ports(path.read_text()))

    @staticmethod
    def platform_name(master):
        return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", master)

    def ports(self, master):
        if master in self.project:
            return self.project[master][:2]
        name = self.platform_name(master)
        if name not in self.platform:
            raise CheckError(f"no Verilog model for cell {master} ({name} is not in the platform)")
        return self.platform[name][:2]

    def is_flip_flop(self, master):
        name = self.platform_name(master)
        return master not in self.project and name in self.platform and \
            re.search(r"\baltos_dff", self.platform[name][2]) is not None

    def flop_model(self, master):
        """The platform's model of a flip-flop with its UDP register replaced
        by a nonblocking one. A UDP register changes at once, so without
        delays a flop further down the clock tree would take its neighbour's
        new value."""
        name = self.platform_name(master)
        text = self.platform[name][3]
        text = re.sub(r"\bmodule\s+" + name + r"\b", "module " + master, text, count=1)
        text = FLOP_CHECK_UDP.sub("", text)
        text, count = FLOP_UDP.subn(
            lambda match: (f"reg {match['q']}_state;\n"
                           f"\talways @(posedge {match['clk']}) {match['q']}_state <= {match['d']};\n"
                           f"\tassign {match['q']} = {match['q']}_state;"), text)
        if count != 1 or re.search(r"\baltos_", text):
            raise CheckError(f"{name}: the platform model has a register that cannot be rewritten")
        return text

    def wrappers(self, masters):
        lines = ["`timescale 1ns / 1ps", ""]
        for master in sorted(masters):
            if master in self.project:
                continue
            if self.is_flip_flop(master):
                lines += [self.flop_model(master), ""]
                continue
            order, directions = self.ports(master)
            target = self.platform_name(master)
            if target == master:
                continue
            lines.append(f"module {master} ({', '.join(order)});")
            for port in order:
                lines.append(f"  {directions[port]} {port};")
            connections = ", ".join(f".{port}({port})" for port in order)
            lines.append(f"  {target} u_cell ({connections});")
            lines.append("endmodule")
            lines.append("")
        return "\n".join(lines)


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

class Design:
    """The driver of every net of one netlist module."""

    def __init__(self, module, library, submodules):
        self.module = module
        self.library = library
        self.submodules = submodules
        self.drivers = {}
        self.instances = {instance.name: instance for instance in module.instances}
        for name, direction in module.directions.items():
            if direction == "input":
                for bit in module.expand([("net", name, None)]):
                    self.drivers[bit] = ("port", bit)
        for left, right, _ in module.assigns:
            for target, source in zip(left, right):
                self.add_driver(target, ("assign", source))
        for instance in module.instances:
            directions = self.pin_directions(instance.master)
            for pin, bits in instance.pins.items():
                if pin not in directions:
                    raise CheckError(f"{module.name}: {instance.name} connects {pin}, "
                                     f"which {instance.master} does not have")
                if directions[pin] != "output":
                    continue
                for index, bit in enumerate(bits):
                    self.add_driver(bit, ("pin", instance, pin, self.pin_bit(instance, pin, index)))

    def pin_directions(self, master):
        if master in self.submodules:
            return self.submodules[master].directions
        return self.library.ports(master)[1]

    def pin_bit(self, instance, pin, index):
        """The port index of the index-th bit (MSB first) of a bus pin."""
        if instance.master not in self.submodules:
            return None
        select = self.submodules[instance.master].ranges.get(pin)
        if select is None:
            return None
        msb, lsb = select
        return msb - index if msb >= lsb else msb + index

    def pin_net(self, instance, pin, port_index=None):
        bits = instance.pins.get(pin, [])
        if port_index is not None:
            msb, lsb = self.submodules[instance.master].ranges[pin]
            position = msb - port_index if msb >= lsb else port_index - msb
            bits = bits[position:position + 1]
        if len(bits) != 1:
            return None
        return bits[0]

    def add_driver(self, bit, driver):
        if bit[0].startswith("'"):
            raise CheckError(f"{self.module.name}: a constant is driven")
        if bit in self.drivers:
            raise CheckError(f"{self.module.name}: net {bit_name(bit)} has more than one driver")
        self.drivers[bit] = driver

    def buffered_port(self, bit):
        """The input port that drives a net through non-inverting buffers
        only, or None."""
        seen = set()
        while bit not in seen:
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                return None
            if driver[0] == "port":
                return bit_name(driver[1])
            if driver[0] == "assign":
                bit = driver[1]
                continue
            instance = driver[1]
            if not instance.master.startswith(BUFFER_PREFIXES):
                return None
            bit = self.pin_net(instance, "A")
            if bit is None:
                return None
        return None

    def clock_source(self, bit, memo):
        """The input port that a clock net comes from, or None."""
        seen = []
        while bit not in memo:
            if bit in seen:
                source = None
                break
            seen.append(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                source = None
                break
            if driver[0] == "port":
                source = bit_name(driver[1])
                break
            if driver[0] == "assign":
                bit = driver[1]
                continue
            instance = driver[1]
            master = instance.master
            if master.startswith(BUFFER_PREFIXES + INVERTER_PREFIXES):
                next_bit = self.pin_net(instance, "A")
            elif master.startswith(CLOCK_GATE_PREFIX):
                next_bit = self.pin_net(instance, "CLK")
            else:
                next_bit = None
            if next_bit is None:
                source = None
                break
            bit = next_bit
        else:
            source = memo[bit]
        for visited in seen:
            memo[visited] = source
        return source

    def clock_branch(self, bit, memo):
        """The clock gate or input port at the head of a clock net's branch,
        as (name, inversions) through buffers and inverters, or (None, 0)."""
        if bit in memo:
            return memo[bit]
        start = bit
        inversions = 0
        root = None
        seen = set()
        while bit not in seen:
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                break
            if driver[0] == "port":
                root = bit_name(driver[1])
                break
            if driver[0] == "assign":
                bit = driver[1]
                continue
            instance = driver[1]
            if instance.master.startswith(CLOCK_GATE_PREFIX):
                root = instance.name
                break
            if not instance.master.startswith(BUFFER_PREFIXES + INVERTER_PREFIXES):
                break
            if instance.master.startswith(INVERTER_PREFIXES):
                inversions += 1
            bit = self.pin_net(instance, "A")
            if bit is None:
                break
        memo[start] = (root, inversions % 2)
        return memo[start]


def undriven_loads(design):
    """Nets that feed an input pin and have no driver, with one load each."""
    nets = {}
    for instance in design.module.instances:
        directions = design.pin_directions(instance.master)
        for pin, bits in instance.pins.items():
            if directions[pin] != "input":
                continue
            for bit in bits:
                if not bit[0].startswith("'") and bit not in design.drivers:
                    nets.setdefault(bit, f"{instance.name}/{pin}")
    return nets


def undriven_note(design):
    nets = undriven_loads(design)
    if not nets:
        return []
    examples = ", ".join(f"{bit_name(bit)} to {load}" for bit, load in list(nets.items())[:3])
    return [f"{design.module.name}: {len(nets)} nets with loads have no driver ({examples}). "
            f"The shift does not use them, since every SE is high."]


class Trace:
    def __init__(self, chain):
        self.chain = chain
        self.complete = False
        self.flops = []
        self.inverters = 0
        self.parity = 0
        self.length = 0
        self.slice_chains = []
        self.domains = set()
        self.latches = []
        self.lockups = []
        self.unlatched = 0
        self.lockup_problems = []
        self.problem = None


def branch_text(branch):
    root, inverted = branch
    if root is None:
        return "no clock gate or port"
    return f"{root} inverted" if inverted else root


def check_hop(trace, below, latch, above):
    """Judges the hop from a flop or slice chain into the top flop after it.
    A lockup latch on the hop must be clocked from the launching side's
    branch, with the same polarity. A hop between branches without a latch
    is only counted."""
    if below is None or below[0] != "flop":
        return
    if latch is not None:
        instance, branch = latch
        trace.lockups.append((instance.name, above[1], below[1]))
        if branch[0] is None or branch != above[2]:
            trace.lockup_problems.append(f"{instance.name} is clocked from {branch_text(branch)}, "
                                         f"the {above[0]} {above[1]} ahead of it from {branch_text(above[2])}")
    elif above[0] == "slice" or above[2] != below[2]:
        trace.unlatched += 1


def trace_chain(design, chain, slice_traces=None, clock_memo=None, branch_memo=None):
    """Follows scan_out[chain] back to scan_in[chain] through flops, buffers,
    inverters, lockup latches, an AND gate opened by scan_en and, at the top,
    slice chains."""
    trace = Trace(chain)
    bit = ("scan_out", chain)
    seen = set()
    branch_memo = {} if branch_memo is None else branch_memo
    # The element last met on the way back (kind, name, clock branch), and a
    # lockup latch met since then
    below = None
    latch = None
    while True:
        if bit in seen:
            trace.problem = f"the chain loops at net {bit_name(bit)}"
            return trace
        seen.add(bit)
        driver = design.drivers.get(bit)
        if driver is None:
            trace.problem = f"net {bit_name(bit)} has no driver, {trace.length} flops from scan_out"
            return trace
        if driver[0] == "port":
            if bit != ("scan_in", chain):
                trace.problem = f"the chain starts at port {bit_name(bit)}"
                return trace
            if latch is not None:
                trace.problem = f"lockup latch {latch[0].name} is not between two flops"
                return trace
            break
        if driver[0] == "assign":
            bit = driver[1]
            continue
        _, instance, pin, port_index = driver
        master = instance.master
        is_flop = master.startswith(SCAN_FLOP_PREFIX) and pin == "QN"
        is_slice = slice_traces is not None and master in design.submodules \
            and pin == "scan_out" and port_index is not None
        is_buffer = master.startswith(BUFFER_PREFIXES + INVERTER_PREFIXES)
        if latch is not None and not (is_flop or is_slice or is_buffer):
            trace.problem = f"lockup latch {latch[0].name} is not between two flops"
            return trace
        if is_flop:
            clock = design.pin_net(instance, "CLK")
            above = ("flop", instance.name, design.clock_branch(clock, branch_memo) if clock else (None, 0))
            check_hop(trace, below, latch, above)
            below, latch = above, None
            trace.flops.append(instance.name)
            trace.length += 1
            trace.parity ^= 1
            trace.domains.add(design.clock_source(clock, clock_memo) if clock else None)
            next_bit = design.pin_net(instance, "SI")
            if next_bit is None:
                trace.problem = (f"SI of {instance.name} is not connected, "
                                 f"{trace.length} flops from scan_out")
                return trace
        elif master.startswith(LOCKUP_PREFIX) and pin == "Q":
            if below is None or below[0] != "flop":
                trace.problem = f"lockup latch {instance.name} is not between two flops"
                return trace
            clock = design.pin_net(instance, "CLK")
            latch = (instance, design.clock_branch(clock, branch_memo) if clock else (None, 0))
            trace.latches.append(instance.name)
            next_bit = design.pin_net(instance, "D")
            if next_bit is None:
                trace.problem = f"D of {instance.name} is not connected, {trace.length} flops from scan_out"
                return trace
        elif is_buffer:
            if master.startswith(INVERTER_PREFIXES):
                trace.inverters += 1
                trace.parity ^= 1
            next_bit = design.pin_net(instance, "A")
            if next_bit is None:
                trace.problem = f"input of {instance.name} is not connected"
                return trace
        elif master.startswith(SCAN_GATE_PREFIX) and pin == "Y":
            # One input must be scan_en through buffers, the other carries
            # the chain.
            inputs = [design.pin_net(instance, name) for name in ("A", "B")]
            enabled = [bit_in is not None and design.buffered_port(bit_in) == "scan_en"
                       for bit_in in inputs]
            if enabled.count(True) != 1 or None in inputs:
                trace.problem = (f"{instance.name} ({master}) does not take scan_en "
                                 f"on exactly one input")
                return trace
            below = ("gate", instance.name, None)
            next_bit = inputs[enabled.index(False)]
        elif is_slice:
            inner = slice_traces[port_index]
            trace.slice_chains.append((instance.name, port_index))
            if not inner.complete:
                trace.problem = f"passes through {instance.name} chain {port_index}, which is broken"
                return trace
            clock = design.pin_net(instance, "core_clk")
            above = ("slice", instance.name, design.clock_branch(clock, branch_memo) if clock else (None, 0))
            check_hop(trace, below, latch, above)
            below, latch = above, None
            trace.length += inner.length
            trace.parity ^= inner.parity
            trace.domains.add(design.clock_source(clock, clock_memo) if clock else None)
            next_bit = design.pin_net(instance, "scan_in", port_index)
            if next_bit is None:
                trace.problem = f"scan_in[{port_index}] of {instance.name} is not connected"
                return trace
        else:
            trace.problem = f"the chain passes through {master} {instance.name} pin {pin}"
            return trace
        bit = next_bit
    trace.flops.reverse()
    trace.slice_chains.reverse()
    trace.latches.reverse()
    trace.lockups.reverse()
    trace.complete = True
    return trace


def check_level(design, chains, clocks, slice_traces=None, label=""):
    """Traces every chain of one netlist and returns the traces and failures."""
    failures = []
    clock_memo = {}
    branch_memo = {}
    traces = [trace_chain(design, chain, slice_traces, clock_memo, branch_memo) for chain in range(chains)]
    where = (label + " ").lstrip()
    for trace in traces:
        if trace.problem:
            failures.append(("trace", f"{where}chain {trace.chain}", trace.problem))
        for problem in trace.lockup_problems:
            failures.append(("lockup", f"{where}chain {trace.chain}", problem))

    # Flops on no chain
    on_chain = {}
    for trace in traces:
        for name in trace.flops:
            if name in on_chain:
                failures.append(("trace", f"{where}chain {trace.chain}",
                                 f"{name} is also on chain {on_chain[name]}"))
            on_chain[name] = trace.chain
    flops = [instance for instance in design.module.instances
             if design.library.is_flip_flop(instance.master)]
    missing = [instance for instance in flops if instance.name not in on_chain]
    if missing:
        names = ", ".join(instance.name for instance in missing[:5])
        failures.append(("no-chain", label.strip(),
                         f"{len(missing)} of {len(flops)} flops are on no chain ({names}"
                         f"{', ...' if len(missing) > 5 else ''})"))
    latched = {name for trace in traces for name in trace.latches}
    latches = [instance for instance in design.module.instances if instance.master.startswith(LOCKUP_PREFIX)]
    stray = [instance for instance in latches if instance.name not in latched]
    if stray:
        names = ", ".join(instance.name for instance in stray[:5])
        failures.append(("no-chain", label.strip(),
                         f"{len(stray)} of {len(latches)} lockup latches are on no chain ({names}"
                         f"{', ...' if len(stray) > 5 else ''})"))
    not_scan = [instance for instance in flops if not instance.master.startswith(SCAN_FLOP_PREFIX)]
    if not_scan:
        failures.append(("no-chain", label.strip(),
                         f"{len(not_scan)} flops are not {SCAN_FLOP_PREFIX} scan flops "
                         f"({not_scan[0].name} is {not_scan[0].master})"))

    # Clock domains
    for trace in traces:
        unknown = [domain for domain in trace.domains if domain not in clocks]
        if unknown:
            failures.append(("domain", f"{where}chain {trace.chain}",
                             f"flops clocked from {sorted(map(str, unknown))}, not from a clock port"))
    return traces, failures, len(flops)


def check_top_plan(traces, slice_instances, failures):
    """Spec 10.3: chain 15 holds fabric_clk flops only, chains 0 to 14 hold
    core_clk flops and the slice chains 4c..4c+3 or 44+5(c-11)..48+5(c-11)."""
    used = {}
    for trace in traces:
        domains = sorted(str(domain) for domain in trace.domains)
        wanted = "fabric_clk" if trace.chain == 15 else "core_clk"
        if trace.domains - {wanted}:
            failures.append(("domain", f"chain {trace.chain}",
                             f"holds {' and '.join(domains)} flops, where only {wanted} is allowed"))
        if trace.chain < 11:
            planned = list(range(4 * trace.chain, 4 * trace.chain + 4))
        elif trace.chain < 15:
            first = 44 + 5 * (trace.chain - 11)
            planned = list(range(first, first + 5))
        else:
            planned = []
        found = []
        for instance, index in trace.slice_chains:
            match = re.fullmatch(r"u_slice(\d+)", instance)
            number = 8 * int(match.group(1)) + index if match else None
            found.append(number)
            used[(instance, index)] = trace.chain
        if trace.complete and (None in found or sorted(found) != planned):
            failures.append(("plan", f"chain {trace.chain}",
                             f"holds slice chains {found}, the plan gives {planned}"))
    for instance in slice_instances:
        for index in range(8):
            if (instance, index) not in used:
                failures.append(("no-chain", "", f"{instance} chain {index} is on no top chain"))


# ------------------------------------------------------------------------------
# prepare
# ------------------------------------------------------------------------------

def prepare(arguments):
    level = LEVELS[arguments.level]
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ["chains.json", "stimulus.txt"] + [f"{kind}_{simulator}.txt" for kind in ("response", "result")
                                                    for simulator in SIMULATORS]:
        (out / stale).unlink(missing_ok=True)
    library = Library()

    _, modules = read_netlist(arguments.netlist)
    netlists = [arguments.netlist]
    if level["module"] not in modules:
        raise CheckError(f"{arguments.netlist} has no module {level['module']}")
    submodules = {}
    failures = []
    notes = []
    slice_traces = None
    if arguments.level == "top":
        if not arguments.slice_netlist:
            raise CheckError("the top needs --slice-netlist")
        _, slice_modules = read_netlist(arguments.slice_netlist)
        if "cc_slice" not in slice_modules:
            raise CheckError(f"{arguments.slice_netlist} has no module cc_slice")
        if "cc_slice" in modules:
            raise CheckError(f"{arguments.netlist} defines cc_slice itself")
        netlists.append(arguments.slice_netlist)
        submodules["cc_slice"] = slice_modules["cc_slice"]
        slice_design = Design(slice_modules["cc_slice"], library, {})
        slice_traces, slice_failures, slice_flops = check_level(
            slice_design, LEVELS["slice"]["chains"], ["core_clk"], label="cc_slice")
        failures += slice_failures
        notes += undriven_note(slice_design)

    design = Design(modules[level["module"]], library, submodules)
    traces, level_failures, flops = check_level(design, level["chains"], level["clocks"], slice_traces)
    failures += level_failures
    notes += undriven_note(design)
    slice_instances = [instance.name for instance in design.module.instances
                       if instance.master == "cc_slice"]
    if arguments.level == "top":
        if len(slice_instances) != 8:
            failures.append(("plan", "", f"{len(slice_instances)} cc_slice instances, 8 planned"))
        check_top_plan(traces, slice_instances, failures)
        flops += slice_flops * len(slice_instances)

    # Stimulus
    longest = max([trace.length for trace in traces] + [1])
    cycles = longest + max(longest, 4 * MIN_WINDOW)
    generator = random.Random(arguments.seed)
    width = level["chains"]
    with open(out / "stimulus.txt", "w") as stream:
        for _ in range(cycles):
            stream.write(format(generator.getrandbits(width), f"0{width}b") + "\n")

    # Cell wrappers and sources
    masters = {instance.master for instance in design.module.instances}
    for module in submodules.values():
        masters |= {instance.master for instance in module.instances}
    masters -= set(submodules)
    write_if_changed(out / "cells.v", library.wrappers(masters))
    # The top builds each cc_slice as a Verilator hierarchy block. Flat, the
    # slices' logic stays live behind their scan_en ports and the build takes
    # far longer than the simulation.
    options = []
    if submodules:
        hierarchy = out / "hierarchy.vlt"
        write_if_changed(hierarchy, "`verilator_config\n" + "".join(
            f'hier_block -module "{name}"\n' for name in sorted(submodules)))
        options += ["--hierarchical", os.path.abspath(hierarchy)]
    write_if_changed(out / "verilator.f", "".join(option + "\n" for option in options))
    sources = [str(path) for path in library.platform_files]
    sources += [str(ROOT / path) for path in PROJECT_MODELS]
    sources += [os.path.abspath(out / "cells.v")] + [os.path.abspath(path) for path in netlists]
    sources.append(str(ROOT / level["bench"]))
    write_if_changed(out / "sources.f", "\n".join(sources) + "\n")

    result = {
        "level": arguments.level,
        "netlists": [str(path) for path in netlists],
        "chains": [{"chain": trace.chain, "complete": trace.complete, "length": trace.length,
                    "parity": trace.parity, "inverters": trace.inverters,
                    "latches": len(trace.latches), "unlatched": trace.unlatched,
                    "domains": sorted(str(domain) for domain in trace.domains),
                    "slice_chains": [f"{name}.{index}" for name, index in trace.slice_chains]}
                   for trace in traces],
        "flops": flops,
        "cycles": cycles,
        "seed": arguments.seed,
        "failures": failures,
        "notes": notes,
    }
    (out / "chains.json").write_text(json.dumps(result, indent=1) + "\n")
    print(f"scan_shift: {arguments.level}: {flops} flops, {len(traces)} chains traced, "
          f"{len(failures)} structural failures, {cycles} shift cycles")
    return 0


# ------------------------------------------------------------------------------
# compare
# ------------------------------------------------------------------------------

def read_response(path, cycles, width):
    if not path.is_file():
        raise CheckError(f"no response {path}: the simulation did not run to its end")
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != f"done {cycles}":
        raise CheckError(f"{path}: the last line is not 'done {cycles}'")
    vectors = lines[:-1]
    if len(vectors) != cycles:
        raise CheckError(f"{path}: {len(vectors)} vectors for {cycles} cycles")
    for number, vector in enumerate(vectors, 1):
        if len(vector) != width or not re.fullmatch(r"[01xXzZ]+", vector):
            raise CheckError(f"{path}:{number}: unparsed vector {vector!r}")
    return vectors


def measured_length(stimulus_bits, response_bits, cycles):
    """The shortest delay d, with its polarity, at which every response bit
    from cycle d on repeats the stimulus d cycles earlier."""
    known = 0
    value = 0
    for cycle, bit in enumerate(response_bits):
        if bit in "01":
            known |= 1 << cycle
            value |= int(bit) << cycle
    stimulus = 0
    for cycle, bit in enumerate(stimulus_bits):
        stimulus |= int(bit) << cycle
    for delay in range(0, cycles - MIN_WINDOW + 1):
        window = (1 << (cycles - delay)) - 1
        if ((known >> delay) & window) != window:
            continue
        difference = ((value >> delay) ^ stimulus) & window
        if difference == 0:
            return delay, 0
        if difference == window:
            return delay, 1
    return None, None


def compare(arguments):
    out = pathlib.Path(arguments.out)
    trace_path = out / "chains.json"
    if not trace_path.is_file():
        raise CheckError(f"no {trace_path}: run prepare first")
    result = json.loads(trace_path.read_text())
    cycles = result["cycles"]
    width = len(result["chains"])
    stimulus = [line for line in (out / "stimulus.txt").read_text().split("\n") if line]
    if len(stimulus) != cycles:
        raise CheckError(f"{out / 'stimulus.txt'}: {len(stimulus)} vectors for {cycles} cycles")
    response = read_response(out / f"response_{arguments.simulator}.txt", cycles, width)
    failures = [tuple(failure) for failure in result["failures"]]

    rows = []
    for chain in result["chains"]:
        index = chain["chain"]
        column = width - 1 - index
        sent = [vector[column] for vector in stimulus]
        seen = [vector[column] for vector in response]
        length = chain["length"]
        wrong = unknown = 0
        first_wrong = first_unknown = None
        for cycle in range(length, cycles):
            expected = str(int(sent[cycle - length]) ^ chain["parity"])
            if seen[cycle] not in "01":
                unknown += 1
                first_unknown = first_unknown or f"cycle {cycle}, {seen[cycle]}"
            elif seen[cycle] != expected:
                wrong += 1
                first_wrong = first_wrong or f"cycle {cycle}, expected {expected}"
        compared = max(cycles - length, 0)
        delay, _ = measured_length(sent, seen, cycles)
        traced = f"{length} flops traced" + ("" if chain["complete"] else " up to the break")
        where = f"chain {index}"
        if wrong:
            failures.append(("wrong-bit", where, f"{wrong} of {compared} bits wrong, first at {first_wrong}"))
        if unknown:
            failures.append(("unknown-bit", where, f"{unknown} of {compared} bits unknown, "
                                                   f"first at {first_unknown}"))
        if delay is None:
            failures.append(("length", where, f"no shift delay repeats the pattern, {traced}"))
        elif delay != length or not chain["complete"]:
            failures.append(("length", where, f"the pattern comes out after {delay} cycles, {traced}"))
        rows.append((index, length, "-" if delay is None else delay, chain["parity"],
                     ",".join(chain["domains"]) or "-", chain["latches"], chain["unlatched"],
                     compared, wrong, unknown, "complete" if chain["complete"] else "broken"))

    lines = [f"Scan shift of {result['level']} in {arguments.simulator}: {', '.join(result['netlists'])}",
             f"{result['flops']} flops, {cycles} shift cycles, pattern seed {result['seed']}", ""]
    row_format = "{:>5} {:>6} {:>6} {:>8} {:<20} {:>7} {:>9} {:>8} {:>6} {:>7}  {}"
    lines.append(row_format.format("chain", "flops", "delay", "inverted", "clock", "latches",
                                   "unlatched", "compared", "wrong", "unknown", "trace"))
    for row in rows:
        lines.append(row_format.format(*map(str, row)))
    lines.append("")
    lines += [f"note: {note}" for note in result["notes"]]
    for kind, where, message in failures:
        lines.append(f"FAIL {kind} {where}: {message}" if where else f"FAIL {kind}: {message}")

    status = 0
    if arguments.expect:
        expected = read_case_expectations(arguments.expect, arguments.simulator)
        found = {(kind, where) for kind, where, _ in failures}
        missed = sorted(expected - found)
        extra = sorted(found - expected)
        for kind, where in missed:
            lines.append(f"expected failure not seen: {kind} {where}".rstrip())
        for kind, where in extra:
            lines.append(f"failure not expected: {kind} {where}".rstrip())
        if missed or extra:
            lines.append(f"SCAN FAIL: {arguments.expect} did not fail as expected")
            status = 1
        else:
            lines.append(f"SCAN EXPECTED FAIL: {arguments.expect} failed as expected")
    elif failures:
        lines.append(f"SCAN FAIL: {len(failures)} failures")
        status = 1
    else:
        lines.append(f"SCAN PASS: {width} chains, {result['flops']} flops")
    text = "\n".join(lines) + "\n"
    (out / f"result_{arguments.simulator}.txt").write_text(text)
    print(text, end="")
    return status


def read_case_expectations(path, simulator):
    """Failures that a case expects, as (kind, where). A line that names a
    simulator after 'expect' holds for that simulator only."""
    expected = set()
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] in ("level", "cut", "move", "ungate", "reclock"):
            continue
        if words[0] != "expect" or len(words) < 2:
            raise CheckError(f"{path}:{number}: unparsed line")
        if words[1] in SIMULATORS:
            if len(words) < 3:
                raise CheckError(f"{path}:{number}: unparsed line")
            if words[1] != simulator:
                continue
            words = words[1:]
        expected.add((words[1], " ".join(words[2:])))
    if not expected:
        raise CheckError(f"{path}: no 'expect' line")
    return expected


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    prepare_parser.add_argument("--netlist", required=True)
    prepare_parser.add_argument("--slice-netlist")
    prepare_parser.add_argument("--out", required=True)
    prepare_parser.add_argument("--seed", type=int, default=1)
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--out", required=True)
    compare_parser.add_argument("--simulator", choices=SIMULATORS, required=True)
    compare_parser.add_argument("--expect")
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else compare(arguments)
    except CheckError as error:
        print(f"scan_shift: {error}", file=sys.stderr)
        print("SCAN FAIL: check could not run")
        return 2


if __name__ == "__main__":
    sys.exit(main())
