#!/usr/bin/env bash
# ==========================================================================
#  flat_timing.sh   Flat timing sessions over modes and corners
# ==========================================================================
set -euo pipefail

design=${1:-lovosice}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow typ fast}
time_limit=${FLAT_TIME_LIMIT:-1800}
out=${FLAT_OUT:-build/flat/$design}
keys="setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns core_clk_insertion_min_ns core_clk_insertion_max_ns core_clk_skew_ns"
scan_keys="scan_en_endpoints scan_en_setup_ns scan_en_hold_ns"

command -v sta > /dev/null || { echo "flat timing: sta not found"; exit 1; }
mkdir -p "$out"
table=$out/summary.txt
printf "%-6s %-5s %9s %9s %9s %9s %9s %9s %9s %6s  %s\n" mode corner setup_wns setup_tns \
  hold_wns hold_tns ins_min ins_max skew time result | tee "$table"

failed=0
scan_rows=()
for mode in $modes; do
  for corner in $corners; do
    dir=$out/${mode}_$corner
    rm -rf "$dir"
    mkdir -p "$dir"

    # Session
    start=$(date +%s)
    status=0
    FLAT_DESIGN=$design FLAT_OUT=$out SIGNOFF_MODE=$mode FLAT_CORNER=$corner timeout "$time_limit" \
      sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$dir/session.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))

    # Figures
    values=()
    result=FAIL
    if [[ -f $dir/summary.txt ]]; then
      result=$(awk '$1 == "result" { print $2 }' "$dir/summary.txt")
      for key in $keys; do
        value=$(awk -v key="$key" '$1 == key { print $2 }' "$dir/summary.txt")
        [[ $value =~ ^-?[0-9]+\.[0-9]+$ ]] || { value=-; [[ $result != PASS ]] || result=UNPARSED; }
        values+=("$value")
      done
    else
      values=(- - - - - - -)
      (( status == 0 )) || result=ERROR
    fi

    # Change of scan_en, timed in shift sessions only. A session without
    # these figures or without an endpoint has not checked it.
    if [[ $mode == shift ]]; then
      scan_values=()
      for key in $scan_keys; do
        value=-
        if [[ -f $dir/summary.txt ]]; then
          value=$(awk -v key="$key" '$1 == key { print $2 }' "$dir/summary.txt")
        fi
        [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || { value=-; [[ $result != PASS ]] || result=UNPARSED; }
        scan_values+=("$value")
      done
      if [[ ${scan_values[0]} == 0 && $result == PASS ]]; then
        result=UNPARSED
      fi
      scan_rows+=("$(printf "%-5s %9s %9s %9s" "$corner" "${scan_values[@]}")")
    fi

    if (( status == 124 )); then
      result=TIMEOUT
    elif (( status != 0 )) && [[ $result == PASS ]]; then
      result=CRASH
    elif (( status == 0 )) && [[ $result != PASS ]]; then
      result=UNPARSED
    fi
    printf "%-6s %-5s %9s %9s %9s %9s %9s %9s %9s %6s  %s\n" "$mode" "$corner" "${values[@]}" \
      "$seconds" "$result" | tee -a "$table"

    if [[ $result != PASS ]]; then
      failed=1
      grep -E "^(Error|flat timing fault)" "$dir/session.log" | head -n 5 | sed 's/^/    /' || true
      (( status == 0 )) || grep -qE "^(Error|flat timing fault)" "$dir/session.log" ||
        tail -n 5 "$dir/session.log" | sed 's/^/    /'
    fi
  done
done

if (( ${#scan_rows[@]} )); then
  printf "\nscan_en change, shift mode\n%-5s %9s %9s %9s\n" corner endpoints setup hold | tee -a "$table"
  printf "%s\n" "${scan_rows[@]}" | tee -a "$table"
fi

if (( failed )); then
  echo "flat timing: $design failed, see $out"
  exit 1
fi
echo "flat timing: $design passed every mode and corner"
