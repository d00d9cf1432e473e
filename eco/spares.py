#!/usr/bin/env python3
# ==========================================================================
#  spares.py   Spare cluster choice, gate mapping and layout check
# ==========================================================================
import argparse
import itertools
import json
import re
import sys

import cones

SPARE = re.compile(r"^(spare_\d+)_(.+)_(\d+)$")
WORDS = 1 << cones.DATA_BITS
FULL = (1 << WORDS) - 1


def read_places(path):
    places = {}
    with open(path) as handle:
        for line in handle:
            name, master, x, y = line.split()
            places[name] = (master, float(x), float(y))
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def data_nets():
    return [cones.data_net(bit) for bit in range(cones.DATA_BITS)]


# Function of a net over the four data bits, or None where it depends on more
def data_function(netlist, net):
    gates, leaves = netlist.cone(net, stop=set(data_nets()))
    if any(leaf not in data_nets() for leaf in leaves):
        return None
    values, size = cones.leaf_patterns(data_nets())
    return netlist.evaluate(gates, values, size)[net] if gates else values[net]


def read_layers(path):
    layers = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                layers[words[0]] = set(words[1:])
    return layers


# Nets that carry a data bit or its inverse, through buffers and inverters
def literal_nets(netlist):
    found = {}
    frontier = data_nets()
    while frontier:
        following = []
        for net in frontier:
            function = data_function(netlist, net)
            if function is None or net in found:
                continue
            found[net] = function
            for name, pin in netlist.loads.get(net, []):
                master, connections = netlist.instances[name]
                cell = netlist.library.get(master)
                if cell and not cell.sequential and len(cell.inputs) == 1:
                    following.extend(connections.get(output) for output in cell.outputs)
        frontier = [net for net in following if net]
    return found


# --------------------------------------------------------------------------
#  Pin that takes the new function
# --------------------------------------------------------------------------
# Every input pin of the cone is tried from the D pin backwards. The value
# that the pin must carry for the new next state is worked out for every
# leaf assignment, and the first pin whose value is a function of the data
# bits alone is taken.
def rewire_pin(netlist, register, entry):
    master, connections = netlist.instances[register]
    d_net, q_net = connections["D"], connections["Q"]
    controls = cones.control_leaves(netlist, register)
    state = cones.next_state(netlist, register, controls)
    order = data_nets() + [q_net] + controls
    values, size = cones.leaf_patterns(order)
    mask = (1 << size) - 1
    gates = netlist.cone(d_net, stop=set(data_nets()) | {q_net})[0]

    # Required D: the new load where enabled, Q elsewhere
    row_bytes = (2 * WORDS) // 8
    rule = entry["new_load"]
    rule_row = (rule | (rule << WORDS)).to_bytes(row_bytes, "little")
    rows_enabled = []
    rows_loaded = []
    for control in range(1 << len(controls)):
        if (state["enable"] >> control) & 1:
            rows_enabled.append(b"\xff" * row_bytes)
            rows_loaded.append(rule_row)
        else:
            rows_enabled.append(bytes(row_bytes))
            rows_loaded.append(bytes(row_bytes))
    enabled = int.from_bytes(b"".join(rows_enabled), "little")
    loaded = int.from_bytes(b"".join(rows_loaded), "little")
    required = (enabled & loaded) | (~enabled & mask & values[q_net])

    word_masks = []
    for word in range(WORDS):
        pattern = mask
        for bit, net in enumerate(data_nets()):
            pattern &= values[net] if (word >> bit) & 1 else ~values[net] & mask
        word_masks.append(pattern)

    for net, name, pin in reversed(gates):
        cell = netlist.library[netlist.instances[name][0]]
        for input_pin in cell.inputs:
            low = netlist.evaluate(gates, values, size, {(name, input_pin): 0})[d_net]
            high = netlist.evaluate(gates, values, size, {(name, input_pin): mask})[d_net]
            good_low = ~(low ^ required) & mask
            good_high = ~(high ^ required) & mask
            if good_low | good_high != mask:
                continue
            # Each data word must fix the pin to one value, the same for
            # every other leaf.
            must_high = good_high & ~good_low
            must_low = good_low & ~good_high
            function = 0
            fixed = 0
            for word in range(WORDS):
                high_here = must_high & word_masks[word]
                low_here = must_low & word_masks[word]
                if high_here and not low_here:
                    function |= 1 << word
                    fixed += 1
                elif low_here and not high_here:
                    fixed += 1
            if fixed < WORDS:
                continue
            old_net = netlist.instances[name][1][input_pin]
            return {"register": register, "instance": name, "pin": input_pin,
                    "old_net": old_net, "function": function,
                    "old_function": data_function(netlist, old_net)}
    raise ValueError(f"{register}: no single pin of its cone takes the new next state")


