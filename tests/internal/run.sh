#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export TMPDIR=/tmp

out=${BUILD:-$root/build}/checks/internal
runs=()

usage() {
  echo "usage: tests/internal/run.sh [--fault]" >&2
  exit 2
}

# Build the testbench with the checkers bound in, against the RTL in $2.
# The kit's clock gate model drives its latch through the delayed pins of its
# timing checks, which Verilator ignores, so the plain model in tests/internal
# stands in for it.
build_bench() {
  local work=$1
  local rtl_dir=$2

  rm -rf "$work"
  mkdir -p "$work"

  if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
      --cc --main --exe --prefix Vbench --top-module siu_tb -o bench \
      --x-initial unique --x-assign unique --Mdir "$work/obj" \
      "$rtl_dir"/*.sv sim/*.sv tests/internal/*.sv tb/siu_tb.sv > "$work/verilate.log" 2>&1; then
    grep -E "%Error" "$work/verilate.log" | head -n 10
    echo "verilator failed (log in $work/verilate.log)"
    return 1
  fi

  if ! make -s -C "$work/obj" -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
      > "$work/make.log" 2>&1; then
    grep -E "error" "$work/make.log" | head -n 10
    echo "C++ build failed (log in $work/make.log)"
    return 1
  fi
}

log_file() {
  echo "$1/$(echo "$2" | tr -d '+' | tr ' =' '__').log"
}

# Run every entry of the bench's run list and leave the failing entries in
# $failed_runs.
run_bench() {
  local work=$1
  shift
  local args log status
  failed_runs=()

  for args in "${runs[@]}"; do
    log=$(log_file "$work" "$args")
    timeout 120 "$work/obj/bench" +verilator+seed+1 $args "$@" > "$log" 2>&1
    status=$?

    if [ "$status" -ne 0 ] || grep -q "%Error" "$log" || [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" != "BENCH PASS" ]; then
      failed_runs+=("$args")
    fi
  done
}

# RUN LIST
if ! command -v verilator > /dev/null; then
  echo "internal-checks: FAIL, verilator not found"
  exit 1
fi

mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/siu_top.json"))["bench"]["plusargs"]))')
if [ "${#runs[@]}" -eq 0 ]; then
  echo "internal-checks: FAIL, no runs read from designs/siu_top.json"
  exit 1
fi

# NORMAL RUN
check_design() {
  local work=$out/design
  local args log

  if ! build_bench "$work" rtl; then
    echo "internal-checks: FAIL, the testbench did not build"
    return 1
  fi

  run_bench "$work"
  for args in "${failed_runs[@]}"; do
    log=$(log_file "$work" "$args")
    echo "$args: $(grep -m 1 -E '%Error|^ERROR|^BENCH FAIL' "$log" || tail -n 1 "$log")"
  done

  if [ "${#failed_runs[@]}" -ne 0 ]; then
    echo "internal-checks: FAIL, ${#failed_runs[@]} of ${#runs[@]} runs failed (logs in $work)"
    return 1
  fi
  echo "internal-checks: PASS"
}

# FAULT RUN
# Each patched copy must be caught by the checker instance named with it. The
# RTL's own assertions are switched off, as in the mutant runs, because one of
# them already catches the credit fault. A run that fails for any other
# reason does not count.
check_fault() {
  local failed=0
  local fault patch_file instance work args log caught first

  for fault in credit_limit_zero:siu_tb.dut.u_lane1.u_credit_check \
               return_gate_test_high:siu_tb.dut.g_port[1].u_return_fifo.u_return_gate.u_icg.u_gate_check; do
    patch_file=$root/tests/faults/${fault%%:*}.patch
    instance=${fault#*:}
    work=$out/fault/${fault%%:*}

    rm -rf "$work"
    mkdir -p "$work"
    cp -r rtl "$work/rtl"
    if ! patch -s -p1 -d "$work" < "$patch_file"; then
      echo "${fault%%:*}: $patch_file does not apply to rtl/"
      failed=1
      continue
    fi

    if ! build_bench "$work/bench" "$work/rtl"; then
      echo "${fault%%:*}: the testbench did not build"
      failed=1
      continue
    fi

    run_bench "$work/bench" +verilator+noassert
    caught=0
    first=""
    for args in "${failed_runs[@]}"; do
      log=$(log_file "$work/bench" "$args")
      if grep -qF "Assertion failed in $instance:" "$log"; then
        caught=$((caught + 1))
        [ -z "$first" ] && first="$args: $(grep -m 1 -F "Assertion failed in $instance:" "$log")"
      fi
    done

    if [ "$caught" -eq 0 ]; then
      echo "${fault%%:*}: not caught, ${#failed_runs[@]} of ${#runs[@]} runs failed without a message from $instance"
      failed=1
      continue
    fi
    echo "${fault%%:*}: caught in $caught of ${#runs[@]} runs, first in $first"
  done

  if [ "$failed" -ne 0 ]; then
    echo "internal-checks-fault: FAIL, the checkers did not catch every fault"
    return 1
  fi
  echo "internal-checks-fault: PASS, the checkers caught both faults"
}

case "${1:-}" in
  "")      check_design ;;
  --fault) check_fault ;;
  *)       usage ;;
esac
