#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

jobs=${SIGNOFF_JOBS:-4}
logs=build/checks/signoff
mkdir -p "$logs"
summary=()
failed=0

# Every item runs, whatever failed before it, so that one run shows every
# result. The last line that matches an item's pattern is its verdict, and an
# item without a pattern is judged by its exit status alone. An own check
# that stands in signoff/pending is marked so.
item() {
  local name=$1
  local pattern=$2
  shift 2
  local log=$logs/$name.log
  local start=$SECONDS
  echo "=== $name"
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}

  local verdict=""
  [ -n "$pattern" ] && verdict=$(grep -E "$pattern" "$log" | tail -n 1)
  if [ -z "$verdict" ]; then
    verdict="exit $status"
    [ -n "$pattern" ] && verdict="$verdict, no result line"
  fi
  local result=PASS
  if [ "$status" -ne 0 ] || [[ "$verdict" =~ FAIL|ERROR|"no result line" ]]; then
    result=FAIL
    failed=$((failed + 1))
    grep -qE "^$name[[:space:]]" signoff/pending 2>/dev/null && verdict="$verdict (listed in signoff/pending)"
  fi
  summary+=("$(printf '%-17s %-4s %4d min  %s' "$name" "$result" $(((SECONDS - start) / 60)) "$verdict")")
}

# Only SIGNOFF PASS signs a level off. OPEN and PARTIAL exit 0, so they are
# turned into a failure here.
signoff_level() {
  local level=$1
  signoff run "signoff/$level.toml" -j "$jobs" --out "build/signoff/$level" || return
  local verdict
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
    "build/signoff/$level/report.json" 2>/dev/null)
  [ "$verdict" = PASS ]
}

# BUILD
item lane-final "" make --no-print-directory lane-final
item top-final "" make --no-print-directory top-final
item eco-source "" make --no-print-directory eco-source
item lane-eco-final "" make --no-print-directory lane-eco-final
item top-eco-final "" make --no-print-directory top-eco-final

# SIGN-OFF COMMAND
item signoff-siu_lane "^SIGNOFF " signoff_level siu_lane
item signoff-siu_top "^SIGNOFF " signoff_level siu_top
item signoff-siu_lane_eco "^SIGNOFF " signoff_level siu_lane_eco
item signoff-siu_top_eco "^SIGNOFF " signoff_level siu_top_eco

# OWN CHECKS
item scan-shift "^scan-shift: " make --no-print-directory scan-shift
item xcheck "^xcheck: " make --no-print-directory xcheck
item internal-checks "^internal-checks: " make --no-print-directory internal-checks
item eco-sticky-proof "^eco-sticky-proof: " make --no-print-directory eco-sticky-proof
item flat-timing "^flat timing: " make --no-print-directory flat-timing
item targets "^targets: " make --no-print-directory targets
item scan-shift-eco "^scan-shift: " make --no-print-directory scan-shift-eco
item xcheck-eco "^xcheck: " make --no-print-directory xcheck-eco
item flat-timing-eco "^flat timing: " make --no-print-directory flat-timing-eco
item eco-reserves-lane "" make --no-print-directory lane-reserves
item eco-reserves-top "" make --no-print-directory top-reserves

echo
echo "=== summary (logs in $logs)"
printf '%s\n' "${summary[@]}"
echo "signoff: $((${#summary[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
