#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export TMPDIR=/tmp
out=$root/build/checks/targets
mkdir -p "$out"

usage() {
  echo "usage: scripts/targets.sh [--fault]" >&2
  exit 2
}

check_design() {
  openroad -no_splash -exit -threads 1 scripts/targets.tcl 2>&1 | tee "$out/targets.log"
  return "${PIPESTATUS[0]}"
}

# FAULT RUN
# A scratch copy of the top with one partition moved must fail on its channel.
check_fault() {
  local fault_dir=$out/fault
  local source
  rm -rf "$fault_dir"
  mkdir -p "$fault_dir"
  source=$(ls -t build/siu_top/final.odb build/siu_top/placed.odb 2>/dev/null | head -n 1)
  if [ -z "$source" ]; then
    echo "targets-fault: FAIL, no database of siu_top"
    return 1
  fi
  if ! FAULT_SOURCE_ODB=$source FAULT_ODB=$fault_dir/siu_top.odb openroad -no_splash -exit -threads 1 \
      tests/faults/targets_wide_channel.tcl > "$fault_dir/move.log" 2>&1; then
    echo "targets-fault: FAIL, the partition could not be moved (log in $fault_dir/move.log)"
    return 1
  fi

  TARGETS_TOP_ODB=$fault_dir/siu_top.odb openroad -no_splash -exit -threads 1 scripts/targets.tcl \
    > "$fault_dir/targets.log" 2>&1
  local status=$?
  grep -E "^(FAIL|pass) +channel|^targets:" "$fault_dir/targets.log"
  if [ "$status" -ne 0 ] && grep -qE "^FAIL +channel u_lane2 to u_lane3 12\.5[0-9]* um" "$fault_dir/targets.log"; then
    echo "targets-fault: PASS, the check caught the widened channel (moved from $source)"
    return 0
  fi
  echo "targets-fault: FAIL, the check did not report the widened channel"
  return 1
}

case "${1:-}" in
  "")      check_design ;;
  --fault) check_fault ;;
  *)       usage ;;
esac
