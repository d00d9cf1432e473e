#!/usr/bin/env python3
"""Write the stricter copy of the kit's antenna deck.

Usage: antenna_deck.py KIT_DECK OUT_DECK

The kit's antenna.drc gives a gate a diode once any diffusion joins its
net through all metals, and then judges it against Ant.e's 20,000. The
copy judges every gate against Ant.b (200) and Ant.d (20), and takes a
layer's metal or via area out of the sum only where a diffusion of more
than 0.16 um2 (a diode or a driver) joins the gate through that layer and
those below it. Each edit must match the kit's deck exactly once, or
nothing is written.
"""
import os
import sys

EDITS = [
    # No net counts as diode-protected as a whole.
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    # Each layer's evaluation also collects the diffusions joined so far.
    ("{ var => eval(layer.to_s) },", "{ \"d\" => diode, var => eval(layer.to_s) },"),
    # A layer's area counts only while no diffusion has joined the gate.
    ("area(#{var}) / area)", "area(d) > 0.16 ? 0 : area(#{var}) / area)"),
]


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    source, target = argv[1], argv[2]
    with open(source) as handle:
        text = handle.read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            sys.exit(f"antenna_deck: '{old}' occurs {count} times in {source}, not once")
        text = text.replace(old, new)
    # The copy lies elsewhere, so it reads its rule values from the kit.
    marker = "script_dir = File.expand_path(File.dirname(__FILE__))"
    if text.count(marker) != 1:
        sys.exit(f"antenna_deck: '{marker}' occurs {text.count(marker)} times in {source}, not once")
    kit_dir = os.path.dirname(os.path.abspath(source))
    text = text.replace(marker, f"script_dir = '{kit_dir}'")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"antenna_deck: {target} written from {source}")


if __name__ == "__main__":
    main(sys.argv)
