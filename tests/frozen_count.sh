#!/usr/bin/env bash
# scripts/frozen_count.py on sign-off reports made up here, in a temporary folder: within and at the
# bar of 250 it passes; one cell over, a missing figure, a frozen check that did not run and a missing
# file each fail.
set -u
cd "$(dirname "$0")/.."
cases=$(mktemp -d)
trap 'rm -rf "$cases"' EXIT
python3 - "$cases" <<'PY'
import json, sys
folder = sys.argv[1]
def report(figures, status="pass"):
    return {"name": "xcvr_guard", "checks": {"frozen": {"status": status, "items": [],
            "figures": {k: {"value": v, "recorded": False, "scale": None} for k, v in figures.items()}}}}
within = dict(cells_added=7, cells_removed=5, cells_moved=0, cells_resized=2, nets_rerouted=920)
cases = {
    "within": report(within),
    "at_bar": report(dict(within, cells_removed=243)),     # 7 + 243 + 0 = 250
    "over": report(dict(within, cells_moved=1, cells_removed=243)),  # 251
    "missing": report({k: v for k, v in within.items() if k != "cells_moved"}),
    "not_run": report({}, status="not run"),
}
for name, content in cases.items():
    with open(f"{folder}/{name}.json", "w") as handle:
        json.dump(content, handle)
PY
status=0
expect() {
  local want="$1" file="$2" out code
  out=$(python3 scripts/frozen_count.py "$file" 2>&1); code=$?
  if { [ "$want" = pass ] && [ $code -eq 0 ]; } || { [ "$want" = fail ] && [ $code -eq 1 ]; }; then
    echo "ok   $want $(basename "$file"): $(echo "$out" | tail -n 1)"
  else
    echo "MISS expected $want on $(basename "$file"), exit $code: $(echo "$out" | tail -n 1)"; status=1
  fi
}
expect pass "$cases/within.json"
expect pass "$cases/at_bar.json"
expect fail "$cases/over.json"
expect fail "$cases/missing.json"
expect fail "$cases/not_run.json"
expect fail "$cases/no_such_file.json"
[ $status -eq 0 ] && echo "FROZEN COUNT TESTS PASS" || echo "FROZEN COUNT TESTS FAIL"
exit $status
