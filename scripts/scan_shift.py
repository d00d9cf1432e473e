#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan chain trace and shift simulation of a netlist
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PERIOD = 40
SCAN_ENABLE = "scan_en"
TEST_MODE = "test_mode"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SPARE_PREFIX = "spare_"


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<other>.)
""", re.S | re.X)

SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1")


def constant_bits(text):
    size, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = ["#" + digit.replace("z", "x").replace("?", "x") for digit in digits]
    elif "x" in digits or "z" in digits:
        bits = ["#x"] * width
    else:
        number = int(digits, {"o": 8, "d": 10, "h": 16}[base])
        bits = ["#1" if (number >> index) & 1 else "#0" for index in reversed(range(width))]
    bits = (["#0"] * width + bits)[-width:]
    return bits


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.declared = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        direction, msb, lsb = self.declared.get(name, ("wire", None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def port_width(self, name):
        return len(self.bits_of(name))


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                self.fail("unexpected character %r" % match.group(), match.start())
            self.tokens.append((kind, match.group(), match.start()))
        self.index = 0

    def fail(self, message, position=None):
        if position is None:
            position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, position) + 1
        raise CheckError("%s:%d: %s" % (self.path, line, message))

    def peek(self):
        if self.index >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            self.fail("unexpected end of file")
        if expected is not None and token[1] != expected:
            self.fail("expected '%s', found '%s'" % (expected, token[1]))
        self.index += 1
        return token

    def identifier(self):
        kind, text, _ = self.take()
        if kind == "name":
            return text
        if kind == "escaped":
            body = text[1:]
            return body if SIMPLE.match(body) else text
        self.fail("expected an identifier, found '%s'" % text)

    def integer(self):
        kind, text, _ = self.take()
        if kind != "number" or "'" in text:
            self.fail("expected an integer, found '%s'" % text)
        return int(text)

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            self.take("module")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.identifier(), self.path)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, text, _ = self.peek()
            if text == "endmodule":
                self.take()
                break
            if text in DECLARATIONS:
                self.declaration(module)
            elif text == "assign":
                self.assignment(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                self.fail("unparsed statement starting with '%s'" % text)
        self.resolve(module)
        return module

    def declaration(self, module):
        direction = self.take()[1]
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        if self.peek()[1] == "signed":
            self.take()
        msb = lsb = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
        while True:
            name = self.identifier()
            previous = module.declared.get(name)
            if previous is None or previous[0] == "wire":
                module.declared[name] = (direction, msb, lsb)
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self):
        kind, text, _ = self.peek()
        if text == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.tokens[self.index + 1][1] == "{":
                count = self.integer()
                inner = self.expression()
                self.take("}")
                return ("repeat", count, inner)
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == "number":
            self.take()
            if "'" not in text:
                self.fail("unsized number '%s' in a connection" % text)
            return ("const", constant_bits(text))
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.integer()
            self.take("]")
            return ("select", name, msb, lsb)
        return ("name", name)

    def assignment(self, module):
        self.take("assign")
        while True:
            target = self.expression()
            self.take("=")
            source = self.expression()
            module.assigns.append((target, source))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                text = self.take()[1]
                depth += {"(": 1, ")": -1}.get(text, 0)
        name = self.identifier()
        self.take("(")
        connections = []
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail("positional connection on instance %s" % name)
            self.take(".")
            pin = self.identifier()
            self.take("(")
            expression = None
            if self.peek()[1] != ")":
                expression = self.expression()
            self.take(")")
            connections.append((pin, expression))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def bits(self, module, expression):
        kind = expression[0]
        if kind == "name":
            return module.bits_of(expression[1])
        if kind == "select":
            _, name, msb, lsb = expression
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        if kind == "const":
            return list(expression[1])
        if kind == "concat":
            return [bit for part in expression[1] for bit in self.bits(module, part)]
        return self.bits(module, expression[2]) * expression[1]

    def resolve(self, module):
        module.instances = [
            (cell, name, [(pin, self.bits(module, expression) if expression else [])
                          for pin, expression in connections])
            for cell, name, connections in module.instances]
        module.assigns = [(self.bits(module, target), self.bits(module, source))
                          for target, source in module.assigns]


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.kind = "logic"
        self.input = None
        self.output = None


def read_cells(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        cell = Cell(match.group(1))
        body = match.group(3)
        for direction, msb, lsb, names in re.findall(
                r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
            for pin in names.replace(" ", "").replace("\t", "").split(","):
                cell.directions[pin] = direction
                cell.widths[pin] = abs(int(msb) - int(lsb)) + 1 if msb else 1
        function = body.split("specify")[0]
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
        single = re.findall(r"^\s*(buf|not)\s*\((\w+),\s*([\w']+)\);", function, re.M)
        primitives = re.findall(r"^\s*(\w+)\s*\(", function, re.M)
        if "ihp_dff" in function:
            cell.kind = "scan" if "SCD" in cell.directions else "flop"
        elif "GCLK" in cell.directions:
            cell.kind = "gate"
        elif "ihp_latch" in function:
            cell.kind = "latch"
        elif len(primitives) == 1 and single and single[0][2] in ("1'b0", "1'b1"):
            cell.kind = "tie"
            cell.output = single[0][1]
            cell.value = "#" + single[0][2][-1]
        elif len(primitives) == 1 and single and len(inputs) == 1 and len(outputs) == 1:
            cell.kind = "buffer" if single[0][0] == "buf" else "inverter"
            cell.input, cell.output = inputs[0], outputs[0]
        cells[cell.name] = cell
    return cells


# Icarus evaluates a zero-delay clock tree in delta cycles, so a flop behind
# more buffers sees its neighbour's new Q and the chain skips a bit. The run
# copy of the models gives every flop and latch output 100 ps instead.
# Icarus 12 leaves the delayed_* nets of $setuphold undriven, so the copy
# also feeds the primitives from the pins themselves.
def delayed_models(source, target):
    with open(source) as handle:
        parts = re.split(r"(?=^module )", handle.read(), flags=re.M)
    changed = 0
    for index, part in enumerate(parts):
        function, timing = (part.split("specify", 1) + [""])[:2]
        if "specify" in part:
            timing = "specify" + timing
        function = re.sub(r"^(\s*(?!wire\b|reg\b|input\b|output\b)\w+\s*(#\(\S+\)\s*)?\(.*)$",
                          lambda line: re.sub(r"\bdelayed_(\w+)", r"\1", line.group(1)), function, flags=re.M)
        if "ihp_dff" in function or ("ihp_latch" in function and "GCLK" not in function):
            function, count = re.subn(r"\b(buf|not) \((Q|Q_N),", r"\1 #(0.1) (\2,", function)
            changed += count
        parts[index] = function + timing
    if not changed:
        raise CheckError("no flop output found to delay in %s" % source)
    with open(target, "w") as handle:
        handle.write("".join(parts))


# ----------------------------------------------------------------------------
# Flat view
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, modules, top, cells):
        self.modules = modules
        self.top = modules[top]
        self.cells = cells
        self.parent = {}
        self.names = []
        self.types = []
        self.pins = []
        self.spares = set()
        self.flatten(self.top, "")
        self.index()

    def find(self, net):
        parent = self.parent
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while net != root:
            parent[net], net = root, parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first.startswith("#"):
            first, second = second, first
        self.parent[first] = second

    def flatten(self, module, prefix):
        def scoped(bit):
            return bit if bit.startswith("#") else prefix + bit

        for target, source in module.assigns:
            if len(target) != len(source):
                raise CheckError("%s: assign of %d bits from %d bits" % (module.name, len(target), len(source)))
            for left, right in zip(target, source):
                self.union(scoped(left), scoped(right))
        for cell, name, connections in module.instances:
            child = self.modules.get(cell)
            if child is not None:
                inner = prefix + name + "/"
                for pin, bits in connections:
                    if pin not in child.declared:
                        raise CheckError("%s has no port %s (instance %s%s)" % (cell, pin, prefix, name))
                    ports = child.bits_of(pin)
                    if bits and len(bits) != len(ports):
                        raise CheckError("%s%s.%s: %d bits on a %d-bit port"
                                         % (prefix, name, pin, len(bits), len(ports)))
                    for outer, port in zip(bits, ports):
                        self.union(scoped(outer), inner + port)
                self.flatten(child, inner)
                continue
            model = self.cells.get(cell)
            if model is None:
                raise CheckError("no model for cell %s (instance %s%s)" % (cell, prefix, name))
            pins = {}
            for pin, bits in connections:
                if pin not in model.directions:
                    raise CheckError("%s has no pin %s (instance %s%s)" % (cell, pin, prefix, name))
                if bits and len(bits) != model.widths[pin]:
                    raise CheckError("%s%s.%s: %d bits on a %d-bit pin"
                                     % (prefix, name, pin, len(bits), model.widths[pin]))
                if len(bits) == 1:
                    pins[pin] = scoped(bits[0])
            if name.lstrip("\\").startswith(SPARE_PREFIX):
                self.spares.add(len(self.names))
            self.names.append(prefix + name.lstrip("\\"))
            self.types.append(model)
            self.pins.append(pins)

    def index(self):
        self.drivers = {}
        self.loads = {}
        for number, (model, pins) in enumerate(zip(self.types, self.pins)):
            for pin, net in pins.items():
                net = pins[pin] = self.find(net)
                if model.directions[pin] == "output":
                    self.drivers.setdefault(net, []).append((number, pin))
                else:
                    self.loads.setdefault(net, []).append((number, pin))
        self.input_ports = {}
        self.output_ports = {}
        self.scan_outputs = set(self.top.bits_of(SCAN_OUT))
        for port in self.top.ports:
            direction = self.top.declared[port][0]
            for bit in self.top.bits_of(port):
                net = self.find(bit)
                if direction == "input":
                    self.input_ports[net] = bit
                else:
                    self.output_ports.setdefault(net, []).append(bit)

    def net(self, number, pin):
        return self.pins[number].get(pin)

    # Source of a net through buffers, inverters and, for clocks, clock gates
    def source(self, net, through_gates=False):
        inverted = 0
        for _ in range(256):
            if net is None:
                return ("open", None, inverted)
            if net.startswith("#"):
                return ("const", net, inverted)
            if net in self.input_ports:
                return ("port", self.input_ports[net], inverted)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("open" if not drivers else "multiple", net, inverted)
            number, pin = drivers[0]
            model = self.types[number]
            if model.kind == "tie":
                return ("const", model.value, inverted)
            if model.kind in ("buffer", "inverter"):
                inverted ^= model.kind == "inverter"
                net = self.net(number, model.input)
            elif model.kind == "gate" and through_gates:
                net = self.net(number, "CLK")
            else:
                return ("cell", number, inverted)
        return ("loop", net, inverted)

    # Scan inputs, latch inputs and output ports reached through buffers
    def reach(self, net, inverted):
        found = []
        seen = set()
        stack = [(net, inverted)]
        while stack:
            net, inverted = stack.pop()
            if net is None or net in seen or net.startswith("#"):
                continue
            seen.add(net)
            for port in self.output_ports.get(net, []):
                if port in self.scan_outputs:
                    found.append(("port", port, inverted))
            for number, pin in self.loads.get(net, []):
                model = self.types[number]
                if model.kind in ("buffer", "inverter") and pin == model.input:
                    stack.append((self.net(number, model.output), inverted ^ (model.kind == "inverter")))
                elif model.kind == "scan" and pin == "SCD":
                    found.append(("scan", number, inverted))
                elif model.kind == "latch" and pin == "D":
                    found.append(("latch", number, inverted))
        return found


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.latches = []
        self.inverted = 0
        self.complete = False
        self.errors = []
        self.clock = None
        self.first_stage = ""
        self.simulated = None

    @property
    def length(self):
        return len(self.flops) if self.complete else None


def clock_of(design, number):
    model = design.types[number]
    pin = "CLK" if "CLK" in model.directions else ("GATE" if "GATE" in model.directions else "GATE_N")
    kind, name, inverted = design.source(design.net(number, pin), through_gates=True)
    if pin == "GATE_N":
        inverted ^= 1
    return (name if kind == "port" else None, inverted)


# A first stage takes its data from a register of another clock, holds a
# constant behind an asynchronous reset, or is the stage register of a
# synchronizer wrapper (u_*_sync) whose data does not come from that stage.
SYNCHRONIZER = re.compile(r"(.*sync)\.stage(\[\d+\])?_reg$")


def first_stage(design, number):
    clock = clock_of(design, number)
    kind, source, _ = design.source(design.net(number, "D"))
    if kind == "cell" and design.types[source].kind in ("flop", "scan", "latch"):
        if clock_of(design, source)[0] != clock[0]:
            return "data from %s (%s)" % (design.names[source], clock_of(design, source)[0])
    if kind == "const":
        for pin in ("RESET_B", "SET_B"):
            if pin in design.types[number].directions and design.source(design.net(number, pin))[0] != "const":
                return "reset synchronizer, constant D"
    match = SYNCHRONIZER.match(design.names[number])
    if match:
        inner = kind == "cell" and design.names[source].startswith(match.group(1) + ".stage")
        if not inner:
            return "stage register of %s" % match.group(1)
    return ""


def trace(design, clocks):
    top = design.top
    if SCAN_IN not in top.declared or SCAN_OUT not in top.declared:
        raise CheckError("%s has no %s or %s port" % (top.name, SCAN_IN, SCAN_OUT))
    inputs = top.bits_of(SCAN_IN)[::-1]
    outputs = top.bits_of(SCAN_OUT)[::-1]
    if len(inputs) != len(outputs):
        raise CheckError("%s and %s differ in width" % (SCAN_IN, SCAN_OUT))
    chained = {}
    chains = []
    for index in range(len(inputs)):
        chain = Chain(index)
        chains.append(chain)
        net = design.find(inputs[index])
        inverted = 0
        where = inputs[index]
        while True:
            found = design.reach(net, inverted)
            ends = [item for item in found if item[0] in ("scan", "port")]
            if not ends and len(found) == 1:
                ends = found
            if len(ends) != 1:
                names = [design.names[item[1]] if item[0] != "port" else item[1] for item in ends]
                chain.errors.append("%s reaches %s" % (where, ", ".join(names[:4]) if names else "no scan input"))
                break
            kind, target, inverted = ends[0]
            if kind == "port":
                if target != outputs[index]:
                    chain.errors.append("ends at %s" % target)
                else:
                    chain.complete = True
                chain.inverted = inverted
                break
            if target in chained:
                chain.errors.append("%s joins chain %d" % (design.names[target], chained[target]))
                break
            chained[target] = index
            model = design.types[target]
            if kind == "latch":
                chain.latches.append(target)
            else:
                chain.flops.append(target)
                enable = design.source(design.net(target, "SCE"))
                if enable[:2] != ("port", SCAN_ENABLE) or enable[2]:
                    chain.errors.append("SCE of %s is not %s" % (design.names[target], SCAN_ENABLE))
            where = "Q of " + design.names[target]
            net = design.net(target, "Q")
            if net is None and "Q_N" in model.directions:
                net = design.net(target, "Q_N")
                inverted ^= 1
        if chain.inverted:
            chain.errors.append("inverts between %s and %s" % (SCAN_IN, SCAN_OUT))
        domains = set(clock_of(design, number) for number in chain.flops)
        named = sorted(set(name or "?" for name, _ in domains))
        chain.clock = ",".join(named) if named else "-"
        if len(domains) > 1:
            edges = ["%s%s" % (name, "/inverted" if edge else "") for name, edge in domains]
            chain.errors.append("mixes clocks %s" % " ".join(sorted(edges)))
        for name, edge in domains:
            if name not in clocks:
                chain.errors.append("clocked from %s, not a listed clock" % (name or "logic"))
            elif edge:
                chain.errors.append("clocked on the falling edge of %s" % name)
        if chain.flops:
            chain.first_stage = first_stage(design, chain.flops[-1])
            if chain.first_stage:
                chain.errors.append("ends on a synchronizer's first stage (%s)" % chain.first_stage)

    # Spare flops are tied off and wait for a metal-only fix, so they are
    # left off the chains and excepted by name.
    unchained = [number for number, model in enumerate(design.types)
                 if model.kind == "scan" and number not in chained and number not in design.spares]
    spares = [number for number, model in enumerate(design.types)
              if model.kind == "scan" and number not in chained and number in design.spares]
    plain = [number for number, model in enumerate(design.types) if model.kind == "flop"]
    return chains, unchained, spares, plain


def segments(design, chain):
    parts = []
    for number in chain.flops:
        name = design.names[number]
        block = name.split("/")[0] if "/" in name else design.top.name
        if parts and parts[-1][0] == block:
            parts[-1][1] += 1
        else:
            parts.append([block, 1])
    return " + ".join("%d %s" % (count, block) for block, count in parts)


# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

# PRBS of x^15 + x^14 + 1, so that no shift or inversion of the sequence
# matches it over a window of 16 bits or more.
def prbs(length, offset):
    state = 0x7FFF
    bits = []
    for step in range(offset + length):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        if step >= offset:
            bits.append(str(bit))
    return "".join(bits)


def testbench(design, clocks, holds, width, cycles, path):
    top = design.top
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", "",
             "  reg clock = 1'b0;",
             "  reg [%d:0] scan_in = 0;" % (width - 1),
             "  wire [%d:0] scan_out;" % (width - 1),
             "  reg [%d:0] pattern [0:%d];" % (width - 1, cycles - 1),
             "  integer cycle;",
             "  integer response;", ""]
    connections = []
    for port in top.ports:
        direction = top.declared[port][0]
        size = top.port_width(port)
        if port in clocks:
            value = "clock"
        elif port in (SCAN_ENABLE, TEST_MODE):
            value = "1'b1"
        elif port == SCAN_IN:
            value = "scan_in"
        elif port == SCAN_OUT:
            value = "scan_out"
        elif port in holds:
            value = "%d'd%d" % (size, holds[port])
        elif direction == "input":
            value = "%d'd0" % size
        else:
            value = ""
        connections.append("    .%s(%s)" % (port, value))
    lines.append("  %s dut (" % top.name)
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines += ["",
              "  initial begin",
              "    $readmemb(\"pattern.txt\", pattern);",
              "    response = $fopen(\"response.txt\", \"w\");",
              "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
              "      scan_in = pattern[cycle];",
              "      #%d;" % (PERIOD // 2 - 1),
              "      $fdisplay(response, \"%b\", scan_out);",
              "      #1 clock = 1'b1;",
              "      #%d clock = 1'b0;" % (PERIOD // 2),
              "    end",
              "    $fclose(response);",
              "    $display(\"SCAN_SHIFT DONE\");",
              "    $finish;",
              "  end",
              "",
              "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(command, log, timeout, cwd):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise CheckError("%s timed out after %d s, log %s" % (command[0], timeout, log))
    if result.returncode:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise CheckError("%s ended with status %d, log %s\n%s"
                         % (command[0], result.returncode, log, "\n".join(tail)))


def compare(chain, stream, expected, inverted):
    cycles = len(stream)
    length = chain.length
    if length is not None and length < cycles:
        if stream[length:] == expected[:cycles - length]:
            chain.simulated = length
            return ""
    for delay in range(cycles - 16):
        if stream[delay:] == expected[:cycles - delay]:
            chain.simulated = delay
            return "shifts through in %d clocks" % delay
        if stream[delay:] == inverted[:cycles - delay]:
            chain.simulated = delay
            return "inverted, %d clocks" % delay
    begin = length if length is not None and length < cycles else max(0, cycles - 64)
    tail = stream[begin:]
    unknown = [position for position, bit in enumerate(tail) if bit not in "01"]
    if unknown:
        return "unknown at %s after %d clocks" % (SCAN_OUT, begin + unknown[0])
    if len(set(tail)) == 1:
        return "stuck at %s" % tail[0]
    if length is not None and length < cycles:
        differ = next(position for position in range(len(tail)) if tail[position] != expected[position])
        return "pattern differs after %d clocks" % (begin + differ)
    return "pattern not seen at %s" % SCAN_OUT


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of a gate-level netlist.")
    parser.add_argument("netlists", nargs="+", help="top netlist first, then the netlists of its blocks")
    parser.add_argument("--top", help="top module (default: the module no other instantiates)")
    parser.add_argument("--clock", action="append", required=True, help="clock port, driven at 40 ns")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at a value (resets); other inputs are 0")
    parser.add_argument("--kit", default=os.path.join(ROOT, "build/kit/ihp-sg13g2"))
    parser.add_argument("--work", help="build folder (default build/scan/TOP)")
    parser.add_argument("--window", type=int, default=64, help="clocks shifted beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=3600, help="simulation time limit in seconds")
    options = parser.parse_args()
    start = time.time()

    if options.window < 16:
        raise CheckError("--window must be 16 clocks or more")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError("%s not found" % tool)
    holds = {}
    for item in options.hold:
        port, _, value = item.partition("=")
        if not value.isdigit():
            raise CheckError("--hold needs PORT=VALUE, got %s" % item)
        holds[port] = int(value)

    # Netlists and models
    modules = {}
    for path in options.netlists:
        if not os.path.isfile(path):
            raise CheckError("netlist %s not found" % path)
        for module in Parser(path).modules():
            if module.name in modules:
                raise CheckError("module %s is defined in %s and %s"
                                 % (module.name, modules[module.name].path, path))
            modules[module.name] = module
    used = set(cell for module in modules.values() for cell, _, _ in module.instances)
    top = options.top or next((name for name in modules if name not in used), None)
    if top not in modules:
        raise CheckError("top module %s not found in the netlists" % top)
    for port in list(options.clock) + list(holds):
        if port not in modules[top].declared or modules[top].declared[port][0] != "input":
            raise CheckError("%s is not an input of %s" % (port, top))

    verilog = os.path.join(os.path.abspath(options.kit), "verilog")
    standard = os.path.join(verilog, "sg13g2_stdcell.v")
    if not os.path.isfile(standard):
        raise CheckError("cell models %s not found" % standard)
    cells = read_cells(standard)
    models = []
    for cell in sorted(used - set(modules) - set(cells)):
        path = os.path.join(verilog, cell + ".v")
        if not os.path.isfile(path):
            raise CheckError("no model for cell %s" % cell)
        cells.update(read_cells(path))
        cells[cell].kind = "macro"
        models.append(path)
    if models:
        behavioral = os.path.join(verilog, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
        if not os.path.isfile(behavioral):
            raise CheckError("memory model %s not found" % behavioral)
        models.append(behavioral)

    # Chains in the netlist
    design = Design(modules, top, cells)
    chains, unchained, spares, plain = trace(design, options.clock)
    width = len(chains)
    traced = time.time() - start

    # Pattern and testbench
    work = os.path.abspath(options.work or os.path.join(ROOT, "build/scan", top))
    os.makedirs(work, exist_ok=True)
    for name in ("pattern.txt", "response.txt", "scan_shift_tb.v", "cells.v", "compile.log", "sim.log",
                 "shift.vvp", "report.txt"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    known = [chain.length for chain in chains if chain.length is not None]
    longest = max(known) if known else sum(model.kind == "scan" for model in design.types)
    cycles = longest + options.window
    streams = [prbs(cycles, 3000 * index) for index in range(width)]
    with open(os.path.join(work, "pattern.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(streams[index][cycle] for index in reversed(range(width))) + "\n")
    testbench(design, options.clock, holds, width, cycles, os.path.join(work, "scan_shift_tb.v"))
    delayed_models(standard, os.path.join(work, "cells.v"))

    # Compile and run
    sources = ([os.path.join(work, "scan_shift_tb.v")] + [os.path.abspath(path) for path in options.netlists]
               + [os.path.join(work, "cells.v")] + models)
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", "shift.vvp"] + sources,
        os.path.join(work, "compile.log"), 900, work)
    compiled = time.time() - start
    run(["vvp", "-n", "shift.vvp"], os.path.join(work, "sim.log"), options.timeout, work)
    with open(os.path.join(work, "sim.log")) as handle:
        if "SCAN_SHIFT DONE" not in handle.read():
            raise CheckError("simulation ended early, log %s" % os.path.join(work, "sim.log"))
    with open(os.path.join(work, "response.txt")) as handle:
        response = [line.strip().lower() for line in handle if line.strip()]
    if len(response) != cycles or any(len(line) != width for line in response):
        raise CheckError("response.txt holds %d lines of %d clocks" % (len(response), cycles))

    # Comparison
    for chain in chains:
        stream = "".join(line[width - 1 - chain.index] for line in response)
        expected = streams[chain.index]
        inverted = expected.translate(str.maketrans("01", "10"))
        problem = compare(chain, stream, expected, inverted)
        if problem:
            chain.errors.append("simulation: " + problem)
        elif chain.length is not None and chain.simulated != chain.length:
            chain.errors.append("simulation: %d clocks against %d flops" % (chain.simulated, chain.length))

    # Report
    lines = ["Scan chains of %s (%s)" % (top, ", ".join(options.netlists)), ""]
    row = "%-6s %7s %10s %-10s %-12s %-7s %s"
    lines.append(row % ("chain", "flops", "simulated", "clock", "first stage", "result", "last flop"))
    for chain in chains:
        last = design.names[chain.flops[-1]] if chain.flops else "-"
        lines.append(row % (chain.index, len(chain.flops) if chain.complete else "-",
                            "-" if chain.simulated is None else chain.simulated, chain.clock,
                            "yes" if chain.first_stage else "no", "FAIL" if chain.errors else "pass", last))
    lines.append("")
    for chain in chains:
        lines.append("chain %d: %s" % (chain.index, segments(design, chain) or "no flops"))
        if chain.latches:
            lines.append("chain %d: %d lockup latches, counted as no clock" % (chain.index, len(chain.latches)))
        for error in chain.errors:
            lines.append("chain %d: FAIL %s" % (chain.index, error))
    failed = [chain for chain in chains if chain.errors]
    total = sum(model.kind == "scan" for model in design.types) - len(spares)
    lines.append("")
    lines.append("%d scan flops, %d on chains, %d off every chain, %d without scan"
                 % (total, total - len(unchained), len(unchained), len(plain)))
    lines.append("%d spare flops (%s*) excepted from the chains" % (len(spares), SPARE_PREFIX))
    if unchained:
        lines.append("FAIL off every chain: %s" % ", ".join(design.names[number] for number in unchained[:5]))
    if plain:
        lines.append("FAIL without scan: %s" % ", ".join(design.names[number] for number in plain[:5]))
    lines.append("%d clocks shifted, trace %.0f s, compile %.0f s, total %.0f s"
                 % (cycles, traced, compiled - traced, time.time() - start))
    passed = not failed and not unchained and not plain
    lines.append("scan-shift: %s, %d of %d chains pass" % ("PASS" if passed else "FAIL", width - len(failed), width))
    with open(os.path.join(work, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print("scan-shift: FAIL, %s" % error, file=sys.stderr)
        sys.exit(1)
    except Exception as error:
        print("scan-shift: FAIL, %s: %s" % (type(error).__name__, error), file=sys.stderr)
        raise
