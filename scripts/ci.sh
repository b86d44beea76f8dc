#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# signoff exits 0 on PASS, OPEN and PARTIAL; the verdict line must also not say FAIL or ERROR.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && ! grep -qE '^SIGNOFF (FAIL|ERROR)' "$log"
}

mkdir -p build/ci

# FUNCTION
step model python3 -m pytest -q model
step xcheck make xcheck
step xcheck_fault make xcheck-fault
step internal_checks make internal-checks
step top_bench signoff_step build/ci/top_bench.log signoff/siu_top.toml --only lock,design,bench --out build/signoff/ci_top_bench
step lane_bench signoff_step build/ci/lane_bench.log signoff/siu_lane.toml --only lock,design,bench --out build/signoff/ci_lane_bench
step top_mutants signoff_step build/ci/top_mutants.log signoff/siu_top.toml --only mutants --out build/signoff/ci_top_mutants

# Coverage runs on every landing since the RTL freeze.
step top_coverage signoff_step build/ci/top_coverage.log signoff/siu_top.toml --only coverage --out build/signoff/ci_top_coverage
step lane_coverage signoff_step build/ci/lane_coverage.log signoff/siu_lane.toml --only coverage --out build/signoff/ci_lane_coverage

# ECO REVISION
# The rounding ECO's sticky identity, and its matching guide against the patched RTL.
step eco_sticky_proof make eco-sticky-proof
step eco_guide_proof make eco-source lane-eco-guide-proof

# FLOW
step lane_place make ci-flow
step lane_check_fault make lane-check-fault
step lane_early signoff_step build/ci/lane_early.log signoff/siu_lane.toml --early build/siu_lane/placed.odb --out build/signoff/ci_lane_early
step top_synth make top-synth
step top_early signoff_step build/ci/top_early.log signoff/siu_top.toml --early build/siu_top/synth.v --out build/signoff/ci_top_early

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