# --------------------------------------------------------------------------
#  Clusters
# --------------------------------------------------------------------------
def free_clusters(netlist, places):
    members = {}
    for name in netlist.instances:
        match = SPARE.match(name)
        if match:
            members.setdefault(match.group(1), []).append(name)
    found = {}
    for tag, names in sorted(members.items()):
        ties = {}
        cells = {}
        for name in sorted(names):
            master, connections = netlist.instances[name]
            cell = netlist.library[master]
            if not cell.inputs and list(cell.outputs.values()) == ["0"]:
                net = connections.get(next(iter(cell.outputs)))
                if net:
                    ties[net] = name
        for name in sorted(names):
            master, connections = netlist.instances[name]
            cell = netlist.library[master]
            if cell.sequential or not cell.inputs or len(cell.outputs) != 1:
                continue
            output = next(iter(cell.outputs))
            if cell.outputs[output].strip("()") in cell.inputs:
                continue
            if any(connections.get(pin) not in ties for pin in cell.inputs):
                continue
            out_net = connections.get(output)
            if out_net and netlist.loads.get(out_net):
                continue
            cells.setdefault(master, []).append(name)
        if not ties or not cells:
            continue
        points = [places[name][1:] for name in names if name in places]
        centre = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
        found[tag] = {"cells": cells, "ties": ties, "centre": centre}
    return found


# --------------------------------------------------------------------------
#  Exact mapping
# --------------------------------------------------------------------------
# Depth-first search over networks of the cluster's free cells. A number
# of intermediate gates is placed first, then every target must come from
# one more gate each. The number of intermediate gates grows until the
# targets close, so the network found has the fewest cells.
class Mapper:
    def __init__(self, library, resources, inputs, targets):
        self.masters = []
        for master in sorted(resources):
            cell = library[master]
            output = next(iter(cell.outputs))
            function = cones.compile_cached(cell, output)
            self.masters.append((master, cell.inputs, output, function))
        self.resources = {master: len(names) for master, names in resources.items()}
        self.inputs = inputs
        self.targets = targets
        self.reached = {}

    def evaluate(self, index, arguments):
        master, pins, output, function = self.masters[index]
        return function(dict(zip(pins, arguments)), 0, FULL) & FULL

    def one_gate(self, index, signals):
        key = (index, tuple(value for value, source in signals))
        if key in self.reached:
            return self.reached[key]
        arity = len(self.masters[index][1])
        found = {}
        for combination in itertools.product(range(len(signals)), repeat=arity):
            value = self.evaluate(index, [signals[position][0] for position in combination])
            if value not in found:
                found[value] = combination
        self.reached[key] = found
        return found

    def close(self, signals, remaining, missing):
        if not missing:
            return []
        for target in missing:
            for index, (master, pins, output, function) in enumerate(self.masters):
                if not remaining[master]:
                    continue
                reach = self.one_gate(index, signals)
                if target not in reach:
                    continue
                remaining[master] -= 1
                step = (index, reach[target], target)
                rest = self.close(signals + [(target, ("gate", len(signals)))], remaining,
                                  [other for other in missing if other != target])
                remaining[master] += 1
                if rest is not None:
                    return [step] + rest
        return None

    def deepen(self, signals, remaining, depth, gates):
        known = {value for value, source in signals}
        missing = [target for target in self.targets if target not in known]
        if sum(remaining.values()) < len(missing):
            return None
        if depth == 0:
            closing = self.close(list(signals), dict(remaining), missing)
            return None if closing is None else gates + closing
        for index, (master, pins, output, function) in enumerate(self.masters):
            if not remaining[master]:
                continue
            for value, combination in sorted(self.one_gate(index, signals).items()):
                if value in known or value in self.targets:
                    continue
                remaining[master] -= 1
                found = self.deepen(signals + [(value, ("gate", len(signals)))], remaining,
                                    depth - 1, gates + [(index, combination, value)])
                remaining[master] += 1
                if found is not None:
                    return found
        return None

    def solve(self):
        signals = [(value, ("net", name)) for name, value in self.inputs]
        total = sum(self.resources.values())
        for depth in range(total + 1):
            found = self.deepen(signals, dict(self.resources), depth, [])
            if found is not None:
                return found
        return None


