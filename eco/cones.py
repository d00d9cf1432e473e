#!/usr/bin/env python3
# ==========================================================================
#  cones.py   Next-state cones of the M registers, old against new
# ==========================================================================
import argparse
import json
import re
import sys

DATA_PORT = "ahb_hwdata"
DATA_BITS = 4
REGISTER = re.compile(r"^m\[(\d+)\]_reg$")


# --------------------------------------------------------------------------
#  Liberty functions
# --------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = -1
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match and depth == 1:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                cell_depth = depth
            elif cell and re.match(r"(ff|latch|statetable)\s*\(", text):
                cell.sequential = True
            elif cell and depth == cell_depth + 1:
                match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
                if match:
                    pin = match.group(1)
                    pin_depth = depth
            if cell and pin and depth == pin_depth + 1:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match and match.group(1) == "input":
                    cell.inputs.append(pin)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match:
                    cell.outputs[pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin and depth <= pin_depth:
                pin = None
            if cell and depth <= cell_depth:
                cell = None
    for cell in cells.values():
        for function in cell.outputs.values():
            if re.search(r"\bIQN?\b", function):
                cell.sequential = True
    return cells


# Liberty expression to Python, on integers used as bit vectors
def compile_function(expression, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']|[01]", expression)
    output = []
    previous = None
    for token in tokens:
        operand = re.match(r"[A-Za-z_\d(!]", token)
        if operand and previous is not None and (re.match(r"[\w)']", previous)):
            output.append("&")
        if token == "!":
            output.append("~")
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token == "'":
            output[-1] = "~" + output[-1]
        elif token == "0":
            output.append("ZERO")
        elif token == "1":
            output.append("ONE")
        elif token in "()^":
            output.append(token)
        else:
            if token not in inputs:
                raise ValueError(f"function {expression} names {token}")
            output.append(f"pins['{token}']")
        previous = token
    code = " ".join(output)
    return eval(f"lambda pins, ZERO, ONE: ({code})")


# --------------------------------------------------------------------------
#  Gate-level netlists
# --------------------------------------------------------------------------
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


class Netlist:
    def __init__(self, path, library):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.library = library
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.aliases = {}
        body = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"assign\s+(.+?)\s*=\s*(.+?)\s*;", body):
            self.aliases[net_name(match.group(1))] = net_name(match.group(2))
        pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|rls_tracker)\s+(\\\S+|\S+)\s*\((.*?)\);",
                             re.S | re.M)
        for match in pattern.finditer(body):
            master, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins):
                net = net_name(net)
                if net:
                    connections[pin] = self.resolve(net)
            self.instances[name] = (master, connections)
            cell = library.get(master)
            for pin, net in connections.items():
                if cell and pin in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def registers(self):
        found = {}
        for name in self.instances:
            match = REGISTER.match(name)
            if match:
                found[int(match.group(1))] = name
        return dict(sorted(found.items()))

    # Combinational cone of a net back to flops, ports, ties and blocks
    def cone(self, net, stop=()):
        gates = []
        leaves = []
        seen = set()

        def visit(current):
            if current in seen:
                return
            seen.add(current)
            if current in ("1'h0", "1'b0", "1'h1", "1'b1") or current in stop:
                leaves.append(current)
                return
            source = self.driver.get(current)
            if source is None:
                leaves.append(current)
                return
            name, pin = source
            master, connections = self.instances[name]
            cell = self.library.get(master)
            if cell is None or cell.sequential:
                leaves.append(current)
                return
            for input_pin in cell.inputs:
                visit(connections[input_pin])
            gates.append((current, name, pin))

        visit(net)
        return gates, leaves

    # Bit-parallel evaluation: values holds a bit vector for every leaf
    def evaluate(self, gates, values, size, overrides=None):
        mask = (1 << size) - 1
        values = dict(values)
        for net, name, pin in gates:
            if overrides and (name, pin) in overrides:
                continue
            master, connections = self.instances[name]
            cell = self.library[master]
            pins = {}
            for input_pin in cell.inputs:
                source = connections[input_pin]
                if overrides and (name, input_pin) in overrides:
                    pins[input_pin] = overrides[(name, input_pin)]
                else:
                    pins[input_pin] = values[source]
            function = compile_cached(cell, pin)
            values[net] = function(pins, 0, mask) & mask
        return values


_compiled = {}


def compile_cached(cell, pin):
    key = (cell.name, pin)
    if key not in _compiled:
        _compiled[key] = compile_function(cell.outputs[pin], cell.inputs)
    return _compiled[key]


def leaf_patterns(leaves):
    size = 1 << len(leaves)
    values = {}
    for index, leaf in enumerate(leaves):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        length = 2 * block
        while length < size:
            pattern |= pattern << length
            length *= 2
        values[leaf] = pattern
    return values, size


def data_net(bit):
    return f"{DATA_PORT}[{bit}]"


# --------------------------------------------------------------------------
#  Next state as load and hold
# --------------------------------------------------------------------------
# The register loads a function of the data bits where its control leaves
# enable it and keeps its own output elsewhere. Every control assignment
# must be one of the two, or the split fails.
def control_leaves(netlist, register, data_nets=None):
    master, connections = netlist.instances[register]
    data = data_nets or [data_net(bit) for bit in range(DATA_BITS)]
    gates, leaves = netlist.cone(connections["D"], stop=set(data) | {connections.get("Q")})
    return [leaf for leaf in leaves if leaf not in data and leaf != connections.get("Q")
            and leaf not in ("1'h0", "1'b0", "1'h1", "1'b1")]


