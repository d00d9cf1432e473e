#!/usr/bin/env python3
# ==========================================================================
#  cases.py   Bad final DEF for the ECO's comparison
# ==========================================================================
import json
import re
import sys

source, plan_path, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()
with open(plan_path) as handle:
    touched = set(json.load(handle)["touched"])

start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
components = text[start:end]

# One inverter moved by a site, another one resized
moved = re.search(r"(- \S+ sg13g2_inv_1 .*?PLACED \( )(\d+)( \d+ \))", components)
components = components[:moved.start(2)] + str(int(moved.group(2)) + 480) + components[moved.end(2):]
resized = re.search(r"- \S+ sg13g2_inv_1 ", components[moved.end():])
offset = moved.end() + resized.start()
components = components[:offset] + resized.group(0).replace("sg13g2_inv_1", "sg13g2_inv_2") + \
    components[offset + len(resized.group(0)):]
text = text[:start] + components + text[end:]

# One TopMetal1 segment of a held net shifted by 0.2 um
start = text.index("\nNETS ")
for match in re.finditer(r"(?ms)^\s*- (\S+) .*?;\s*$", text[start:]):
    if match.group(1) in touched:
        continue
    segment = re.search(r"TopMetal1 \( (\d+) (\d+) \) \( \* (\d+) \)", match.group(0))
    if segment:
        offset = start + match.start() + segment.start(1)
        length = len(segment.group(1))
        text = text[:offset] + str(int(segment.group(1)) + 200) + text[offset + length:]
        break
else:
    sys.exit("cases: no held net with a vertical TopMetal1 segment")

with open(target, "w") as handle:
    handle.write(text)
print(f"cases: {target} has a moved cell, a resized cell and a shifted TopMetal1 wire of {match.group(1)}")
