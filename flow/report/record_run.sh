#!/usr/bin/env bash
# Copies a finished build's short reports into a run record folder, each
# under a fixed name, so that records of different runs compare file by file.
#
#   record_run.sh BUILD RUN_FOLDER
#
# BUILD is the build folder (build/ of a clean checkout): flow/ holds the
# base revision, flow/flight/ the flight revision, signoff/ the sign-off runs.
# make signoff measures the final databases only; before this, run
# make measure MEASURE_STAGE=grt, make measure-congestion, make picture and
# make flight-picture in the same checkout.
# A report that is missing stops the copy: a record with a silent gap would
# read as complete.
set -euo pipefail
build=$1
out=$2
base=$build/flow
flight=$build/flow/flight
mkdir -p "$out"

copy() {  # copy SOURCE NAME
  test -s "$1" || { echo "record_run: missing or empty $1" >&2; exit 1; }
  cp "$1" "$out/$2"
}

# BASE REVISION: layout, global route, clock tree, closure stages, final.
# The layout pictures at 900 px wide (ImageMagick), small enough to commit.
shrink() {  # shrink SOURCE NAME
  test -s "$1" || { echo "record_run: missing or empty $1" >&2; exit 1; }
  command -v convert >/dev/null || { echo "record_run: no ImageMagick convert" >&2; exit 1; }
  convert "$1" -resize 900x "$out/$2"
}
shrink "$base/reports/final.png"                        routed_small.png
copy "$base/reports/congestion.rpt"                     grt_congestion_summary.rpt
copy "$base/reports/overflow_grt.rpt"                   grt_overflow.rpt
for f in congestion.png congestion.rpt; do
  copy "$base/reports/measure_grt_$f"                   grt_$f
done
for f in setup_slow hold_fast hold_histogram_fast clocks_slow clocks_fast clock_tree_slow clock_tree_fast \
         transition_slow utilisation density sram_pins; do
  copy "$base/reports/measure_grt_$f.rpt"               grt_$f.rpt
  copy "$base/reports/measure_final_$f.rpt"             final_$f.rpt
done
copy "$base/reports/measure_grt_density.png"            grt_density.png
copy "$base/reports/measure_final_density.png"          final_density.png
copy "$base/reports/sram_flops.rpt"                     sram_flops_placed.rpt
copy "$base/reports/route.rpt"                          route.rpt
copy "$base/reports/eco.rpt"                            eco.rpt
copy "$base/reports/skew.rpt"                           skew.rpt
copy "$base/reports/loads.rpt"                          loads.rpt
copy "$base/reports/scan.rpt"                           scan.rpt
for corner in slow typ fast; do
  copy "$base/reports/model_check/check_$corner.rpt"    model_check_$corner.rpt
done

# DRT-1010 (pin off its track) messages per routed stage, from the logs.
{
  echo "DRT-1010 messages per stage log (grep -c), build $build"
  for log in route eco skew loads; do
    test -f "$base/logs/$log.log" || { echo "record_run: no $base/logs/$log.log" >&2; exit 1; }
    printf '%-6s %s\n' "$log" "$(grep -c 'DRT-1010' "$base/logs/$log.log" || true)"
  done
} > "$out/drt1010.txt"

# FLIGHT REVISION: the ECO's passes, its targets, final measurements.
for pass in 1 2 3 4; do
  copy "$flight/reports/flight_pass$pass.rpt"           flight_pass$pass.rpt
done
copy "$flight/reports/flight_targets.rpt"               flight_targets.rpt
copy "$flight/reports/flight_targets_broken.rpt"        flight_targets_broken.rpt
for f in setup_slow hold_fast hold_histogram_fast clocks_slow clocks_fast transition_slow utilisation density; do
  copy "$flight/reports/measure_final_$f.rpt"           flight_final_$f.rpt
done
copy "$flight/reports/measure_final_density.png"        flight_final_density.png
shrink "$flight/reports/final.png"                      flight_routed_small.png

# SIGN-OFF: worst path per mode, corner and check of each revision.
here=$(dirname "$0")
for rev in batroun_dau batroun_dau_flight; do
  test -f "$build/signoff/$rev/report.json" || { echo "record_run: no sign-off report for $rev" >&2; exit 1; }
  bash "$here/../measure/signoff_paths.sh" "$build/signoff/$rev" > "$out/worst_paths_${rev#batroun_dau}.rpt"
done
mv "$out/worst_paths_.rpt" "$out/worst_paths_base.rpt"
mv "$out/worst_paths__flight.rpt" "$out/worst_paths_flight.rpt"
echo "record_run: $(ls "$out" | wc -l) files in $out"