def next_state(netlist, register, controls=None, data_nets=None, overrides=None):
    master, connections = netlist.instances[register]
    d_net = connections["D"]
    q_net = connections.get("Q")
    data = data_nets or [data_net(bit) for bit in range(DATA_BITS)]
    gates, leaves = netlist.cone(d_net, stop=set(data) | {q_net})
    if controls is None:
        controls = control_leaves(netlist, register, data)
    order = list(data) + [q_net] + list(controls)
    values, size = leaf_patterns(order)
    for leaf in leaves:
        if leaf in ("1'h0", "1'b0"):
            values[leaf] = 0
        elif leaf in ("1'h1", "1'b1"):
            values[leaf] = (1 << size) - 1
        elif leaf not in values:
            raise ValueError(f"{register}: leaf {leaf} is neither data, Q nor control")
    values = netlist.evaluate(gates, values, size, overrides)
    d_value = values[d_net]

    # One 32-bit row of D per control assignment: data low, Q high
    row_bytes = (2 << DATA_BITS) // 8
    table = d_value.to_bytes(max(size // 8, row_bytes), "little")
    load_table = None
    enable = 0
    for control in range(1 << len(controls)):
        rows = int.from_bytes(table[control * row_bytes:(control + 1) * row_bytes], "little")
        low, high = rows & 0xFFFF, rows >> 16
        if low == 0 and high == 0xFFFF:
            continue
        if low != high:
            raise ValueError(f"{register}: next state depends on both data and Q")
        if load_table is None:
            load_table = low
        elif low != load_table:
            raise ValueError(f"{register}: loads two different functions of the data")
        enable |= 1 << control
    if load_table is None:
        raise ValueError(f"{register}: never loads")
    return {
        "d_net": d_net,
        "q_net": q_net,
        "controls": list(controls),
        "load": load_table,
        "enable": enable,
        "gates": len(gates),
    }


def table_value(rows):
    value = 0
    for index, bit in enumerate(rows):
        value |= bit << index
    return value


def data_function(bit):
    return table_value([(word >> bit) & 1 for word in range(16)])


# Stored value of M under the new rule, bit by bit
def clamped(bit):
    return table_value([((min(word, 5)) >> bit) & 1 for word in range(16)])


def describe(value):
    return "".join(str((value >> word) & 1) for word in range(16))


# --------------------------------------------------------------------------
#  Old and new synthesis
# --------------------------------------------------------------------------
def compare(arguments):
    library = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    registers = old.registers()
    if sorted(registers) != list(range(16)) or sorted(new.registers()) != list(range(16)):
        sys.exit("cones: both netlists must hold m[0]_reg to m[15]_reg")

    lines = []
    lines.append(f"{'register':<12} {'bit':>3} {'polarity':<9} {'old load':<17} {'new load':<17} "
                 f"{'rule':<17} {'gates':>9} {'controls':>8}")
    result = {}
    failures = 0
    for index, name in registers.items():
        bit = index % DATA_BITS
        controls = control_leaves(old, name)
        controls += [leaf for leaf in control_leaves(new, name) if leaf not in controls]
        before = next_state(old, name, controls)
        after = next_state(new, name, controls)
        written = data_function(bit)
        if before["load"] == written:
            polarity = "true"
        elif before["load"] == written ^ 0xFFFF:
            polarity = "inverted"
        else:
            sys.exit(f"cones: {name} of {arguments.old} does not load hwdata[{bit}]")
        rule = clamped(bit) if polarity == "true" else clamped(bit) ^ 0xFFFF
        status = "ok"
        if after["load"] != rule:
            status = "MISMATCH load"
        elif after["enable"] != before["enable"]:
            status = "MISMATCH enable"
        if status != "ok":
            failures += 1
        lines.append(f"{name:<12} {bit:>3} {polarity:<9} {describe(before['load']):<17} "
                     f"{describe(after['load']):<17} {describe(rule):<17} "
                     f"{before['gates']:>4}/{after['gates']:<4} {len(controls):>2} {status}")
        result[name] = {
            "index": index,
            "bit": bit,
            "polarity": polarity,
            "old_load": before["load"],
            "new_load": after["load"],
            "controls": controls,
            "enable": before["enable"],
            "changed": before["load"] != after["load"],
        }
    lines.append("")
    lines.append("Loads are listed for hwdata[3:0] = 0 to 15, left to right. Every register holds Q")
    lines.append("where its enable is low, and the enable is the same function of the control leaves")
    lines.append("in both netlists.")
    changed = sum(1 for entry in result.values() if entry["changed"])
    lines.append(f"{changed} of 16 next-state functions changed, {failures} differ from the rule")
    report = "\n".join(lines)
    print(report)
    with open(arguments.report, "w") as handle:
        handle.write(report + "\n")
    with open(arguments.json, "w") as handle:
        json.dump(result, handle, indent=1)
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--report", required=True)
    compare(parser.parse_args())
