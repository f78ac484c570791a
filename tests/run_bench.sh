#!/bin/bash
# usage: [NODE_UNITS=N] tests/run_bench.sh [TEST ...]   (no argument runs every test of design.json)
set -u
cd "$(dirname "$0")/.."
work=${BENCH_DIR:-build/tb}
mkdir -p $work

# Kit models, compiled as they are
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models="
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
incdirs=$(python3 -c 'import json; print(" ".join("-I" + d for d in json.load(open("design.json"))["bench"]["inc"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
incdirs=$(python3 -c 'import json; print(" ".join("-I" + d for d in json.load(open("design.json"))["bench"]["inc"]))')

# NODE_UNITS=N builds the top with another engine size; the bench itself sets no parameter
if [ -n "${NODE_UNITS:-}" ]; then
  sed "s/parameter int NODE_UNITS = [0-9]*/parameter int NODE_UNITS = $NODE_UNITS/" rtl/bignay_ltm.sv >$work/bignay_ltm.sv
  rtl=$(echo "$rtl" | sed "s#rtl/bignay_ltm.sv#$work/bignay_ltm.sv#")
fi

verilator --binary --timing -j ${BENCH_JOBS:-4} -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
  --top-module bignay_ltm_tb -Mdir $work/obj $incdirs $models $rtl $bench >$work/build.log 2>&1 ||
  { grep -E "%Error" $work/build.log | head -20; echo "FAIL build (see $work/build.log)"; exit 1; }

if [ $# -gt 0 ]; then
  tests="$*"
else
  tests=$(python3 -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
fi

status=0
start=$(date +%s.%N)
for test in $tests; do
  log=$work/$test.log
  $work/obj/Vbignay_ltm_tb +test=$test +period_ns=$period >$log 2>&1
  if [ "$(grep -v "^- " $log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $log; then
    echo "PASS $test"
  else
    echo "FAIL $test"
    grep -E "^ERROR|MISMATCH" $log | head -5
    status=1
  fi
  grep "^FIGURE" $log
done
echo "total $(echo "$(date +%s.%N) - $start" | bc) s"
exit $status
