#!/usr/bin/env bash
# Scan shift simulation of every chain of a placed or routed database
set -uo pipefail
cd "$(dirname "$0")/.."

database="${1:-build/xcvr/final.odb}"
out="${SCAN_SHIFT_DIR:-build/scan_shift}"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
bench=tests/scan_shift_tb.sv
jobs="${SCAN_SHIFT_JOBS:-4}"
started=$SECONDS

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# Runs a step under a time limit and names the step when it fails.
run_step() {
  local name="$1" limit="$2" log="$3"
  shift 3
  timeout "$limit" "$@" >"$log" 2>&1
  local status=$?
  if [ "$status" -eq 124 ]; then
    tail -n 20 "$log"
    fail "$name timed out after $limit s"
  elif [ "$status" -ne 0 ]; then
    tail -n 20 "$log"
    fail "$name exited with $status, see $log"
  fi
}

# tools and inputs
for tool in openroad verilator python3 make c++ timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
for file in "$database" "$liberty" "$bench" scripts/scan_chains.tcl scripts/liberty_models.py; do
  [ -f "$file" ] || fail "$file is missing"
done

rm -rf "$out"
mkdir -p "$out"

# chains and netlist
SCAN_DB="$database" SCAN_DIR="$out" timeout 600 \
  openroad -no_init -no_splash -threads "$jobs" -exit scripts/scan_chains.tcl 2>&1 | tee "$out/chains.log"
status=${PIPESTATUS[0]}
if [ "$status" -eq 124 ]; then
  fail "chain trace timed out after 600 s"
elif [ "$status" -ne 0 ]; then
  fail "chain trace of $database found faults or could not run (exit $status)"
fi
[ -s "$out/chains.txt" ] && [ -s "$out/xcvr.v" ] || fail "chain trace wrote no chain table or netlist"

# cell models and bench
run_step "cell models" 120 "$out/models.log" \
  python3 scripts/liberty_models.py "$liberty" "$out/xcvr.v" "$out/cells.v"
run_step "Verilator build" 1200 "$out/verilator.log" \
  verilator --binary --timing -j "$jobs" --top-module scan_shift_tb -Mdir "$out/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
  "$out/cells.v" "$out/macros.v" "$out/xcvr.v" "$bench"

# shift
# Every flop starts from a random value, so a chain cannot pass on its
# initial state.
lengths=$(awk '{ printf "+length%d=%d ", $1, $2 }' "$out/chains.txt")
timeout 600 "$out/obj/Vscan_shift_tb" $lengths +verilator+seed+1 +verilator+rand+reset+2 2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
if [ "$status" -eq 124 ]; then
  fail "simulation timed out after 600 s"
elif [ "$status" -ne 0 ]; then
  fail "simulation exited with $status"
fi
if grep -q '^MEMORY ENABLED' "$out/sim.log"; then
  fail "$(grep -c '^MEMORY ENABLED' "$out/sim.log") bank clock edges with A_MEN high while shifting"
fi
grep -q '^SCAN SHIFT PASS' "$out/sim.log" || fail "the chains did not return their patterns"
echo "scan shift of $database passed in $((SECONDS - started)) s"
