# bignay_ltm, hold margin at the partitions' clock pins, read by every mode

# The partitions' timing views start at an ideal edge at their clock pins and have no derates, so a
# hold check at a partition input reads better through a view than through the flat netlists. Each
# corner's margin covers the largest such optimism (Timing budgets, Partition timing views). A
# session takes the margin of sign-off's corner, or of the flow's one corner. The flow's sessions
# of several corners share one set of constraints and take the fast corner's, where hold binds. A
# pin's uncertainty replaces its clock's, for setup as for hold, so the pins get the clock's 0.22 ns
# for setup and its 0.05 ns plus the margin for hold. Flat sessions read the partitions' netlists,
# where neither applies.
set partition_hold_margins {slow_1p08V_125C 0.40 typ_1p20V_25C 0.25 fast_1p32V_m40C 0.17}
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set margin_corner $::env(SIGNOFF_CORNER)
} elseif {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] == 1} {
  set margin_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $::env(CORNERS)]
} else {
  set margin_corner fast_1p32V_m40C
}
set partition_pin_hold [expr {0.05 + [dict get $partition_hold_margins $margin_corner]}]
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
if {[llength [get_cells -quiet -filter "is_hierarchical == 0" $partitions]] == 4} {
  set_clock_uncertainty -setup 0.22 [get_pins {u_channel*/clk_pix u_channel*/clk_test}]
  set_clock_uncertainty -hold $partition_pin_hold [get_pins {u_channel*/clk_pix u_channel*/clk_test}]
} elseif {[llength [get_cells -quiet -filter "is_hierarchical == 1" $partitions]] != 4} {
  error "the four partitions are neither views nor netlists"
}
