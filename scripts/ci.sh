#!/usr/bin/env bash
# ==========================================================================
#  ci.sh   Checks run on every landing
# ==========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 30 "$out/$name.log"
    echo "--- $name FAILED in $((SECONDS - start)) s, log $out/$name.log"
  fi
}

# A signoff run passes only on an exit of 0 and a verdict of PARTIAL or PASS
verdict() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL)'
}

# Schedule tables match their generator
schedule() {
  python3 scripts/gen_schedule.py --out "$out/trk_schedule_pkg.sv" &&
    cmp "$out/trk_schedule_pkg.sv" rtl/trk_schedule_pkg.sv
}

# Vectors match their generators
vectors() {
  local folder=$out/cases
  rm -rf "$folder"
  mkdir -p "$folder"
  python3 scripts/gen_tracker_cases.py --out "$folder" &&
    python3 scripts/gen_top_cases.py --out "$folder" &&
    for file in "$folder"/*.hex; do
      cmp "$file" "tests/cases/$(basename "$file")" || return 1
    done
}

# Function at both levels
step schedule schedule
step vectors vectors
step function-trk verdict "$out/function-trk.txt" \
  signoff run signoff/rls_tracker.toml --only lock,design,bench,mutants,coverage --out "$out/so-function-trk"
step function-top verdict "$out/function-top.txt" \
  signoff run signoff/lovosice.toml --only lock,design,bench,mutants,coverage --out "$out/so-function-top"
step xcheck scripts/xcheck.sh

# The stricter antenna reading on its generated gates
step antenna-cases make antenna-gds-cases

# The model's arithmetic against a double-precision RLS, and the same check
# refusing release 1.2's arithmetic
step reference make reference
step reference-cases make reference-cases

# Top synthesis, then the tracker through global placement with the
# floorplan check and the withdrawn-macro check of both netlists. The top is
# placed only on a routed tracker, which CI does not build.
step synth-top make build/top/1_synth.v
step flow-trk make ci-flow

# Early sign-off on the placed tracker and the synthesized top
step early-trk verdict "$out/early-trk.txt" \
  signoff run signoff/rls_tracker.toml --early build/trk/5_global_place.odb
step early-top verdict "$out/early-top.txt" \
  signoff run signoff/lovosice.toml --early build/top/1_synth.v

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
