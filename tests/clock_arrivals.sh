#!/bin/bash
# usage: tests/clock_arrivals.sh [MODE]   (SIGNOFF_TOP_DIR, CHANNEL_VIEWS)
# Mean clock arrival at the top's registers at each corner, from the top's sign-off output (its
# netlist and parasitics) and the partition's timing views, for the integration notes' clock table
cd "$(dirname "$0")/.."
mode=${1:-func}
top=${SIGNOFF_TOP_DIR:-build/signoff/bignay_ltm}
views=${CHANNEL_VIEWS:-build/ltm_channel/results/ihp-sg13g2/ltm_channel/b3_eco3}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
srams="RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"
# The SRAMs have no fast view at -40 C, so their -55 C view stands in.
declare -A sram_corner=([slow_1p08V_125C]=slow_1p08V_125C [typ_1p20V_25C]=typ_1p20V_25C [fast_1p32V_m40C]=fast_1p32V_m55C)
declare -A view=([slow_1p08V_125C]=slow [typ_1p20V_25C]=typ [fast_1p32V_m40C]=fast)
status=0
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
  liberty="$platform/sg13g2_stdcell_$corner.lib $views/ltm_channel_${view[$corner]}.lib"
  for sram in $srams; do
    liberty="$liberty $kit/${sram}_${sram_corner[$corner]}.lib"
  done
  for file in $liberty $top/layout/final.v $top/parasitics/$corner.spef; do
    [ -f "$file" ] || { echo "FAIL clock_arrivals: missing $file"; exit 1; }
  done
  out=$(SIGNOFF_CORNER=$corner ARRIVAL_MODE=$mode ARRIVAL_LIBERTY="$liberty" ARRIVAL_NETLIST=$top/layout/final.v \
    ARRIVAL_SPEF=$top/parasitics/$corner.spef sta -no_init -no_splash -exit tests/clock_arrivals.tcl 2>&1)
  code=$?
  grep "^ARRIVAL" <<<"$out"
  if [ $code -ne 0 ] || [ "$(grep -c "^ARRIVAL $mode $corner clk_[a-z]* [0-9.]*$" <<<"$out")" -ne 3 ]; then
    echo "FAIL clock_arrivals: $mode at $corner (status $code)"
    tail -5 <<<"$out"
    status=1
  fi
done
exit $status
