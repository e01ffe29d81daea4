#!/usr/bin/env bash
# Excerpt of a sign-off log for runs/: the first line, the check lines, the
# notes on the kit's extra rules, the rtl check's random points and the
# mutant survivors, then the last two lines. Fails on a log without a verdict.
set -euo pipefail
log="${1:?usage: release_excerpt.sh LOG}"
[ -s "$log" ] || { echo "release_excerpt: no log $log" >&2; exit 1; }
verdict=$(grep -E '^SIGNOFF (PASS|FAIL)' "$log" | tail -n 1) || true
[ -n "$verdict" ] || { echo "release_excerpt: $log has no verdict line" >&2; exit 1; }
head -n 1 "$log"
grep -E '^(PASS|FAIL|N/A|SKIP|ERROR)  |note: the kit.s extra rules|note: not a full proof|note: survivor' "$log"
grep -E '^figures: ' "$log" | tail -n 1
echo "$verdict"
