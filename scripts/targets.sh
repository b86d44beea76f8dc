#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${TARGETS_OUT:-$root/build/checks/targets}
mkdir -p "$out"
source scripts/levels.sh

usage() {
  echo "usage: scripts/targets.sh [--fault]" >&2
  exit 2
}

# DATABASE TARGETS
# TARGETS_LANE_ECO_ODB and TARGETS_TOP_ECO_ODB can name the revised levels'
# databases for their SLVT share, as TARGETS_LANE_ODB and TARGETS_TOP_ODB do
# for the base levels.
check_databases() {
  openroad -no_splash -exit -threads 1 scripts/targets.tcl 2>&1 | tee "$out/targets.log"
  return "${PIPESTATUS[0]}"
}

# A level's database from TARGETS_LANE_ODB or TARGETS_TOP_ODB, else its final
# one. The sign-off run's netlist and parasitics belong to it only if the run
# read a file with the same contents.
level_database() {
  case $1 in
    siu_lane) echo "${TARGETS_LANE_ODB:-build/siu_lane/final.odb}" ;;
    siu_top)  echo "${TARGETS_TOP_ODB:-build/siu_top/final.odb}" ;;
  esac
}

signoff_matches() {
  local level=$1
  local file=$2
  local recorded
  [ -f "build/signoff/$level/report.json" ] || return 1
  recorded=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
    "build/signoff/$level/report.json" "build/$level/final.odb" 2>/dev/null)
  [ -n "$recorded" ] && [ "$recorded" = "$(sha256sum "$file" | cut -d' ' -f1)" ]
}

# CLOCK TARGETS
# One sta session for each level, mode and corner that has something to
# measure: the balance of the top's and the partitions' registers in func
# mode, and the slew on clock paths wherever an SDC limits it.
slew_limited() {
  local sdc=$1
  grep -v '^[[:space:]]*#' "$sdc" | grep -q 'set_max_transition.*-clock_path'
}

clock_session() {
  local level=$1
  local mode=$2
  local corner=$3
  local checks=$4
  local log=$out/clocks_${level}_${mode}_$corner.log
  local top_netlist=""
  local top_spef=""
  if [ "$level" = siu_top ]; then
    top_netlist=$root/build/signoff/siu_top/layout/final.v
    top_spef=$root/build/signoff/siu_top/parasitics/$corner.spef
  fi
  CLOCK_CHECKS="$checks" FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBERTY="$(liberty_of "$corner")" \
    FLAT_LANE_NETLIST=$root/build/signoff/siu_lane/layout/final.v \
    FLAT_LANE_SPEF=$root/build/signoff/siu_lane/parasitics/$corner.spef \
    FLAT_TOP_NETLIST="$top_netlist" FLAT_TOP_SPEF="$top_spef" \
    FLAT_SDC=constraints/${level}_$mode.sdc FLAT_TREE_BUILT=1 \
    timeout 1800 sta -no_splash -exit -threads 1 scripts/clock_targets.tcl > "$log" 2>&1
  local status=$?
  grep -E "^(pass|FAIL|figure|        )" "$log"
  if ! grep -qE "^clock targets .*: (PASS|FAIL)$" "$log"; then
    echo "FAIL    $level $mode $corner clock session ended without a result (log in $log)"
    return 1
  fi
  return $status
}

