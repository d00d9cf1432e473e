#!/usr/bin/env bash
# ==========================================================================
#  antenna_gds.sh   Stricter antenna reading of a layout
# ==========================================================================
# Usage: antenna_gds.sh GDS TOPCELL OUT_DIR [--expect-fail]
#
# Runs a run-time copy of the kit's antenna deck (scripts/antenna_deck.py)
# on the GDS, with the metal and gates inside every macro, and judges its
# report (scripts/antenna_gds.py). The copy gives a diode or a driver
# credit only on the layers that join it to the gate, so a net across a
# hardened block's edge is judged with the wire on both sides of it.
# THREADS sets KLayout's threads (4 by default).
set -euo pipefail
if [ $# -lt 3 ]; then
  sed -n '4,11p' "$0"; exit 2
fi
gds=$(readlink -f "$1"); top=$2; out=$3; shift 3
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
[ -f "$gds" ] || { echo "antenna-gds: FAIL no layout $1"; exit 1; }
[ -f "$deck" ] || { echo "antenna-gds: FAIL no kit deck $deck"; exit 1; }
command -v klayout > /dev/null || { echo "antenna-gds: FAIL klayout not found"; exit 1; }
mkdir -p "$out"
out=$(readlink -f "$out")
rm -f "$out/antenna.lyrdb" "$out/deck.log" "$out/gates.tsv"
python3 scripts/antenna_deck.py "$deck" "$out/strict.drc"
start=$(date +%s)
# KLayout exits 0 even where the deck stops, so the judge reads its log.
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads="${THREADS:-4}" > "$out/deck.log" 2>&1 || true
echo "antenna-gds: deck on $top took $(( $(date +%s) - start )) s"
"${PYTHON_EXE:-python3}" scripts/antenna_gds.py "$out/antenna.lyrdb" "$out/deck.log" "$out/gates.tsv" "$@"
