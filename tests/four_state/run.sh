#!/bin/bash
# usage: tests/four_state/run.sh [--damaged]

cd "$(dirname "$0")/../.."
work=build/four_state
mkdir -p $work
log=$work/four_state.log

fail() {
  echo "FAIL four_state: $1"
  exit 1
}

plusargs=""
if [ "$1" = "--damaged" ]; then
  plusargs="+damage"
elif [ -n "$1" ]; then
  fail "unknown option $1"
fi

# Kit models
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models="
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for file in $models; do
  [ -f "$file" ] || fail "missing $file"
done
command -v iverilog >/dev/null || fail "iverilog not found"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  fail "no file list in design.json"

# Compile
# Icarus says "sorry" for each edge path with ifnone in the cell models and for constant selects in
# always_comb; both are harmless here and are kept out of the console.
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o $work/four_state.vvp \
  tests/four_state/four_state_tb.sv $models $rtl >$work/compile.log 2>&1
status=$?
grep -v -e "ifnone with an edge-sensitive path" -e "constant selects in always_" $work/compile.log | sort -u | head -20
[ $status -eq 0 ] || fail "Icarus could not elaborate bignay_ltm (see $work/compile.log)"

# Simulate
timeout 900 vvp -n $work/four_state.vvp $plusargs >$log 2>&1
status=$?
grep "^FOUR-STATE" $log | grep -v RESULT
[ $status -eq 124 ] && fail "simulation timed out"
grep -q "^FOUR-STATE RESULT PASS" $log || fail "$(grep '^FOUR-STATE RESULT' $log || echo "simulation ended without a result, status $status")"
echo "PASS four_state"
