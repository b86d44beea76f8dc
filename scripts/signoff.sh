#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

jobs=${SIGNOFF_JOBS:-4}
logs=build/checks/signoff
rm -rf "$logs"
mkdir -p "$logs"

# Every item runs, whatever failed before it, so that one run shows every
# result. The last line that matches an item's pattern is its verdict, and an
# item without a pattern is judged by its exit status alone. An own check
# that stands in signoff/pending is marked so. Items run in chains side by
# side, so each writes its log and its summary line to files of its own.
item() {
  local name=$1
  local pattern=$2
  shift 2
  local log=$logs/$name.log
  local start=$SECONDS
  echo "$(date +%H:%M) start $name"
  "$@" > "$log" 2>&1
  local status=$?

  local verdict=""
  [ -n "$pattern" ] && verdict=$(grep -E "$pattern" "$log" | tail -n 1)
  if [ -z "$verdict" ]; then
    verdict="exit $status"
    [ -n "$pattern" ] && verdict="$verdict, no result line"
  fi
  local result=PASS
  if [ "$status" -ne 0 ] || [[ "$verdict" =~ FAIL|ERROR|"no result line" ]]; then
    result=FAIL
    grep -qE "^$name[[:space:]]" signoff/pending 2>/dev/null && verdict="$verdict (listed in signoff/pending)"
  fi
  printf '%-20s %-4s %4d min  %s\n' "$name" "$result" $(((SECONDS - start) / 60)) "$verdict" > "$logs/$name.result"
  echo "$(date +%H:%M) $result $name"
  [ "$result" = PASS ]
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

run() {
  make --no-print-directory "$@"
}

# CHAINS
# The partition comes first, since the top reads its views. Then the top and
# the revised partition are built side by side, and each sign-off run starts
# once its database and its partition's sign-off run are written. A chain
# goes on after a failed item, so that every later item still reports.
await() {
  local name
  for name in "$@"; do
    while [ ! -f "$logs/$name.result" ]; do sleep 30; done
  done
}

rtl_checks() {
  item xcheck "^xcheck: " run xcheck
  item internal-checks "^internal-checks: " run internal-checks
  item eco-sticky-proof "^eco-sticky-proof: " run eco-sticky-proof
}

lane_chain() {
  item lane-eco-final "" run lane-eco-final
  item signoff-siu_lane "^SIGNOFF " signoff_level siu_lane &
  item signoff-siu_lane_eco "^SIGNOFF " signoff_level siu_lane_eco
  wait
}

base_top_chain() {
  item top-final "" run top-final
  await signoff-siu_lane
  item signoff-siu_top "^SIGNOFF " signoff_level siu_top &
  item scan-shift "^scan-shift: " run scan-shift
  item eco-reserves-top "" run top-reserves
  item eco-reserves-lane "" run lane-reserves
  wait
  item flat-timing "^flat timing: " run flat-timing
  await top-eco-final
  item targets "^targets: " run targets
}

# The revised top starts from the base top's routed database and reads the
# revised partition's views. The targets of the base chain wait for it too,
# since they measure the SLVT share of all four levels.
revised_top_chain() {
  await top-final lane-eco-final
  item top-eco-final "" run top-eco-final

  # Scan shift reads the database itself, so it runs beside the sign-off.
  item scan-shift-eco "^scan-shift: " run scan-shift-eco &
  await signoff-siu_lane_eco
  item signoff-siu_top_eco "^SIGNOFF " signoff_level siu_top_eco
  item flat-timing-eco "^flat timing: " run flat-timing-eco
  wait
}

# The patched copy is written once, before anything reads it.
item eco-source "" run eco-source
item xcheck-eco "^xcheck: " run xcheck-eco
rtl_checks &

item lane-final "" run lane-final
lane_chain &
base_top_chain &
revised_top_chain
wait

echo
echo "=== summary (logs in $logs)"
order=(eco-source xcheck-eco xcheck internal-checks eco-sticky-proof lane-final lane-eco-final top-final top-eco-final
       signoff-siu_lane signoff-siu_top signoff-siu_lane_eco signoff-siu_top_eco
       scan-shift flat-timing targets scan-shift-eco flat-timing-eco eco-reserves-lane eco-reserves-top)
failed=0
for name in "${order[@]}"; do
  if [ -f "$logs/$name.result" ]; then
    cat "$logs/$name.result"
    grep -q "^$name *PASS" "$logs/$name.result" || failed=$((failed + 1))
  else
    printf '%-20s FAIL  no result\n' "$name"
    failed=$((failed + 1))
  fi
done
echo "signoff: $((${#order[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
