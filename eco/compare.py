#!/usr/bin/env python3
# ==========================================================================
#  compare.py   Cells, wires and layers of the ECO against its start
# ==========================================================================
import argparse
import collections
import json
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


# --------------------------------------------------------------------------
#  DEF sections
# --------------------------------------------------------------------------
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    sections = {}
    header = []
    position = 0
    pattern = re.compile(r"^(VIAS|COMPONENTS|PINS|PINPROPERTIES|BLOCKAGES|SPECIALNETS|NETS|FILLS|"
                         r"GROUPS|REGIONS|NONDEFAULTRULES|PROPERTYDEFINITIONS|SCANCHAINS)\b.*?^END \1\s*$",
                         re.S | re.M)
    for match in pattern.finditer(text):
        header.append(text[position:match.start()])
        sections[match.group(1)] = match.group(0)
        position = match.end()
    header.append(text[position:])
    sections["HEADER"] = "".join(header)
    return sections


def entries(section):
    body = section.split("\n", 1)[1].rsplit("END", 1)[0]
    found = collections.OrderedDict()
    for entry in re.split(r"(?m)^\s*-\s+", body)[1:]:
        entry = entry.strip()
        if entry.endswith(";"):
            entry = entry[:-1].strip()
        name = entry.split()[0]
        found[name] = entry
    return found


def components(section):
    found = {}
    for name, entry in entries(section).items():
        words = entry.split()
        master = words[1]
        match = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?",
                          entry)
        place = match.groups() if match else None
        found[name] = (master, place)
    return found


