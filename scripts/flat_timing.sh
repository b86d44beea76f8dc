#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export TMPDIR=/tmp

flow_home=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME=$flow_home
library_dir=$flow_home/platforms/asap7/lib/NLDM
signoff_out=$root/build/signoff
out=$root/build/checks/timing
jobs=${FLAT_JOBS:-3}

usage() {
  echo "usage: scripts/flat_timing.sh [--fault]" >&2
  exit 2
}

# Liberty of one corner: every Vt flavour, and the memories' typical views.
liberty_of() {
  local corner=$1
  local files=""
  for vt in L R SL; do
    files="$files $library_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz"
    files="$files $library_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz"
    files="$files $library_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz"
    files="$files $library_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz"
    files="$files $library_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib"
  done
  for memory in fakeregfile_64x64 fakeram7_64x256 fakeregfile_32x46; do
    files="$files $library_dir/$memory.lib"
  done
  echo "$files"
}

newest_database() {
  local level=$1
  local final=build/$level/final.odb
  local placed=build/$level/placed.odb
  if [ -f "$final" ] && { [ ! -f "$placed" ] || [ "$final" -nt "$placed" ]; }; then
    echo "$final"
  elif [ -f "$placed" ]; then
    echo "$placed"
  fi
}

# SOURCES
# The sign-off run's netlists and extracted parasitics are used once both
# levels have them. Until then each level's newest database is written out
# with parasitics estimated from placement.
choose_sources() {
  local complete=1
  for level in siu_lane siu_top; do
    for file in layout/final.v parasitics/SS.spef parasitics/FF.spef; do
      [ -f "$signoff_out/$level/$file" ] || complete=0
    done
  done

  if [ "$complete" -eq 1 ]; then
    source_kind=signoff
    lane_netlist=$signoff_out/siu_lane/layout/final.v
    top_netlist=$signoff_out/siu_top/layout/final.v
    tree_built=1
    echo "sources: sign-off netlists and extracted parasitics under build/signoff"
    return 0
  fi

  source_kind=estimate
  local estimate=$out/estimate
  mkdir -p "$estimate"
  tree_built=1
  for level in siu_lane siu_top; do
    local database
    database=$(newest_database $level)
    if [ -z "$database" ]; then
      echo "flat timing: FAIL, no database of $level"
      return 1
    fi
    echo "sources: $database ($(date -r "$database" '+%F %T')), parasitics estimated from placement"
    [[ "$database" == */final.odb ]] || tree_built=0
    cp "$database" "$estimate/$level.odb"

    local libraries
    libraries="$(liberty_of SS)"
    if [ "$level" = siu_top ] && [ -f build/flow/results/asap7/siu_lane/base/siu_lane_WC.lib ]; then
      libraries="$libraries $root/build/flow/results/asap7/siu_lane/base/siu_lane_WC.lib"
    fi
    if ! FLAT_LIBERTY="$libraries" FLAT_ODB="$estimate/$level.odb" FLAT_SPEF="$estimate/$level.spef" \
        FLAT_NETLIST="$estimate/$level.v" openroad -no_splash -exit -threads 1 \
        scripts/flat_timing_estimate.tcl > "$estimate/$level.log" 2>&1; then
      echo "flat timing: FAIL, writing the $level netlist failed (log in $estimate/$level.log)"
      return 1
    fi
  done
  lane_netlist=$estimate/siu_lane.v
  top_netlist=$estimate/siu_top.v
}

spef_of() {
  local level=$1
  local corner=$2
  if [ "$source_kind" = signoff ]; then
    echo "$signoff_out/$level/parasitics/$corner.spef"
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
    FLAT_LANE_NETLIST="$lane_netlist" FLAT_TOP_NETLIST="$top_netlist" \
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
      local log=$out/$source_kind/${mode}_$corner.log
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

  if [ "$source_kind" = estimate ]; then
    echo "note: parasitics estimated from placement, not extracted; figures are estimates"
  fi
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
