#!/usr/bin/env bash
# Short four-state simulation of the RTL in Icarus; fails on any unknown control output
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/four_state
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -DFUNCTIONAL -o "$out/sim" -s four_state_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" $cells \
  $rtl tests/four_state_tb.sv
timeout 1200 vvp -n "$out/sim" | tee "$out/sim.log"
grep -q '^FOUR-STATE PASS' "$out/sim.log"
