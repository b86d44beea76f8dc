#!/usr/bin/env bash
# Collects the hand-off views of each level that has been signed off into
# build/handoff/LEVEL: GDS, netlist, SPEF per corner and SDC per mode, and
# for a partition its abstract LEF and Liberty per corner. The netlist and
# the parasitics are those that the sign-off command read and extracted.
set -euo pipefail
cd "$(dirname "$0")/.."

status=0
for level in "$@"; do
  base=${level%_eco}
  out=build/handoff/$level
  run=build/signoff/$level
  rm -rf "$out"
  mkdir -p "$out"

  files=("build/$level/final.gds:$level.gds" "$run/layout/final.v:$level.v")
  for corner in SS TT FF; do
    files+=("$run/parasitics/$corner.spef:${level}_$corner.spef")
  done
  for mode in func shift; do
    files+=("constraints/${base}_$mode.sdc:${level}_$mode.sdc")
  done
  if [ "$base" = siu_lane ]; then
    files+=("build/$level/siu_lane.lef:$level.lef")
    for corner in WC TC BC; do
      files+=("build/$level/siu_lane_$corner.lib:${level}_$corner.lib")
    done
  fi

  missing=()
  for entry in "${files[@]}"; do
    source_file=${entry%%:*}
    if [ -f "$source_file" ]; then
      cp "$source_file" "$out/${entry##*:}"
    else
      missing+=("$source_file")
    fi
  done
  if [ ${#missing[@]} -gt 0 ]; then
    echo "handoff $level: FAIL, missing ${missing[*]}"
    status=1
  else
    echo "handoff $level: $(ls "$out" | wc -l) views in $out"
  fi
done
exit $status
