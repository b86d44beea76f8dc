#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export TMPDIR=/tmp

flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_models=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
revision=${SIU_REVISION:-}
out=$root/build/checks/xcheck${revision:+_$revision}
rtl_dir=rtl
[ -n "$revision" ] && rtl_dir=build/$revision/source/rtl
verdict=""

usage() {
  echo "usage: tests/xcheck/run.sh [--fault]" >&2
  exit 2
}

# Build and run one level against the RTL in $2. Leaves the level's last
# line in $verdict and returns 0 only on a PASS from the testbench itself.
run_level() {
  local level=$1
  local rtl_dir=$2
  local work=$3
  local bench=tests/xcheck/${level}_xcheck.sv

  mkdir -p "$work"
  rm -f "$work/$level.vvp" "$work/$level.log"

  for file in "$cell_models" "$bench"; do
    if [ ! -f "$file" ]; then
      verdict="$level xcheck: FAIL, missing $file"
      echo "$verdict"
      return 1
    fi
  done

  if ! iverilog -g2012 -o "$work/$level.vvp" -s "${level}_xcheck" \
      "$rtl_dir"/*.sv sim/*.sv "$bench" -l "$cell_models" > "$work/$level.compile.log" 2>&1; then
    grep -E "error|Error" "$work/$level.compile.log" | head -n 10
    verdict="$level xcheck: FAIL, compile error (log in $work/$level.compile.log)"
    echo "$verdict"
    return 1
  fi

  timeout 120 vvp -n "$work/$level.vvp" > "$work/$level.log" 2>&1
  local status=$?

  grep -E "^[0-9.]+ ns \(" "$work/$level.log"
  verdict=$(grep -E "^$level xcheck: (PASS|FAIL)" "$work/$level.log" | tail -n 1)

  # Failed immediate assertions in the RTL print ERROR and let the run go on.
  local assertions
  assertions=$(grep -c "^ERROR: " "$work/$level.log")
  if [ "$assertions" -gt 0 ]; then
    grep -A1 "^ERROR: " "$work/$level.log" | head -n 10
  fi

  if [ -z "$verdict" ]; then
    verdict="$level xcheck: FAIL, simulation ended without a result (exit $status, log in $work/$level.log)"
    echo "$verdict"
    return 1
  fi
  echo "$verdict"

  if [ "$status" -ne 0 ] || [ "$assertions" -gt 0 ] || [[ "$verdict" != "$level xcheck: PASS,"* ]]; then
    [ "$assertions" -gt 0 ] && echo "$level xcheck: FAIL, $assertions RTL assertion failures"
    return 1
  fi
  return 0
}

# NORMAL RUN
check_design() {
  local failed=0

  run_level siu_top "$rtl_dir" "$out/top" || failed=1
  run_level siu_lane "$rtl_dir" "$out/lane" || failed=1

  if [ "$failed" -ne 0 ]; then
    echo "xcheck: FAIL"
    return 1
  fi
  echo "xcheck: PASS"
}

# FAULT RUN
# The patched copy must make the top-level check report unknown outputs. A
# compile error or a hang in that run proves nothing and fails the fault check.
check_fault() {
  local fault_dir=$out/fault
  local patch_file=$root/tests/faults/xcheck_missing_reset.patch

  rm -rf "$fault_dir"
  mkdir -p "$fault_dir"
  cp -r rtl "$fault_dir/rtl"
  if ! patch -s -p1 -d "$fault_dir" < "$patch_file"; then
    echo "xcheck-fault: FAIL, $patch_file does not apply to rtl/"
    return 1
  fi

  run_level siu_top "$fault_dir/rtl" "$fault_dir"
  local status=$?

  if [ "$status" -ne 0 ] && [[ "$verdict" =~ ^siu_top\ xcheck:\ FAIL,\ [1-9][0-9]*\ unknown ]]; then
    echo "xcheck-fault: PASS, the check caught the missing reset"
    return 0
  fi
  echo "xcheck-fault: FAIL, the check did not report the missing reset"
  return 1
}

case "${1:-}" in
  "")      check_design ;;
  --fault) check_fault ;;
  *)       usage ;;
esac
