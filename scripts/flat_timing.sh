#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export TMPDIR=/tmp

flow_home=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME=$flow_home
jobs=${FLAT_JOBS:-3}
source scripts/levels.sh
out=$root/build/checks/timing$suffix

usage() {
  echo "usage: scripts/flat_timing.sh [--fault]" >&2
  exit 2
}

# SOURCES
# Each level is read from its sign-off run's netlist and extracted
# parasitics when that run read the level's final database. Otherwise its
# newest database is written out with parasitics estimated from placement,
# which can show the figures but never passes.
declare -A netlist_of
declare -A kind_of
estimated=()

choose_sources() {
  local estimate=$out/estimate
  local level
  tree_built=1
  estimated=()
  for level in siu_lane siu_top; do
    if signoff_current $level; then
      kind_of[$level]=signoff
      netlist_of[$level]=$root/build/signoff/$level$suffix/layout/final.v
      echo "sources: $level from its sign-off run (build/signoff/$level$suffix), extracted parasitics"
      continue
    fi

    database_of $level
    if [ -z "$database" ]; then
      echo "flat timing: FAIL, no database of $level"
      return 1
    fi
    kind_of[$level]=estimate
    if [ "$database_stage" = final ]; then
      estimated+=("$level: $database has no sign-off run, so its parasitics are estimated")
    else
      estimated+=("$level: no final database, so the placed one is timed with estimated parasitics")
      tree_built=0
    fi
    echo "sources: $level from $database ($(date -r "$database" '+%F %T')), no sign-off run of it, parasitics estimated from placement"
    mkdir -p "$estimate"
    cp "$database" "$estimate/$level.odb"

    local libraries
    libraries="$(liberty_of SS)"
    local views=build/flow/results/asap7/siu_lane/${revision:-base}
    if [ "$level" = siu_top ] && [ -f $views/siu_lane_WC.lib ]; then
      libraries="$libraries $root/$views/siu_lane_WC.lib"
    fi
    if ! FLAT_LIBERTY="$libraries" FLAT_ODB="$estimate/$level.odb" FLAT_SPEF="$estimate/$level.spef" \
        FLAT_NETLIST="$estimate/$level.v" openroad -no_splash -exit -threads 1 \
        scripts/flat_timing_estimate.tcl > "$estimate/$level.log" 2>&1; then
      echo "flat timing: FAIL, writing the $level netlist failed (log in $estimate/$level.log)"
      return 1
    fi
    netlist_of[$level]=$estimate/$level.v
  done
  if [ ${#estimated[@]} -eq 0 ]; then
    session_dir=$out/signoff
  else
    session_dir=$out/estimate
  fi
  mkdir -p "$session_dir"
}

spef_of() {
  local level=$1
  local corner=$2
  if [ "${kind_of[$level]}" = signoff ]; then
    echo "$root/build/signoff/$level$suffix/parasitics/$corner.spef"
  else
    echo "$out/estimate/$level.spef"
  fi
}

# One sta session for a mode and corner. The last line of its log is its verdict.
run_session() {
  local mode=$1
  local corner=$2
  local sdc=$3
  local log=$4
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBERTY="$(liberty_of "$corner")" \
    FLAT_LANE_NETLIST="${netlist_of[siu_lane]}" FLAT_TOP_NETLIST="${netlist_of[siu_top]}" \
    FLAT_LANE_SPEF="$(spef_of siu_lane "$corner")" FLAT_TOP_SPEF="$(spef_of siu_top "$corner")" \
    FLAT_SDC="$sdc" FLAT_TREE_BUILT=$tree_built \
    timeout 900 sta -no_splash -exit -threads 1 scripts/flat_timing.tcl > "$log" 2>&1
}

verdict_of() {
  local log=$1
  local line
  line=$(grep -E "^flat timing .*: (PASS|FAIL)" "$log" | tail -n 1)
  echo "${line:-flat timing: FAIL, the session ended without a result (log in $log)}"
}

summary_of() {
  local log=$1
  grep -E "^worst setup slack" "$log" | tail -n 1
  sed -n '/^Clock clk at register clock pins/,/^  u_lane3 mean/p; /^Clocks are ideal/p; /without a rising arrival/p' "$log"
}

# NORMAL RUN
check_design() {
  choose_sources || return 1
  local logs=()
  local running=0
  for mode in func shift; do
    for corner in SS FF; do
      local log=$session_dir/${mode}_$corner.log
      run_session $mode $corner constraints/siu_top_$mode.sdc "$log" &
      logs+=("$log")
      running=$((running + 1))
      if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
      fi
    done
  done
  wait

  local failed=0
  for log in "${logs[@]}"; do
    echo "== $(basename "$log" .log)"
    summary_of "$log"
    local verdict
    verdict=$(verdict_of "$log")
    echo "$verdict"
    [[ "$verdict" == *": PASS" ]] || failed=1
  done

  local reason
  for reason in "${estimated[@]}"; do
    echo "FAIL  $reason, and the figures above are estimates"
    failed=1
  done
  if [ "$failed" -ne 0 ]; then
    echo "flat timing: FAIL"
    return 1
  fi
  echo "flat timing: PASS"
}

# FAULT RUN
# The patched SDC cuts the core period by 200 ps. The session must fail on
# setup by more than 150 ps, or the check has not seen the cut.
check_fault() {
  local fault_dir=$out/fault
  local patch_file=$root/tests/faults/flat_timing_period.patch
  rm -rf "$fault_dir"
  mkdir -p "$fault_dir"
  cp -r constraints "$fault_dir/constraints"
  if ! patch -s -p1 -d "$fault_dir" < "$patch_file"; then
    echo "flat-timing-fault: FAIL, $patch_file does not apply to constraints/"
    return 1
  fi

  choose_sources || return 1
  local log=$fault_dir/func_SS.log
  run_session func SS "$fault_dir/constraints/siu_top_func.sdc" "$log"
  local verdict
  verdict=$(verdict_of "$log")
  summary_of "$log" | head -n 1
  echo "$verdict"

  local slack
  slack=$(sed -n 's/^worst setup slack \(-\?[0-9.]*\) ps.*/\1/p' "$log" | tail -n 1)
  if [[ "$verdict" == *"FAIL, negative setup"* ]] && [ -n "$slack" ] && awk -v s="$slack" 'BEGIN { exit !(s < -150) }'; then
    echo "flat-timing-fault: PASS, the check caught the tightened period"
    return 0
  fi
  echo "flat-timing-fault: FAIL, the check did not report the tightened period"
  return 1
}

case "${1:-}" in
  "")      check_design ;;
  --fault) check_fault ;;
  *)       usage ;;
esac
