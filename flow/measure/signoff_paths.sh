#!/usr/bin/env bash
# Worst path of each clock per mode, corner and check, from a sign-off run's
# timing reports: signoff_paths.sh SIGNOFF_OUT_FOLDER
set -euo pipefail
out=$1
test -d "$out/timing" || { echo "signoff_paths: no timing folder in $out" >&2; exit 1; }
found=0
for mode in func shift; do
  for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    for check in setup hold; do
      report=$out/timing/$mode/$corner/$check.rpt
      test -f "$report" || continue
      found=1
      awk -v m="$mode" -v c="$corner" -v k="$check" '
        /Path Group: clk_/ { group = $3 }
        /^Startpoint/ { start = $2 }
        /^Endpoint/ { end = $2 }
        /slack \(/ {
          if (group != "" && !(group in seen)) {
            seen[group] = 1
            printf "%-5s %-16s %-5s %-8s %9s  %s -> %s\n", m, c, k, group, $1, start, end
          }
          group = ""
        }' "$report"
    done
  done
done
test "$found" -eq 1 || { echo "signoff_paths: no setup or hold report in $out" >&2; exit 1; }
