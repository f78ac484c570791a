#!/bin/bash
# usage: tests/power_grid/peak_activity.sh [TOP_VARIANT [CHANNEL_VARIANT]]   (PEAK_DIR, NUM_CORES)
# Gate-level run of the bench's workload test on the routed netlists of both levels, with the
# partitions' activity over the power window written as SAIF
set -euo pipefail
cd "$(dirname "$0")/../.."
top_variant=${1:-v9_eco3}
channel_variant=${2:-eco4}
out=${PEAK_DIR:-build/peak_power}
jobs=${NUM_CORES:-4}
top_netlist=build/bignay_ltm/results/ihp-sg13g2/bignay_ltm/$top_variant/6_final.v
channel_netlist=build/ltm_channel/results/ihp-sg13g2/ltm_channel/$channel_variant/6_final.v
for file in $top_netlist $channel_netlist; do
  [ -f "$file" ] || { echo "FAIL peak_activity: missing $file"; exit 1; }
done
mkdir -p "$out"

# Cell models
# Under Verilator the kit's own cell models fail the workload test at the register port (no
# acknowledge), so the cells are modelled from the Liberty instead, with the clock gate by hand.
yosys -q -p "read_liberty -ignore_miss_func ${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v" \
  >"$out/cells.log" 2>&1 || { echo "FAIL peak_activity: cell models (see $out/cells.log)"; exit 1; }
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models="
  $out/cells.v
  tests/power_grid/peak_icg.sv
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
incdirs=$(python3 -c 'import json; print(" ".join("-I" + d for d in json.load(open("design.json"))["bench"].get("inc", [])))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Build
# Only the partitions' nets are traced. Tracing the testbench stops Verilator with an internal error
# in its localize step, and the top netlist, which is inlined into the untraced testbench, loses its
# trace with it (kept whole, the same error returns). tests/power_grid/peak_power.py therefore takes
# the top's own activity from the sign-off run of the same test and window.
cat >"$out/window.vlt" <<CONFIG
\`verilator_config
tracing_off -file "*/cells.v"
tracing_off -file "*/peak_icg.sv"
tracing_off -file "*/sg13g2_sram/verilog/*"
tracing_off -file "*tb/*"
public_flat_rd -module "bignay_ltm_tb" -var "window_open"
CONFIG
verilator --cc --exe --build --timing --trace-saif --trace-underscore -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --timescale 1ns/1ps --top-module bignay_ltm_tb --prefix Vbench -o bench -Mdir "$out/obj" \
  "$out/window.vlt" tests/power_grid/peak_window.cpp \
  $incdirs $models $top_netlist $channel_netlist $bench >"$out/build.log" 2>&1 ||
  { grep -E "%Error" "$out/build.log" | head -20; echo "FAIL peak_activity: build (see $out/build.log)"; exit 1; }

# Workload test
"$out/obj/bench" +test=workload +period_ns=$period +saif="$out/window.saif" >"$out/workload.log" 2>&1 ||
  { tail -5 "$out/workload.log"; echo "FAIL peak_activity: workload run (see $out/workload.log)"; exit 1; }
if [ "$(grep -v "^- " "$out/workload.log" | grep -v "^SAIF" | tail -n 1)" != "BENCH PASS" ]; then
  grep -E "^ERROR|MISMATCH" "$out/workload.log" | head -5
  echo "FAIL peak_activity: the workload test failed on the netlists (see $out/workload.log)"
  exit 1
fi
grep -E "^FIGURE|^SAIF|^power window" "$out/workload.log"
echo "PASS peak_activity: $out/window.saif"