# --------------------------------------------------------------------------
#  Plan
# --------------------------------------------------------------------------
def plan(arguments):
    library = cones.read_liberty(arguments.liberty)
    netlist = cones.Netlist(arguments.netlist, library)
    places = read_places(arguments.places)
    with open(arguments.cones) as handle:
        synthesized = json.load(handle)
    registers = netlist.registers()
    if sorted(registers) != list(range(16)):
        sys.exit("spares: the layout must hold m[0]_reg to m[15]_reg")

    # Registers against the release's next state
    rewires = []
    for index, name in registers.items():
        entry = synthesized[name]
        state = cones.next_state(netlist, name)
        if state["load"] != entry["old_load"]:
            sys.exit(f"spares: {name} of the layout does not load what the release netlist loads")
        rewire = rewire_pin(netlist, name, entry)
        if rewire["old_function"] is None:
            sys.exit(f"spares: {rewire['instance']}/{rewire['pin']} is on {rewire['old_net']}, "
                     "which is no function of the data bits alone")
        rewires.append(rewire)

    layers = read_layers(arguments.layers)
    targets = []
    for rewire in rewires:
        if rewire["function"] not in targets:
            targets.append(rewire["function"])
    inputs = []
    for rewire in rewires:
        entry = (rewire["old_net"], rewire["old_function"])
        if entry not in inputs:
            inputs.append(entry)
    extras = [(net, function) for net, function in literal_nets(netlist).items()
              if (net, function) not in inputs and net in netlist.driver]

    # Cluster nearest the pins and the input nets' drivers
    clusters = free_clusters(netlist, places)
    if not clusters:
        sys.exit("spares: no free spare cluster")
    pin_places = [places[rewire["instance"]][1:] for rewire in rewires]
    driver_places = []
    for net in {rewire["old_net"] for rewire in rewires}:
        source = netlist.driver.get(net)
        if source and source[0] in places:
            driver_places.append(places[source[0]][1:])
    ranking = []
    for tag, cluster in clusters.items():
        to_pins = [distance(cluster["centre"], point) for point in pin_places]
        to_drivers = [distance(cluster["centre"], point) for point in driver_places]
        score = sum(to_pins) + sum(to_drivers)
        ranking.append((score, tag, max(to_pins), sum(to_pins) / len(to_pins),
                        max(to_drivers) if to_drivers else 0.0))
    ranking.sort()

    # Other nets of the data bits join the inputs, nearest first, only where
    # the touched ones do not suffice.
    chosen = None
    for score, tag, *rest in ranking:
        cluster = clusters[tag]
        tie_net = sorted(cluster["ties"])[0]
        nearby = sorted(extras, key=lambda entry: distance(
            cluster["centre"], places[netlist.driver[entry[0]][0]][1:]))
        for count in range(len(nearby) + 1):
            mapper = Mapper(library, cluster["cells"], inputs + nearby[:count] + [(tie_net, 0)], targets)
            network = mapper.solve()
            if network is not None:
                break
            if count >= 3:
                break
        if network is not None:
            chosen = (tag, cluster, tie_net, mapper, network)
            break
    if chosen is None:
        sys.exit("spares: no cluster's free cells can build the new functions")
    tag, cluster, tie_net, mapper, network = chosen

    # Instances and nets
    signal_nets = [name for name, value in mapper.inputs]
    bit_of = {}
    for rewire in rewires:
        bit_of.setdefault(rewire["function"], synthesized[rewire["register"]]["bit"])
    free = {master: list(names) for master, names in cluster["cells"].items()}
    edits = []
    gates = []
    node = 0
    for index, combination, value in network:
        master, pins, output, function = mapper.masters[index]
        instance = free[master].pop(0)
        if value in bit_of:
            net = f"eco_m_bit{bit_of[value]}"
        else:
            net = f"eco_m_node{node}"
            node += 1
        for pin, position in zip(pins, combination):
            edits.append([instance, pin, signal_nets[position]])
        edits.append([instance, output, net])
        signal_nets.append(net)
        gates.append({"instance": instance, "master": master, "output": net,
                      "inputs": {pin: signal_nets[position] for pin, position in zip(pins, combination)},
                      "function": value})
    net_of = {gate["function"]: gate["output"] for gate in gates}
    for name, value in mapper.inputs:
        net_of.setdefault(value, name)
    for rewire in rewires:
        edits.append([rewire["instance"], rewire["pin"], net_of[rewire["function"]]])

    # A pin already on its net is left alone. Every net that gains or loses
    # a pin is routed whole again.
    edits = [edit for edit in edits if netlist.instances[edit[0]][1].get(edit[1]) != edit[2]]
    touched = []
    connections = []
    for instance, pin, net in edits:
        old = netlist.instances[instance][1].get(pin)
        connections.append({"instance": instance, "pin": pin, "before": old, "after": net})
        for name in (old, net):
            if name and name not in touched:
                touched.append(name)
    existing = set(netlist.driver) | set(netlist.loads)

    # Report
    lines = []
    lines.append("Pins that take the new next state, from the layout's own cones:")
    lines.append(f"{'register':<12} {'gate':<12} {'pin':<4} {'old net':<22} {'old':<17} {'new':<17}")
    for rewire in rewires:
        lines.append(f"{rewire['register']:<12} {rewire['instance']:<12} {rewire['pin']:<4} "
                     f"{rewire['old_net']:<22} {cones.describe(rewire['old_function']):<17} "
                     f"{cones.describe(rewire['function']):<17}")
    lines.append("")
    lines.append("Nearest free clusters, distances in um (Manhattan, from the cluster's centre):")
    lines.append(f"{'cluster':<10} {'x':>9} {'y':>9} {'gates max':>10} {'gates mean':>11} "
                 f"{'drivers max':>12} {'sum':>9}")
    for score, name, pins_max, pins_mean, drivers_max in ranking[:6]:
        x, y = clusters[name]["centre"]
        lines.append(f"{name:<10} {x:9.1f} {y:9.1f} {pins_max:10.1f} {pins_mean:11.1f} "
                     f"{drivers_max:12.1f} {score:9.1f}")
    lines.append("")
    lines.append(f"Cluster {tag}, tie net {tie_net}; gates of the new logic:")
    lines.append(f"{'instance':<24} {'master':<16} {'output':<14} {'function':<17} inputs")
    for gate in gates:
        inputs_text = " ".join(f"{pin}={net}" for pin, net in gate["inputs"].items())
        lines.append(f"{gate['instance']:<24} {gate['master']:<16} {gate['output']:<14} "
                     f"{cones.describe(gate['function']):<17} {inputs_text}")
    lines.append("")
    lines.append(f"{len(edits)} pin connections, {len(touched)} nets touched")
    lines.append("")
    lines.append(f"{'net':<28} {'kind':<10} layers before")
    for net in touched:
        kind = "existing" if net in existing else "new"
        lines.append(f"{net:<28} {kind:<10} {' '.join(sorted(layers.get(net, []))) or '-'}")
    report = "\n".join(lines)
    print(report)
    with open(arguments.report, "w") as handle:
        handle.write(report + "\n")

    result = {"cluster": tag, "tie_net": tie_net, "gates": gates, "rewires": rewires,
              "edits": edits, "connections": connections, "touched": touched,
              "ranking": [{"cluster": name, "sum": score, "gates_max": pins_max, "gates_mean": pins_mean,
                           "drivers_max": drivers_max} for score, name, pins_max, pins_mean, drivers_max
                          in ranking[:6]]}
    with open(arguments.json, "w") as handle:
        json.dump(result, handle, indent=1)
    with open(arguments.tcl, "w") as handle:
        handle.write(f"set eco_cluster {tag}\n")
        handle.write("set eco_edits {\n")
        for instance, pin, net in edits:
            handle.write(f"  {{{{{instance}}} {pin} {{{net}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_gates {\n")
        for gate in gates:
            output = next(pin for instance, pin, net in edits
                          if instance == gate["instance"] and net == gate["output"])
            handle.write(f"  {{{{{gate['instance']}}} {output}}}\n")
        handle.write("}\n")
        handle.write("set eco_touched {\n")
        for net in touched:
            handle.write(f"  {{{net}}}\n")
        handle.write("}\n")


