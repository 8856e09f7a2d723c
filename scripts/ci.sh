#!/usr/bin/env bash
# Test steps run by CI
set -u -o pipefail

cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
results=build/flow/results/ihp-sg13g2/yacuiba_bicm/base

# Run one step and count it
step() {
  local name="$1"
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: step $name FAILED after $((SECONDS - start)) s"
  fi
}

# Check that a signoff run ended without a failure
signoff_step() {
  local log="$1"
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq "SIGNOFF (PASS|PARTIAL|OPEN)"
}

mkdir -p build/ci

step model make model-test
step function signoff_step build/ci/function.log signoff/yacuiba_bicm.toml -j 8 \
  --only lock,design,bench,coverage,mutants --out build/ci/signoff_function
step bench-lanes1 make bench-lanes1
step write-time make write-time
step flow make ci-flow
step scan-sim make scan-sim RESULTS="$PWD/$results" SIM_ODB=3_5_place_dp.odb
step scan-func-sim make scan-func-sim RESULTS="$PWD/$results" SIM_ODB=3_5_place_dp.odb
step reset-sim make reset-sim RESULTS="$PWD/$results" SIM_ODB=3_5_place_dp.odb
step early signoff_step build/ci/early.log signoff/yacuiba_bicm.toml -j 8 \
  --early "$results/3_3_place_gp.odb" --out build/ci/signoff_early

if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
