#!/usr/bin/env python3
# ============================================================================
# spare_flops.py  Netlist with tied-off spare flops and a stray flop
# ============================================================================

import argparse
import os
import re
import sys

FLOP = "sg13g2_sdfrbpq_1"
INPUTS = ("CLK", "D", "RESET_B", "SCD", "SCE")
SPARES = ("spare_case_000_sdfrbpq_1_0", "spare_case_001_sdfrbpq_1_0")


def flop(name):
    pins = ", ".join(".%s(1'b0)" % pin for pin in INPUTS)
    return " %s %s (%s);\n" % (FLOP, name, pins)


def main():
    parser = argparse.ArgumentParser(description="Add tied-off flops to the top module of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", default="rls_tracker")
    parser.add_argument("--stray", metavar="NAME", help="also add a tied-off flop of this name")
    options = parser.parse_args()
    with open(options.netlist) as handle:
        text = handle.read()

    # Flops before the module's endmodule
    match = re.search(r"^module\s+%s\b.*?^(endmodule)" % re.escape(options.module), text, re.M | re.S)
    if not match:
        sys.exit("spare_flops: no module %s in %s" % (options.module, options.netlist))
    names = list(SPARES) + ([options.stray] if options.stray else [])
    added = "".join(flop(name) for name in names)
    text = text[:match.start(1)] + added + text[match.start(1):]

    os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
    with open(options.output, "w") as handle:
        handle.write(text)

    # The copy keeps the netlist's time stamp, so flat timing still takes
    # the level's SPEF as current.
    stamp = os.stat(options.netlist)
    os.utime(options.output, (stamp.st_atime, stamp.st_mtime))


if __name__ == "__main__":
    main()
