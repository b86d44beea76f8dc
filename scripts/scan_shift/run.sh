#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export TMPDIR=/tmp

flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_dir=$flow_home/platforms/asap7/verilog/stdcell
here=scripts/scan_shift

usage() {
  echo "usage: scripts/scan_shift/run.sh [--fault swap|bypass]" >&2
  exit 2
}

source scripts/levels.sh
out=$root/build/checks/scan$suffix
placed_only=()

# The database is copied first, because the flow may rewrite it during the run.
write_netlist() {
  local level=$1
  local work=$2
  database_of "$level"
  if [ -z "$database" ]; then
    echo "$level: no database under build/$level$suffix"
    return 1
  fi
  [ "$database_stage" = final ] || placed_only+=("$level")
  rm -rf "$work"
  mkdir -p "$work"
  cp "$database" "$work/$level.odb"
  echo "$level: netlist of $database ($(date -r "$database" '+%F %T'))"
  SCAN_ODB=$work/$level.odb SCAN_NETLIST=$work/$level.v \
    openroad -no_splash -exit -threads 1 $here/write_netlist.tcl > "$work/write_netlist.log" 2>&1
}

# Icarus, with every kit cell model read in place. The kit ships RVT models
# only, and the simulation copies name every cell by its RVT twin.
simulate() {
  local work=$1
  shift
  local models=()
  for group in AO INVBUF OA SEQ SIMPLE; do
    models+=(-l "$(ls "$cell_dir"/asap7sc7p5t_${group}_RVT_TT_*.v)")
  done

  if ! iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb -I "$work" \
      $here/scan_shift_tb.sv "$@" sim/fakeram7_64x256.sv sim/fakeregfile_32x46.sv sim/fakeregfile_64x64.sv \
      "${models[@]}" > "$work/compile.log" 2>&1; then
    grep -E "error" "$work/compile.log" | head -n 10
    echo "scan shift: FAIL, compile error (log in $work/compile.log)"
    return 1
  fi
  timeout 1200 vvp -n "$work/shift.vvp" > "$work/simulation.log" 2>&1
  grep -vE "finish called" "$work/simulation.log"
  grep -qE "^scan shift: PASS" "$work/simulation.log"
}

# One level: chain structure from the netlist, then the shift simulation.
check_level() {
  local level=$1
  local work=$2
  shift 2
  local failed=0
  echo "== $level"
  python3 $here/chains.py --out "$work" "$@" || failed=1
  local netlists=("$work/siu_lane_sim.v")
  [ "$level" = siu_top ] && netlists=("$work/siu_top_sim.v" "$work/siu_lane_sim.v")
  simulate "$work" "${netlists[@]}" || failed=1
  return $failed
}

# NORMAL RUN
# The two levels simulate side by side, one thread each.
check_design() {
  local failed=0
  write_netlist siu_lane "$out/siu_lane" || return 1
  write_netlist siu_top "$out/siu_top" || return 1

  check_level siu_lane "$out/siu_lane" --lane "$out/siu_lane/siu_lane.v" > "$out/siu_lane/check.log" 2>&1 &
  local lane_job=$!
  check_level siu_top "$out/siu_top" --lane "$out/siu_lane/siu_lane.v" --top "$out/siu_top/siu_top.v" \
    > "$out/siu_top/check.log" 2>&1 &
  local top_job=$!
  wait $lane_job || failed=1
  wait $top_job || failed=1
  cat "$out/siu_lane/check.log" "$out/siu_top/check.log"

  # A placed database is checked so that its chains are seen, but it does not
  # sign off the level.
  local level
  for level in "${placed_only[@]}"; do
    echo "FAIL  $level has no final database, so its chains were checked on build/$level$suffix/placed.odb only"
    failed=1
  done

  if [ "$failed" -ne 0 ]; then
    echo "scan-shift: FAIL"
    return 1
  fi
  echo "scan-shift: PASS"
}

# FAULT RUN
# A scratch copy of the partition netlist is broken on purpose. The check
# must fail, and for the reason that the fault implies.
check_fault() {
  local kind=$1
  local fault_dir=$out/fault_$kind
  rm -rf "$fault_dir"
  write_netlist siu_lane "$fault_dir" || return 1
  python3 tests/faults/scan_chain_fault.py "$kind" "$fault_dir/siu_lane.v" "$fault_dir/siu_lane_fault.v" || return 1

  check_level siu_lane "$fault_dir" --lane "$fault_dir/siu_lane_fault.v" > "$fault_dir/check.log" 2>&1
  local status=$?
  grep -E "^(FAIL|chain structure|scan shift)" "$fault_dir/check.log"

  local caught=0
  case "$kind" in
    swap)
      grep -qE "^FAIL  scan_in\[0\] reaches scan_out\[1\]" "$fault_dir/check.log" &&
        grep -qE "^scan shift: FAIL" "$fault_dir/check.log" && caught=1 ;;
    bypass)
      grep -qE "is on no chain$" "$fault_dir/check.log" &&
        grep -qE "^FAIL  chain lengths add up to" "$fault_dir/check.log" && caught=1 ;;
  esac
  if [ "$status" -ne 0 ] && [ "$caught" -eq 1 ]; then
    echo "scan-shift-fault: PASS, the check caught the $kind fault"
    return 0
  fi
  echo "scan-shift-fault: FAIL, the check did not report the $kind fault"
  return 1
}

case "${1:-}" in
  "")      check_design ;;
  --fault) [ $# -eq 2 ] && [[ "$2" =~ ^(swap|bypass)$ ]] || usage; check_fault "$2" ;;
  *)       usage ;;
esac
