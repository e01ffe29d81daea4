#!/usr/bin/env bash
# Short four-state simulation of the RTL in Icarus; fails on any unknown control output
set -euo pipefail
cd "$(dirname "$0")/.."

# DESIGN_JSON picks the revision, for example designs/xcvr_guard.json.
design="${DESIGN_JSON:-design.json}"
out="${FOUR_STATE_DIR:-build/four_state}"
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
defines=$(python3 -c 'import json, sys; print(" ".join("-D" + name for name in json.load(open(sys.argv[1])).get("defines", [])))' "$design")

iverilog -g2012 -DFUNCTIONAL $defines -o "$out/sim" -s four_state_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" $cells \
  $rtl tests/four_state_tb.sv
timeout 1200 vvp -n "$out/sim" | tee "$out/sim.log"
grep -q '^FOUR-STATE PASS' "$out/sim.log"
