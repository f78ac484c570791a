#!/bin/bash
# usage: run.sh [--out DIR] TOP_VARIANT PARTITION_VARIANT

here=$(cd "$(dirname "$0")" && pwd)
root=${HOLD_REPOSITORY:-$(cd "$here/../.." && pwd)}
cd "$root"

fail() {
  echo "FAIL partition_hold: $1"
  exit 1
}

work=build/partition_hold
variants=()
while [ $# -gt 0 ]; do
  case $1 in
    --out) [ -n "$2" ] || fail "--out needs a folder"; work=$2; shift ;;
    -*) fail "unknown option $1" ;;
    *) variants+=("$1") ;;
  esac
  shift
done
[ ${#variants[@]} -eq 2 ] || fail "usage: run.sh [--out DIR] TOP_VARIANT PARTITION_VARIANT"
top_variant=${variants[0]}
partition_variant=${variants[1]}
mkdir -p $work || fail "cannot make $work"
work=$(cd $work && pwd)
for tool in sta openroad python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# Sign-off's own export and extraction of each level, checked against the named variants
top=build/signoff/bignay_ltm
partition=build/signoff/ltm_channel
top_database=build/bignay_ltm/results/ihp-sg13g2/bignay_ltm/$top_variant/6_final.odb
partition_results=build/ltm_channel/results/ihp-sg13g2/ltm_channel/$partition_variant
for pair in "$top $top_database" "$partition $partition_results/6_final.odb"; do
  set -- $pair
  [ -f "$2" ] || fail "missing $2"
  exported=$(sed -n 's/^set ::so::odb "\(.*\)"$/\1/p' $1/layout/export.tcl 2>/dev/null)
  [ -n "$exported" ] || fail "$1/layout/export.tcl names no database"
  [ "$(realpath "$exported")" = "$(realpath "$2")" ] || fail "$1 was exported from $exported, not from $2"
  [ "$1/layout/final.odb" -nt "$2" ] || fail "$1 is older than $2"
done

# The margins that the constraints give each corner, judged below against the measured optimism
margins=$(sed -n 's/^set partition_hold_margins {\(.*\)}$/\1/p' constraints/bignay_ltm.partition_pins.sdc)
[ -n "$margins" ] || fail "no partition_hold_margins in constraints/bignay_ltm.partition_pins.sdc"

# Top constraints without the partition clock pins' uncertainty, so that every check gets its clock's own
mkdir -p $work/constraints
cp constraints/bignay_ltm*.sdc $work/constraints/ || fail "cannot copy the top's constraints"
pattern='^ *set_clock_uncertainty .*\[get_pins .*u_channel'
removed=$(grep -c "$pattern" $work/constraints/bignay_ltm*.sdc | awk -F: '{sum += $2} END {print sum}')
[ "$removed" -gt 0 ] || fail "no uncertainty on the partition clock pins in constraints/bignay_ltm*.sdc"
sed -i "/$pattern/d" $work/constraints/bignay_ltm*.sdc
! grep -q 'set_clock_uncertainty.*get_pins' $work/constraints/bignay_ltm*.sdc ||
  fail "a pin uncertainty is left in the copied constraints"
echo "partition_hold: $removed pin uncertainty lines taken out"

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
srams="RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
modes="func scan_shift scan_capture mbist"

# The SRAMs have no fast view at -40 C, so their -55 C view stands in.
declare -A sram_corner=([slow_1p08V_125C]=slow_1p08V_125C [typ_1p20V_25C]=typ_1p20V_25C [fast_1p32V_m40C]=fast_1p32V_m55C)
declare -A view_corner=([slow_1p08V_125C]=slow [typ_1p20V_25C]=typ [fast_1p32V_m40C]=fast)

# Flat parasitics of each corner
for corner in $corners; do
  for level in $partition $top; do
    spef=$work/$(basename $level).$corner.spef
    [ -f $level/parasitics/$corner.spef ] || fail "missing $level/parasitics/$corner.spef"
    # Sign-off writes the divider | when its flat names hold a slash, which the Verilog reader keeps
    # escaped in one name.
    if grep -q "^\*DIVIDER |" $level/parasitics/$corner.spef; then
      sed -e 's#^\*DIVIDER |#*DIVIDER /#' -e '/^\*\(NAME_MAP\|PORTS\|D_NET\)/,$ {s#\\/#/#g; s#/#\\/#g}' \
        $level/parasitics/$corner.spef >$spef || fail "could not rewrite $level/parasitics/$corner.spef"
    else
      cp $level/parasitics/$corner.spef $spef
    fi
  done
  python3 tests/flat_timing/merge_spef.py $work/bignay_ltm.$corner.spef $work/ltm_channel.$corner.spef \
    u_channel0 u_channel1 u_channel2 u_channel3 -o $work/flat.$corner.spef || fail "could not join the parasitics at $corner"
  rm $work/bignay_ltm.$corner.spef $work/ltm_channel.$corner.spef
done

# One mode at one corner: the hierarchical session, then the flat one, which takes its reference registers
measure() {
  local mode=$1 corner=$2
  local liberty=$platform/sg13g2_stdcell_$corner.lib
  for sram in $srams; do
    liberty="$liberty $kit/${sram}_${sram_corner[$corner]}.lib"
  done
  local view=$partition_results/ltm_channel_${view_corner[$corner]}.lib
  for file in $liberty $view; do
    [ -f "$file" ] || { echo "missing $file"; return 1; }
  done
  export HOLD_MODE=$mode HOLD_CORNER=$corner HOLD_CONSTRAINTS=$work

  HOLD_OUTPUT=$work/view.$mode.$corner.tsv HOLD_LIBERTY="$liberty $view" HOLD_DATABASE=$top/layout/final.odb \
    HOLD_SPEF=$top/parasitics/$corner.spef \
    timeout 3600 openroad -no_splash -no_init -threads 1 -exit $here/view_hold.tcl >$work/view.$mode.$corner.log 2>&1
  grep -q "^HOLD_VIEW $mode $corner " $work/view.$mode.$corner.log || return 1

  HOLD_OUTPUT=$work/flat.$mode.$corner.tsv HOLD_VIEW_TABLE=$work/view.$mode.$corner.tsv HOLD_LIBERTY="$liberty" \
    HOLD_PARTITION_NETLIST=$partition/layout/final.v HOLD_TOP_NETLIST=$top/layout/final.v HOLD_SPEF=$work/flat.$corner.spef \
    timeout 3600 sta -no_init -no_splash -threads 1 -exit $here/flat_hold.tcl >$work/flat.$mode.$corner.log 2>&1
  grep -q "^HOLD_FLAT $mode $corner " $work/flat.$mode.$corner.log
}

# HOLD_JOBS sessions at a time, one thread each
sessions=${HOLD_JOBS:-2}
[[ $sessions =~ ^[1-9][0-9]*$ ]] || fail "HOLD_JOBS must be a count"
declare -A jobs
for corner in $corners; do
  for mode in $modes; do
    while [ $(jobs -rp | wc -l) -ge $sessions ]; do
      wait -n
    done
    measure $mode $corner &
    jobs[$!]="$mode $corner"
  done
done
failed=0
for job in "${!jobs[@]}"; do
  wait $job || { echo "no result for ${jobs[$job]} (see $work)"; failed=1; }
done
[ $failed -eq 0 ] || fail "a session failed"

python3 $here/compare.py \
  --partition-timing $partition/timing --corners "$corners" --modes "$modes" --margins "$margins" $work ||
  fail "could not compare the sessions"
