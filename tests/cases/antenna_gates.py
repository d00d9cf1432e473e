#!/usr/bin/env python3
"""Generated cases for the stricter antenna check (scripts/antenna_gds.sh).

Usage: antenna_gates.py OUT_DIR

Writes three small layouts, each one gate of 0.065 um2 whose poly runs to
a contact and up to 100 um of Metal3 (20 um2, a Metal3 ratio of about 308
against the limit of 200):
  antenna_bare.gds        no diode on the net: must fail
  antenna_high_diode.gds  a diode that only Metal4 joins to the gate: must
                          fail (the kit's own deck passes it)
  antenna_low_diode.gds   a diode that Metal1 joins to the gate: must pass
"""
import os
import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
    "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
    "Via3": (49, 0), "Metal4": (50, 0),
}


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def stack(cell, layout, x, y, top):
    """A contact and vias from Cont up to the top metal named, at (x, y)."""
    order = ["Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"]
    for name in order[: order.index(top) + 1]:
        half = 0.08 if name == "Cont" else 0.095 if name.startswith("Via") else 0.2
        box(cell, layout, name, x - half, y - half, x + half, y + half)


def write(path, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")
    # The gate: Activ 0.5 um high, crossed by poly 0.13 um wide.
    box(cell, layout, "Activ", 0.0, 0.0, 1.0, 0.5)
    box(cell, layout, "GatPoly", 0.435, -0.2, 0.565, 1.2)
    box(cell, layout, "GatPoly", 0.3, 1.2, 0.7, 1.6)
    stack(cell, layout, 0.5, 1.4, "Metal3")
    # 100 um of Metal3, 0.2 um wide, from the gate's stack eastwards.
    box(cell, layout, "Metal3", 0.4, 1.3, 100.6, 1.5)
    if diode == "low":
        # A diffusion of 1 um2 joined to the gate's Metal1.
        box(cell, layout, "Activ", 2.0, 3.0, 3.0, 4.0)
        stack(cell, layout, 2.5, 3.5, "Metal1")
        box(cell, layout, "Metal1", 0.3, 1.2, 2.7, 1.6)
        box(cell, layout, "Metal1", 2.3, 1.2, 2.7, 3.7)
    elif diode == "high":
        # The same diffusion, joined to the wire's far end only through
        # Metal4, so that no metal below Metal4 joins it to the gate.
        box(cell, layout, "Activ", 110.0, 3.0, 111.0, 4.0)
        stack(cell, layout, 110.5, 3.5, "Metal4")
        stack(cell, layout, 100.5, 1.4, "Metal4")
        box(cell, layout, "Metal4", 100.3, 1.2, 110.7, 1.6)
        box(cell, layout, "Metal4", 110.3, 1.2, 110.7, 3.7)
    layout.write(path)


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    os.makedirs(argv[1], exist_ok=True)
    for name, diode in (("bare", None), ("high_diode", "high"), ("low_diode", "low")):
        path = os.path.join(argv[1], f"antenna_{name}.gds")
        write(path, diode)
        print(f"antenna_gates: {path}")


if __name__ == "__main__":
    main(sys.argv)
