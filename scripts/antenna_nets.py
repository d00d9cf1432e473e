"""Name the nets of the gates that scripts/antenna_gds.py listed.

Usage: openroad -python -exit scripts/antenna_nets.py GATES.tsv OUT.tsv LEVEL=ODB ...

LEVEL is a cell name of the report (lovosice, rls_tracker) and ODB that
level's final database. A gate in a level's coordinates is named after the
cell that holds it and the input pin whose shapes lie nearest (for an
SRAM, the nearest of its input pins, which need not be the gate's); a gate of
the top that lies inside a hardened block is looked up in that block's
database, with the block's instance as prefix. This is a reading aid for
the report; the check's verdict is antenna_gds.py's.
"""
import sys

import odb

args = [a for a in sys.argv[1:] if a]
if len(args) < 3:
    sys.exit(__doc__)
gates_file, out_file = args[0], args[1]
blocks = {}
for arg in args[2:]:
    name, path = arg.split("=", 1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    blocks[name] = db.getChip().getBlock()


def nearest_input(block, x, y):
    dbu = block.getDbUnitsPerMicron()
    px, py = int(round(x * dbu)), int(round(y * dbu))
    for inst in block.getInsts():
        box = inst.getBBox()
        if not (box.xMin() <= px <= box.xMax() and box.yMin() <= py <= box.yMax()):
            continue
        master = inst.getMaster()
        if master.isBlock() and master.getName() in blocks:
            return inst, None
        best = None
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            rect = iterm.getBBox()
            cx = min(max(px, rect.xMin()), rect.xMax())
            cy = min(max(py, rect.yMin()), rect.yMax())
            distance = abs(cx - px) + abs(cy - py)
            if best is None or distance < best[0]:
                best = (distance, iterm)
        return inst, best[1] if best else None
    return None, None


rows = []
with open(gates_file) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    for line in handle:
        fields = dict(zip(header, line.rstrip("\n").split("\t")))
        cell, x, y = fields["cell"], float(fields["x_um"]), float(fields["y_um"])
        name = "not found"
        if cell in blocks:
            block = blocks[cell]
            inst, iterm = nearest_input(block, x, y)
            prefix = ""
            if inst is not None and iterm is None and inst.getMaster().isBlock():
                inner = inst.getMaster().getName()
                if inner in blocks:
                    dbu = block.getDbUnitsPerMicron()
                    point = odb.Point(int(round(x * dbu)), int(round(y * dbu)))
                    transform = inst.getTransform()
                    transform.invert()
                    transform.apply(point)
                    prefix = inst.getName() + "/"
                    inner_dbu = blocks[inner].getDbUnitsPerMicron()
                    inst, iterm = nearest_input(blocks[inner], point.x() / inner_dbu, point.y() / inner_dbu)
            if iterm is not None:
                name = "%s%s/%s (net %s)" % (prefix, inst.getName(), iterm.getMTerm().getName(),
                                            iterm.getNet().getName())
            elif inst is not None:
                name = "%s%s (%s)" % (prefix, inst.getName(), inst.getMaster().getName())
        rows.append(line.rstrip("\n") + "\t" + name)
with open(out_file, "w") as handle:
    handle.write("\t".join(header + ["gate_of"]) + "\n")
    for row in rows:
        handle.write(row + "\n")
        print("antenna-nets: " + row.replace("\t", "  "))
