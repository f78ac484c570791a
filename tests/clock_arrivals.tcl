# Mean clock arrival at the top's own registers in one mode and corner, for the integration notes
# SIGNOFF_CORNER=CORNER ARRIVAL_MODE=func ARRIVAL_LIBERTY="..." ARRIVAL_NETLIST=.../layout/final.v \
#   ARRIVAL_SPEF=.../parasitics/CORNER.spef sta -no_init -exit tests/clock_arrivals.tcl
# The partitions are read by their timing views, as the top's sign-off reads them, so the mean is the
# one that the port budgets count from (at_mean_arrival in the top's constraints).

set root [pwd]
foreach library $::env(ARRIVAL_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(ARRIVAL_NETLIST)
link_design bignay_ltm
read_spef $::env(ARRIVAL_SPEF)

set ::clock_tree_built 1
source constraints/bignay_ltm.$::env(ARRIVAL_MODE).sdc
cd $root

set found 0
foreach clock {clk_pix clk_reg clk_test} {
  set arrival [mean_clock_arrival $clock]
  if {$arrival == 0.0} {
    puts "ARRIVAL $clock none: no propagated clock reaches a register"
    exit 1
  }
  puts [format "ARRIVAL %s %s %s %.3f" $::env(ARRIVAL_MODE) $::env(SIGNOFF_CORNER) $clock $arrival]
  incr found
}
if {$found != 3} {
  exit 1
}