check_clocks() {
  local failed=0
  local limited=()
  local sdc
  for sdc in constraints/siu_*_*.sdc; do
    slew_limited "$sdc" && limited+=("$sdc")
  done
  echo ""
  if [ ${#limited[@]} -eq 0 ]; then
    echo "note    clock-pin slew not measured: no SDC in constraints/ sets set_max_transition -clock_path"
  fi

  local level mode corner checks run
  for level in siu_lane siu_top; do
    for mode in func shift; do
      checks=""
      [ "$level" = siu_top ] && [ "$mode" = func ] && checks="balance"
      slew_limited constraints/${level}_$mode.sdc && checks="$checks slew"
      [ -n "$checks" ] || continue

      # The partition's own run is needed in every session, the top's in its own.
      local needed=siu_lane
      local missing=""
      [ "$level" = siu_top ] && needed="siu_lane siu_top"
      for run in $needed; do
        local file
        file=$(level_database "$run")
        if [ ! -f "$file" ]; then
          missing="$missing, $run is not routed (no $file)"
        elif [ "$file" = "build/$run/final.odb" ]; then
          signoff_current "$run" || missing="$missing, $file has no sign-off run"
        elif ! signoff_matches "$run" "$file"; then
          missing="$missing, $file is not the database of the sign-off run"
        fi
      done
      if [ -n "$missing" ]; then
        echo "FAIL    $level $mode clocks ($checks) not measured$missing"
        failed=1
        continue
      fi

      for corner in SS FF; do
        echo "== clocks $level $mode $corner:$checks"
        clock_session "$level" "$mode" "$corner" "$checks" || failed=1
      done
    done
  done
  return $failed
}

check_design() {
  local failed=0
  check_databases || failed=1
  check_clocks || failed=1
  echo ""
  if [ "$failed" -ne 0 ]; then
    echo "targets: FAIL"
    return 1
  fi
  echo "targets: PASS"
}

# FAULT RUNS
# Scratch copies of the routed levels with one deliberate fault each: the top
# with one partition moved must fail on its channel, and the partition with
# spare cells added must fail on its cells as placed.
fault_case() {
  local level=$1
  local script=$2
  local pattern=$3
  local what=$4
  local variable=TARGETS_TOP_ODB
  [ "$level" = siu_lane ] && variable=TARGETS_LANE_ODB
  local source=${!variable:-}
  if [ -z "$source" ]; then
    database_of "$level"
    source=$database
  fi
  if [ -z "$source" ]; then
    echo "targets-fault: FAIL, no database of $level"
    return 1
  fi

  local name
  name=$(basename "$script" .tcl)
  if ! FAULT_SOURCE_ODB=$source FAULT_ODB=$fault_dir/$level.odb openroad -no_splash -exit -threads 1 \
      "$script" > "$fault_dir/$name.fault.log" 2>&1; then
    echo "targets-fault: FAIL, $script could not be applied (log in $fault_dir/$name.fault.log)"
    return 1
  fi

  env "$variable=$fault_dir/$level.odb" openroad -no_splash -exit -threads 1 scripts/targets.tcl \
    > "$fault_dir/$name.log" 2>&1
  local status=$?
  grep -E "$pattern|^database targets:" "$fault_dir/$name.log"
  if [ "$status" -ne 0 ] && grep -qE "$pattern" "$fault_dir/$name.log"; then
    echo "targets-fault: PASS, the check caught $what (from $source)"
    return 0
  fi
  echo "targets-fault: FAIL, the check did not report $what"
  return 1
}

# The SLVT limit is lowered to 1%, under every level's share, and each of the
# four levels must then fail on its measured share.
slvt_fault() {
  SLVT_LIMIT=0.01 openroad -no_splash -exit -threads 1 scripts/targets.tcl > "$fault_dir/slvt_limit.log" 2>&1
  local status=$?
  grep -E "SLVT share|^database targets:" "$fault_dir/slvt_limit.log"

  local missed=""
  local level
  for level in siu_lane siu_top siu_lane_eco siu_top_eco; do
    grep -qE "^FAIL +$level: SLVT share [0-9.]+% of [0-9]+ cells, limit 1% " "$fault_dir/slvt_limit.log" \
      || missed="$missed $level"
  done
  if [ -n "$missed" ]; then
    echo "targets-fault: FAIL, no SLVT share over a 1% limit was reported at$missed"
    return 1
  fi
  if [ "$status" -eq 0 ]; then
    echo "targets-fault: FAIL, the check passed with a 1% SLVT limit"
    return 1
  fi
  echo "targets-fault: PASS, the check caught the SLVT share over a 1% limit at all four levels"
}

check_fault() {
  fault_dir=$out/fault
  rm -rf "$fault_dir"
  mkdir -p "$fault_dir"
  local failed=0
  fault_case siu_top tests/faults/targets_wide_channel.tcl \
    "^FAIL +channel u_lane2 to u_lane3 12\.[0-9]+ um" "the widened channel" || failed=1
  fault_case siu_lane tests/faults/targets_extra_cells.tcl \
    "^FAIL +cells as placed [0-9]+, planned 36300 " "the partition's added cells" || failed=1
  slvt_fault || failed=1
  return $failed
}

case "${1:-}" in
  "")      check_design ;;
  --fault) check_fault ;;
  *)       usage ;;
esac
