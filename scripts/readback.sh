#!/usr/bin/env bash
# ==========================================================================
#  readback.sh   Read both levels' hand-off views back, one corner a session
# ==========================================================================
# Usage: scripts/readback.sh HANDOFF OUT
# HANDOFF holds rls_tracker/ and lovosice/ as make handoff writes them.
# Each level and corner is timed in a fresh OpenROAD session
# (scripts/readback.tcl) twice: with the standard-cell Liberty that the
# flow and sign-off use (the flow's platform folder) and with the one of
# the kit's libs.ref. OUT gets each session's log and summary.txt, one line
# a session: level, corner, Liberty revision, setup and hold WNS in ns and
# the drivers left without parasitics. A session fails on a non-zero exit,
# a log line that reports an error or a warning, or a missing result line.
# READBACK_JOBS sessions run side by side (default 4), one thread each.
set -euo pipefail

handoff=${1:?usage: readback.sh HANDOFF OUT}
out=${2:?usage: readback.sh HANDOFF OUT}
jobs=${READBACK_JOBS:-4}
: "${PDK_ROOT:?PDK_ROOT is not set}" "${FLOW_HOME:?FLOW_HOME is not set}"
flow_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
kit_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
here=$(cd "$(dirname "$0")" && pwd)

rm -rf "$out"
mkdir -p "$out"
for dir in "$flow_lib" "$kit_lib"; do
  [ -d "$dir" ] || { echo "readback: missing $dir" >&2; exit 1; }
done

revision() {
  sed -n 's/.*\$Revision: *\([0-9.]*\) *\$.*/\1/p' "$1/sg13g2_stdcell_slow_1p08V_125C.lib" | head -n 1
}
flow_rev=$(revision "$flow_lib")
kit_rev=$(revision "$kit_lib")
[ -n "$flow_rev" ] && [ -n "$kit_rev" ] || { echo "readback: no Liberty revision found" >&2; exit 1; }

sessions=()
for design in rls_tracker lovosice; do
  for corner in slow typ fast; do
    sessions+=("$design $corner $flow_rev $flow_lib" "$design $corner $kit_rev $kit_lib")
  done
done

one() {
  read -r design corner rev lib <<<"$1"
  log=$out/${design}_${corner}_$rev.log
  if RB_DESIGN=$design RB_DIR=$handoff/$design RB_TRK=$handoff/rls_tracker \
     RB_CORNER=$corner RB_CELL_LIB=$lib \
     timeout 3600 openroad -no_init -no_splash -threads 1 -exit "$here/readback.tcl" >"$log" 2>&1; then
    rc=0
  else
    rc=$?
  fi
  echo "rc $rc" >>"$log"
}
export -f one
export handoff out here
printf '%s\n' "${sessions[@]}" | xargs -P "$jobs" -I{} bash -c 'one "$@"' _ {}

status=0
printf '%-12s %-5s %-8s %9s %9s %12s\n' level corner liberty setup_ns hold_ns unannotated >"$out/summary.txt"
for session in "${sessions[@]}"; do
  read -r design corner rev lib <<<"$session"
  log=$out/${design}_${corner}_$rev.log
  bad=""
  [ -f "$log" ] || bad="no log"
  if [ -z "$bad" ]; then
    rc=$(sed -n 's/^rc \([0-9]*\)$/\1/p' "$log" | tail -n 1)
    [ "$rc" = "0" ] || bad="exit ${rc:-unknown}"
  fi
  if [ -z "$bad" ] && grep -Eqi '(\[(error|warning)|^error|^warning|READBACK-ERROR)' "$log"; then
    bad="error or warning: $(grep -Ei '(\[(error|warning)|^error|^warning|READBACK-ERROR)' "$log" | head -n 1)"
  fi
  line=$(grep '^READBACK ' "$log" 2>/dev/null | tail -n 1 || true)
  unann=$(sed -n 's/^Found \([0-9]*\) unannotated drivers\.$/\1/p' "$log" 2>/dev/null | tail -n 1 || true)
  if [ -z "$bad" ] && { [ -z "$line" ] || [ -z "$unann" ]; }; then
    bad="no result line"
  fi
  if [ -n "$bad" ]; then
    echo "readback: $design $corner $rev: $bad ($log)" >&2
    status=1
    continue
  fi
  read -r _ _ _ _ setup _ hold <<<"$line"
  printf '%-12s %-5s %-8s %9s %9s %12s\n' "$design" "$corner" "$rev" "$setup" "$hold" "$unann" >>"$out/summary.txt"
done
cat "$out/summary.txt"
if [ $status -ne 0 ]; then
  echo "readback: FAIL" >&2
  exit 1
fi
echo "readback: every session read its views with no error or warning"
