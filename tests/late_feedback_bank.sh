#!/usr/bin/env bash
# Error loop assertion against decision-feedback banks one cycle late
set -uo pipefail
cd "$(dirname "$0")/.."

out="${LATE_BANK_DIR:-build/late_feedback_bank}"
fault=tests/cases/late_feedback_bank.patch
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
started=$SECONDS

fail() {
  echo "LATE FEEDBACK BANK FAIL: $*"
  exit 1
}

# tools and inputs
for tool in verilator python3 patch make c++ timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
for file in design.json "$fault" "$liberty" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" rtl/clock_gate.sv scripts/liberty_models.py; do
  [ -f "$file" ] || fail "$file is missing"
done

rm -rf "$out"
mkdir -p "$out"

# sources and bench from design.json
design_field() {
  python3 -c "import json; design = json.load(open('design.json')); print($1)"
}
rtl_files=$(design_field '" ".join(design["files"])') || fail "cannot read design.json"
bench_files=$(design_field '" ".join(design["bench"]["files"])') || fail "cannot read design.json"
bench_top=$(design_field 'design["bench"]["top"]') || fail "cannot read design.json"
period_ns=$(design_field 'design["clocks"][0]["period_ns"]') || fail "cannot read design.json"

# clock gate model from its Liberty function, as for the scan shift
timeout 120 python3 scripts/liberty_models.py "$liberty" rtl/clock_gate.sv "$out/cells.v" >"$out/models.log" 2>&1 \
  || fail "cell models could not be written, see $out/models.log"

# two copies of the RTL, one with the banks' schedule delayed
for copy in clean late; do
  mkdir -p "$out/$copy"
  cp -r rtl "$out/$copy/" || fail "cannot copy rtl/ to $out/$copy"
done
patch -p1 --batch --forward --fuzz=0 -d "$out/late" <"$fault" >"$out/patch.log" 2>&1 \
  || fail "$fault does not apply, see $out/patch.log"
if cmp -s rtl/decision_feedback_bank.sv "$out/late/rtl/decision_feedback_bank.sv"; then
  fail "$fault changed nothing"
fi

# Builds the bench on one copy and runs its loop test. The bench is built
# as the sign-off bench builds it, with the same SRAM models, but without C++
# optimization: the model's evaluation function alone takes over 15 minutes
# to compile at -O1, and the loop run is short.
run_loop() {
  local copy="$1"
  local sources=""
  for file in $rtl_files; do
    sources="$sources $out/$copy/$file"
  done
  timeout 1800 verilator --binary --timing --timescale 1ns/1ps -j 2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --output-groups 1 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --top-module "$bench_top" -Mdir "$out/$copy/obj" -o bench -I"$out/$copy/rtl" -Itb \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$out/cells.v" $sources $bench_files >"$out/$copy/build.log" 2>&1
  local status=$?
  if [ "$status" -eq 124 ]; then
    fail "Verilator build of the $copy copy timed out"
  elif [ "$status" -ne 0 ] || [ ! -x "$out/$copy/obj/bench" ]; then
    tail -n 20 "$out/$copy/build.log"
    fail "Verilator build of the $copy copy exited with $status, see $out/$copy/build.log"
  fi
  timeout 600 "$out/$copy/obj/bench" +verilator+seed+1 +test=loop +period_ns="$period_ns" >"$out/$copy/sim.log" 2>&1
  run_status=$?
  [ "$run_status" -eq 124 ] && fail "loop run of the $copy copy timed out"
  return 0
}

# clean copy: the loop run passes and no assertion fires
run_loop clean
if [ "$run_status" -ne 0 ] || grep -q 'Assertion failed\|^BENCH FAIL' "$out/clean/sim.log" \
    || ! grep -q '^BENCH PASS' "$out/clean/sim.log"; then
  grep -m 5 'Assertion failed\|BENCH FAIL\|%Error' "$out/clean/sim.log"
  fail "the loop run fails on the clean copy, see $out/clean/sim.log"
fi
echo "clean copy: +test=loop $(grep -m 1 '^BENCH PASS' "$out/clean/sim.log"), no assertion fired"

# late copy: a bank's error loop assertion fires
run_loop late
fired=$(grep -m 1 -E 'decision_feedback_bank\.sv:[0-9]+: Assertion failed in [^ ]*\.error_loop' "$out/late/sim.log")
if [ -z "$fired" ]; then
  grep -m 5 'Assertion failed\|BENCH\|%Error' "$out/late/sim.log"
  fail "the error loop assertion did not fire on the late copy, see $out/late/sim.log"
fi
echo "late copy: $fired"
echo "LATE FEEDBACK BANK PASS in $((SECONDS - started)) s"
