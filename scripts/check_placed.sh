#!/usr/bin/env bash
# Placed design: no unconstrained endpoint, no constraint that matches
# nothing, legal macros and every supply pin connected, in each mode
set -uo pipefail
cd "$(dirname "$0")/.."

database="${1:-build/xcvr/3_place.odb}"
out=build/check_placed
mkdir -p "$out"
status=0

if [ ! -f "$database" ]; then
  echo "CHECK PLACED FAIL: $database is missing"
  exit 1
fi

for mode in func shift; do
  case $mode in
    func) sdc=flow/xcvr.sdc ;;
    shift) sdc=flow/xcvr_shift.sdc ;;
  esac
  log="$out/$mode.log"
  PLACED_DB="$database" MODE=$mode SDC=$sdc timeout 900 \
    openroad -no_init -no_splash -exit scripts/check_placed.tcl >"$log" 2>&1
  result=$?
  if [ $result -ne 0 ] || ! grep -q '^check_placed: 0 failures' "$log"; then
    echo "CHECK PLACED FAIL: mode $mode, openroad exit $result, see $log"
    grep '^FAIL' "$log"
    status=1
    continue
  fi
  unmatched=$(sed -n '/^BEGIN SDC/,/^END SDC/p' "$log" | grep -c 'WARNING\|Warning\|ERROR\|Error')
  unconstrained=$(sed -n '/^BEGIN UNCONSTRAINED/,/^END UNCONSTRAINED/p' "$log" | grep -vc '^BEGIN\|^END')
  echo "mode $mode: $unmatched constraint warnings, $unconstrained lines of unconstrained endpoints"
  if [ "$unmatched" -ne 0 ] || [ "$unconstrained" -ne 0 ]; then
    sed -n '/^BEGIN SDC/,/^END UNCONSTRAINED/p' "$log" | grep -v '^BEGIN\|^END' | head -20
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "CHECK PLACED PASS: $database"
else
  echo "CHECK PLACED FAIL: $database"
fi
exit $status
