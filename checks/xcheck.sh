#!/usr/bin/env bash
# Four-state simulation of eam_chip in Icarus with the kit's SRAM, IO and cell models
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}/xcheck
mkdir -p "$build"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Only the macros that the RTL names, and their behavioural cores
macros=""
for macro in $(grep -ho "RM_IHPSG13_[A-Za-z0-9_]*_bm_bist" $files | sort -u); do
  macros="$macros $sram/$macro.v"
done

iverilog -g2012 -DFUNCTIONAL -s eam_chip_xcheck_tb -o "$build/xcheck.vvp" \
  tb/eam_chip_xcheck_tb.sv $files $macros \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

vvp -n "$build/xcheck.vvp" | tee "$build/xcheck.log"
grep -q "^XCHECK PASS" "$build/xcheck.log"
