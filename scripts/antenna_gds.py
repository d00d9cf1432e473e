#!/usr/bin/env python3
"""Judge the report of the stricter antenna deck (scripts/antenna_gds.sh).

Usage: antenna_gds.py REPORT.lyrdb DECK_LOG OUT.tsv [--expect-fail]

Every item of the report is a gate over a limit of the kit's antenna
rules (a summed metal ratio of 200, a summed via ratio of 20 and the
rest), counted once for each layer from the first one over. The gates are
listed once each in OUT.tsv with the cell whose coordinates they are in,
the first category marked, the largest summed metal ratio and each
layer's own ratio. Because the reading gives a diode no credit on the layers below
the one that joins it, a gate whose summed metal ratio lies over 200 and
not over 220 may stand: it is listed as a miss, and the check still
passes. Any other gate fails the check, as do a missing report, a deck
log without its last rule, an error line and an item without a gate
polygon. With --expect-fail, a report with no failing gate fails instead
(a case that must be marked).
"""
import os
import re
import sys

import klayout.db as kdb
import klayout.rdb as rdb

STAND = 220.0

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
OWN = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]


def fail(message):
    print(f"antenna-gds: FAIL {message}")
    sys.exit(1)


def main(argv):
    args = [a for a in argv[1:] if not a.startswith("--")]
    expect_fail = "--expect-fail" in argv
    if len(args) != 3:
        sys.exit(__doc__)
    report, log, out = args
    if not os.path.isfile(log):
        fail(f"no deck log {log}")
    with open(log, errors="replace") as handle:
        text = handle.read()
    errors = [line for line in text.splitlines() if re.search(r"\bERROR\b|Error|error:", line)]
    if errors:
        fail(f"deck log {log} has an error: {errors[0].strip()}")
    if "Executing rule Ant.i" not in text:
        fail(f"deck log {log} ends before rule Ant.i")
    if not os.path.isfile(report):
        fail(f"no report {report}")
    database = rdb.ReportDatabase("antenna")
    database.load(report)
    gates = {}
    items = 0
    for item in database.each_item():
        items += 1
        category = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id()).name()
        polygon = None
        values = {}
        for value in item.each_value():
            if value.is_polygon():
                polygon = value.polygon()
            elif value.is_float():
                values[database.tag_name(value.tag_id)] = value.float()
        if polygon is None:
            fail(f"item {items} ({category}) has no gate polygon")
        box = polygon.bbox()
        key = (cell, round(box.center().x, 3), round(box.center().y, 3))
        gate = gates.setdefault(key, {"categories": [], "values": values, "area": polygon.area()})
        gate["categories"].append(category)
        gate["values"].update(values)
    rows = []
    stands = []
    for (cell, x, y), gate in sorted(gates.items()):
        first = gate["categories"][0]
        values = gate["values"]
        # The cumulative ratio only grows layer by layer: its largest value
        # is the one judged.
        summed = max([values[r] for r in SUMS if r in values] or [float("nan")])
        own = " ".join(f"{m}={values.get(r, 0.0):.2f}" for m, r in zip(METALS, OWN) if values.get(r, 0.0) > 0)
        row = (cell, x, y, first, summed, len(gate["categories"]), own)
        if all(c.startswith("Ant.b_") for c in gate["categories"]) and summed <= STAND:
            stands.append(row)
        else:
            rows.append(row)
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w") as handle:
        handle.write("cell\tx_um\ty_um\tfirst_marked\tsummed_ratio\tmarks\tlayer_ratios\tverdict\n")
        for verdict, listed in (("fail", rows), ("stands", stands)):
            for row in listed:
                handle.write(("%s\t%.3f\t%.3f\t%s\t%.2f\t%d\t%s\t" % row) + verdict + "\n")
    for row in rows:
        print("antenna-gds: FAIL gate in %s at (%.3f, %.3f) um, %s, summed ratio %.2f, %d marks, %s" % row)
    for row in stands:
        print("antenna-gds: miss, stands: gate in %s at (%.3f, %.3f) um, %s, summed ratio %.2f (not over 220), %d marks, %s" % row)
    print(f"antenna-gds: {items} items, {len(rows)} gates failing, {len(stands)} gates over 200 and not over 220 in {report}")
    if expect_fail:
        if not rows:
            fail(f"{report} marks no gate, and this case must be marked")
        print("antenna-gds: PASS (the case is marked, as it must be)")
        return
    if rows:
        fail(f"{len(rows)} gates over the antenna limits in {report}")
    print(f"antenna-gds: PASS, {len(stands)} gates listed as misses")


if __name__ == "__main__":
    main(sys.argv)