# --------------------------------------------------------------------------
#  Check of the edited layout
# --------------------------------------------------------------------------
def check(arguments):
    library = cones.read_liberty(arguments.liberty)
    start = cones.Netlist(arguments.start, library)
    edited = cones.Netlist(arguments.netlist, library)
    with open(arguments.cones) as handle:
        synthesized = json.load(handle)
    with open(arguments.plan) as handle:
        planned = json.load(handle)

    lines = []
    failures = 0
    lines.append(f"{'register':<12} {'load':<17} {'rule':<17} {'enable':<8} {'leaves':>6}  result")
    for index, name in start.registers().items():
        controls = cones.control_leaves(start, name)
        before = cones.next_state(start, name, controls)
        after = cones.next_state(edited, name, controls)
        rule = synthesized[name]["new_load"]
        good = after["load"] == rule and after["enable"] == before["enable"]
        failures += not good
        lines.append(f"{name:<12} {cones.describe(after['load']):<17} {cones.describe(rule):<17} "
                     f"{'same' if after['enable'] == before['enable'] else 'CHANGED':<8} "
                     f"{cones.DATA_BITS + 1 + len(controls):>6}  {'ok' if good else 'FAIL'}")

    # Every connection outside the plan is as it was.
    planned_pins = {(instance, pin) for instance, pin, net in planned["edits"]}
    stray = []
    if set(start.instances) != set(edited.instances):
        stray.append("the instance lists differ")
    for name, (master, connections) in start.instances.items():
        if name not in edited.instances:
            continue
        other_master, other = edited.instances[name]
        if other_master != master:
            stray.append(f"{name} is {other_master}, was {master}")
        for pin in set(connections) | set(other):
            if (name, pin) in planned_pins:
                if other.get(pin) != dict((f"{i}/{p}", n) for i, p, n in planned["edits"])[f"{name}/{pin}"]:
                    stray.append(f"{name}/{pin} is on {other.get(pin)}, not as planned")
                continue
            if connections.get(pin) != other.get(pin):
                stray.append(f"{name}/{pin} moved from {connections.get(pin)} to {other.get(pin)}")
    failures += len(stray)
    lines.append("")
    lines.append(f"{len(planned_pins)} planned pin connections, {len(stray)} other changes")
    lines.extend(stray[:20])
    lines.append(f"layout check: {'PASS' if not failures else 'FAIL'}")
    report = "\n".join(lines)
    print(report)
    with open(arguments.report, "w") as handle:
        handle.write(report + "\n")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("plan")
    first.add_argument("--liberty", required=True)
    first.add_argument("--cones", required=True)
    first.add_argument("--netlist", required=True)
    first.add_argument("--places", required=True)
    first.add_argument("--layers", required=True)
    first.add_argument("--report", required=True)
    first.add_argument("--json", required=True)
    first.add_argument("--tcl", required=True)
    second = commands.add_parser("check")
    second.add_argument("--liberty", required=True)
    second.add_argument("--cones", required=True)
    second.add_argument("--plan", required=True)
    second.add_argument("--start", required=True)
    second.add_argument("--netlist", required=True)
    second.add_argument("--report", required=True)
    arguments = parser.parse_args()
    plan(arguments) if arguments.command == "plan" else check(arguments)