# --------------------------------------------------------------------------
#  Via layers
# --------------------------------------------------------------------------
def via_layers(lef_paths, vias_section):
    layers = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*VIA\s+(\S+).*?^\s*END\s+\1", text, re.S | re.M | re.I):
            layers[match.group(1)] = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(0),
                                                           re.M | re.I)))
    if vias_section:
        for name, entry in entries(vias_section).items():
            names = re.findall(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
            if names:
                layers[name] = sorted(names[0])
            else:
                layers[name] = sorted(set(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", entry)))
    return layers


# Routing layers of the technology LEF and the cuts between them, bottom up
def wiring_layers(lef_paths):
    names = []
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, kind in re.findall(r"(?ms)^\s*LAYER\s+(\S+)\s*$.*?^\s*TYPE\s+(\S+)\s*;", text):
            if (kind == "ROUTING" or kind == "CUT" and names) and name not in names:
                names.append(name)
    return names


# --------------------------------------------------------------------------
#  Routing of one net
# --------------------------------------------------------------------------
# Shapes are kept as segments, vias and rectangles in absolute
# coordinates, each under every layer it covers.
def routing(entry, vias):
    shapes = []
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", entry)
    if not match:
        return shapes
    tokens = re.findall(r"\([^)]*\)|[^\s()]+", entry[match.start():])
    layer = None
    current = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", ";"):
            if index + 1 < len(tokens) and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                break
            index += 1
            continue
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = tokens[index + 1]
            current = None
            index += 2
            continue
        if token in ("TAPER",):
            index += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 2
            continue
        if token == "RECT":
            numbers = [int(value) for value in tokens[index + 1].strip("()").split()]
            x, y = current
            shapes.append((layer, "rect", (x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3])))
            index += 2
            continue
        if token == "VIRTUAL":
            index += 1
            continue
        if token.startswith("("):
            values = token.strip("()").split()
            x = current[0] if values[0] == "*" else int(values[0])
            y = current[1] if values[1] == "*" else int(values[1])
            extension = values[2] if len(values) > 2 else None
            if current is not None and (x, y) != current:
                ends = tuple(sorted([current, (x, y)]))
                shapes.append((layer, "segment", ends + ((extension,) if extension else ())))
            elif current is None and extension:
                shapes.append((layer, "start", ((x, y), extension)))
            current = (x, y)
            index += 1
            continue
        if token in vias:
            orient = None
            if index + 1 < len(tokens) and tokens[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                orient = tokens[index + 1]
                index += 1
            for via_layer in vias[token]:
                shapes.append((via_layer, "via", (token, orient, current)))
            others = [name for name in vias[token] if name != layer and not name.lower().startswith(("via", "topvia", "cont"))]
            if others:
                layer = others[0]
            index += 1
            continue
        raise ValueError(f"unparsed routing token {token}")
    return shapes


def layers_of(shapes):
    return sorted({layer for layer, kind, data in shapes})


# --------------------------------------------------------------------------
#  Comparison
# --------------------------------------------------------------------------
def compare(arguments):
    start = read_def(arguments.start)
    final = read_def(arguments.final)
    with open(arguments.plan) as handle:
        planned = json.load(handle)
    touched = set(planned["touched"])
    held = arguments.held.split()
    lines = []
    faults = []

    # Cells
    before = components(start["COMPONENTS"])
    after = components(final["COMPONENTS"])
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])
    figures = {"cells_added": len(added), "cells_removed": len(removed),
               "cells_resized": len(resized), "cells_moved": len(moved)}
    lines.append("The cells of the ECO's database against its start, fill included:")
    lines.append("")
    lines.append(f"{'figure':<16} {'count':>6}  first names")
    for figure, names in (("cells_added", added), ("cells_removed", removed),
                          ("cells_resized", resized), ("cells_moved", moved)):
        lines.append(f"{figure:<16} {len(names):>6}  {' '.join(names[:5])}")
        if names:
            faults.append(f"{len(names)} {figure.replace('_', ' ')}")
    lines.append(f"{'cells':<16} {len(after):>6}")

    # Sections that must stay as they were
    lines.append("")
    for name in ("HEADER", "PINS", "BLOCKAGES", "SPECIALNETS", "FILLS", "GROUPS", "REGIONS",
                 "NONDEFAULTRULES", "SCANCHAINS"):
        same = start.get(name) == final.get(name)
        if name == "HEADER":
            strip = lambda text: re.sub(r"(?m)^(DESIGN|VERSION|# ).*$", "", text or "")
            same = strip(start.get(name)) == strip(final.get(name))
        lines.append(f"{name:<16} {'unchanged' if same else 'CHANGED'}")
        if not same:
            faults.append(f"{name} changed")
    old_vias = entries(start["VIAS"]) if "VIAS" in start else {}
    new_vias = entries(final["VIAS"]) if "VIAS" in final else {}
    lost = [name for name in old_vias if new_vias.get(name) != old_vias[name]]
    lines.append(f"{'VIAS':<16} {len(new_vias) - len(old_vias)} added, {len(lost)} lost or changed")
    if lost:
        faults.append(f"{len(lost)} vias lost or changed")

    # Nets
    vias = via_layers(arguments.lef, final.get("VIAS"))
    old_nets = entries(start["NETS"])
    new_nets = entries(final["NETS"])
    changed = []
    held_before = collections.Counter()
    held_after = collections.Counter()
    for name in sorted(set(old_nets) | set(new_nets)):
        old_entry = old_nets.get(name, "")
        new_entry = new_nets.get(name, "")
        if old_entry == new_entry:
            continue
        old_shapes = routing(old_entry, vias)
        new_shapes = routing(new_entry, vias)
        old_connections = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", old_entry.split("+")[0]))
        new_connections = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", new_entry.split("+")[0]))
        changed.append((name, old_connections != new_connections, old_shapes != new_shapes,
                        layers_of(old_shapes), layers_of(new_shapes)))
        for shape in old_shapes:
            if shape[0] in held:
                held_before[shape] += 1
        for shape in new_shapes:
            if shape[0] in held:
                held_after[shape] += 1
        if name not in touched:
            faults.append(f"net {name} changed but is not touched by the plan")

    lines.append("")
    lines.append("Nets whose pins or wires changed, with the layers of their wires before and after:")
    lines.append("")
    lines.append(f"{'net':<28} {'pins':<8} {'wires':<8} {'layers before':<44} layers after")
    for name, pins, wires, old_layers, new_layers in changed:
        lines.append(f"{name:<28} {'changed' if pins else 'same':<8} {'changed' if wires else 'same':<8} "
                     f"{' '.join(old_layers) or '-':<44} {' '.join(new_layers) or '-'}")
    unchanged = len(set(old_nets) & set(new_nets)) - sum(1 for entry in changed if entry[0] in old_nets)
    lines.append(f"{len(changed)} nets changed, {unchanged} nets with identical pins and wires")

    used = {layer for entry in changed for layer in entry[3] + entry[4]}
    free = [layer for layer in wiring_layers(arguments.lef) if layer not in used]
    lines.append("")
    lines.append(f"Layers without a wire of a changed net, before or after: {' '.join(free) or '-'}")
    lines.append("")
    lines.append("Held layers, shapes of regular nets that were removed or added:")
    lines.append("")
    for layer in held:
        lost_shapes = sum((held_before - held_after).get(shape, 0) for shape in held_before if shape[0] == layer)
        new_shapes = sum((held_after - held_before).get(shape, 0) for shape in held_after if shape[0] == layer)
        lines.append(f"{layer:<12} {lost_shapes:>4} removed {new_shapes:>4} added")
        if lost_shapes or new_shapes:
            faults.append(f"{layer} changed")

    lines.append("")
    lines.extend(f"FAULT {fault}" for fault in faults)
    lines.append(f"compare: {'PASS' if not faults else 'FAIL'}")
    report = "\n".join(lines)
    print(report)
    with open(arguments.report, "w") as handle:
        handle.write(report + "\n")
    with open(arguments.json, "w") as handle:
        json.dump({"figures": figures,
                   "changed": [{"net": name, "pins": pins, "wires": wires, "before": old, "after": new}
                               for name, pins, wires, old, new in changed],
                   "faults": faults}, handle, indent=1)
    write_record(arguments.record, planned, figures, changed, held, faults)
    if faults:
        sys.exit(1)


# --------------------------------------------------------------------------
#  Record
# --------------------------------------------------------------------------
def write_record(path, planned, figures, changed, held, faults):
    lines = []
    lines.append(f"Spare cluster {planned['cluster']}, tie net {planned['tie_net']}.")
    lines.append("")
    lines.append("Spare cells used:")
    lines.append("")
    lines.append(f"{'instance':<26} {'master':<16} {'output':<16} inputs")
    for gate in planned["gates"]:
        inputs = " ".join(f"{pin}={net}" for pin, net in gate["inputs"].items())
        lines.append(f"{gate['instance']:<26} {gate['master']:<16} {gate['output']:<16} {inputs}")
    lines.append("")
    lines.append("Pins moved from one net to another:")
    lines.append("")
    lines.append(f"{'instance':<26} {'pin':<4} {'net before':<24} net after")
    for connection in planned["connections"]:
        lines.append(f"{connection['instance']:<26} {connection['pin']:<4} "
                     f"{connection['before'] or '-':<24} {connection['after']}")
    lines.append("")
    lines.append(f"The {len(planned['touched'])} touched nets lost their old wires and were routed whole again.")
    lines.append("")
    lines.append("Nets whose wires changed, with the layers of their wires:")
    lines.append("")
    lines.append(f"{'net':<28} {'layers before':<44} layers after")
    for name, pins, wires, old_layers, new_layers in changed:
        lines.append(f"{name:<28} {' '.join(old_layers) or '-':<44} {' '.join(new_layers) or '-'}")
    lines.append("")
    layers_before = {layer for entry in changed for layer in entry[3]}
    layers_after = {layer for entry in changed for layer in entry[4]}
    lines.append(f"Layers of the rerouted nets' wires: {' '.join(sorted(layers_before | layers_after))}.")
    lines.append(f"Held layers: {' '.join(held)}.")
    lines.append("")
    for figure, value in figures.items():
        lines.append(f"{figure:<16} {value:>4}")
    lines.append("")
    lines.append("Faults: " + ("; ".join(faults) if faults else "none"))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--held", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--record", required=True)
    compare(parser.parse_args())
