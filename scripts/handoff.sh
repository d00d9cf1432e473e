#!/usr/bin/env bash
# ==========================================================================
#  handoff.sh   Hand-off layout, parasitics and manifest of a level
# ==========================================================================
# Usage: scripts/handoff.sh DESIGN BUILD OUT [VIEWS]
# VIEWS names a folder of LEF and Liberty views to take as they are.
# HANDOFF_SIGNOFF overrides the sign-off folder, build/signoff/DESIGN.
set -euo pipefail

design=${1:?usage: handoff.sh DESIGN BUILD OUT [VIEWS]}
build=${2:?usage: handoff.sh DESIGN BUILD OUT [VIEWS]}
out=${3:?usage: handoff.sh DESIGN BUILD OUT [VIEWS]}
views=${4:-}
signoff=${HANDOFF_SIGNOFF:-build/signoff/$design}
corners="slow typ fast"
mkdir -p "$out"

# --------------------------------------------------------------------------
#  Layout, parasitics and ready views
# --------------------------------------------------------------------------
# The top's final.gds already holds the trackers, which the GDS stage
# merges in from the tracker's own final.gds.
cp "$build/final.gds" "$out/$design.gds"
for corner in $corners; do
  cp "$build/final_$corner.spef" "$out/${design}_$corner.spef"
done
if [ -n "$views" ]; then
  cp "$views/$design.lef" "$out/$design.lef"
  for corner in $corners; do
    cp "$views/${design}_$corner.lib" "$out/${design}_$corner.lib"
  done
fi

# Every view must be there before the manifest is written.
expected="$design.gds $design.lef $design.v ${design}_pwr.v"
for corner in $corners; do
  expected="$expected ${design}_$corner.lib ${design}_$corner.spef"
done
for mode in func shift; do
  expected="$expected ${design}_$mode.sdc"
done
for file in $expected; do
  [ -s "$out/$file" ] || { echo "handoff: missing $out/$file" >&2; exit 1; }
done

# --------------------------------------------------------------------------
#  Manifest
# --------------------------------------------------------------------------
commit=$(git rev-parse HEAD)
changed=$(git status --porcelain --untracked-files=no | awk '{print $2}' | paste -sd' ')
if [ -n "$changed" ]; then
  tree="dirty, changed: $changed"
else
  tree="clean"
fi

# The report carries no time of its own, so the time of the report file
# stands for the run's end.
report=$signoff/report.json
if [ -f "$report" ]; then
  verdict=$(jq -r '"SIGNOFF \(.verdict) \(.name)" + (if .release then ", release" else "" end)' "$report")
  finished=$(date -u -r "$report" '+%Y-%m-%d %H:%M:%S UTC')
  run="$verdict, $report, written $finished"
  if [ -f "$signoff.log" ]; then
    run="$run; last line of $signoff.log: $(tail -n 1 "$signoff.log")"
  fi
else
  run="no sign-off report ($report)"
fi

# Sources against the checksums that the sign-off report recorded, with
# every built input of that run
sources="$build/final.odb $build/final.gds constraints/$design.sdc"
if [ -n "$views" ]; then
  sources="$sources $views/$design.lef"
  for corner in $corners; do
    sources="$sources $views/${design}_$corner.lib"
  done
fi
if [ -f "$report" ]; then
  sources="$sources $(jq -r '.inputs | keys[] | select(startswith("build/") or startswith("constraints/"))' "$report")"
fi
sources=$(echo $sources | tr ' ' '\n' | awk '!seen[$0]++')

manifest=$out/manifest.txt
listing=$(mktemp)
trap 'rm -f "$listing"' EXIT
{
  echo "design    $design"
  echo "commit    $commit ($tree)"
  echo "sign-off  $run"
  echo
  echo "# source  sha256  against sign-off"
  for source in $sources; do
    if [ ! -f "$source" ]; then
      echo "$source  -  missing"
      continue
    fi
    sum=$(sha256sum "$source" | cut -d' ' -f1)
    if [ ! -f "$report" ]; then
      state="no report"
    else
      recorded=$(jq -r --arg file "$source" '.inputs[$file] // ""' "$report")
      if [ -z "$recorded" ]; then
        state="not recorded"
      elif [ "$recorded" = "$sum" ]; then
        state="same"
      else
        state="differs"
      fi
    fi
    echo "$source  $sum  $state"
  done
  echo
  echo "# file  bytes  sha256"
  for path in "$out"/*; do
    file=$(basename "$path")
    [ -f "$path" ] && [ "$file" != manifest.txt ] || continue
    printf "%s  %s  %s\n" "$file" "$(stat -c %s "$path")" "$(sha256sum "$path" | cut -d' ' -f1)"
  done
} > "$listing"
cp "$listing" "$manifest"
echo "handoff: $manifest"
