#!/usr/bin/env bash
# Checks run on every landing; prints one result line a check and a total
set -uo pipefail
cd "$(dirname "$0")/.."

cores="${NUM_CORES:-12}"
passed=0
failed=0
log_dir=build/ci
mkdir -p "$log_dir"

run_check() {
  local name="$1"
  shift
  local started=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - started)) s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log"
  fi
}

# signoff prints SIGNOFF PARTIAL for a run with --only or --early; anything else fails here.
signoff_partial() {
  signoff run "$@" -j "$cores" | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PARTIAL'
}

run_check frozen_count tests/frozen_count.sh
run_check spef_net_caps tests/spef_net_caps.sh
run_check function signoff_partial signoff/xcvr.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
run_check guard_function signoff_partial signoff/xcvr_guard.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_guard_function
run_check place make place NUM_CORES="$cores"
run_check placed_design make check-placed NUM_CORES="$cores"
run_check floorplan make check-floorplan NUM_CORES="$cores"
run_check early signoff_partial signoff/xcvr.toml --early build/xcvr/3_place.odb --out build/signoff/ci_early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
