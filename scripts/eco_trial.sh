#!/usr/bin/env bash
# Synthesizes a copy of the RTL with the given ECO patches and one without,
# and times the ECO stages of the level on both netlists.
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
shift
trial=build/eco_trial/$level
rm -rf "$trial"

for variant in base eco; do
  source_copy=$trial/$variant/source
  mkdir -p "$source_copy"
  cp -r rtl doc "$source_copy/"
  if [ "$variant" = eco ]; then
    for patch_file in "$@"; do patch -d "$source_copy" -p1 -s < "$patch_file"; done
  fi

  # The top reads the partition's views from its own work folder.
  work=$PWD/$trial/$variant/flow
  if [ "$level" = siu_top ]; then
    mkdir -p "$work/results/asap7/siu_lane"
    ln -sfn "$PWD/build/flow/results/asap7/siu_lane/base" "$work/results/asap7/siu_lane/base"
  fi
  make --no-print-directory "${level#siu_}-trial" WORK="$work" RTL_DIR="$PWD/$source_copy/rtl" \
    > "$trial/$variant.log" 2>&1 || true
done

# RESULTS
status=0
for variant in base eco; do
  echo "== $variant"
  grep -E "^(pass|FAIL) |^cells " "$trial/$variant.log" || { echo "no result"; status=1; }
done
exit $status
