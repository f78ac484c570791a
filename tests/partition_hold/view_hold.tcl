# Hold at the partitions' input pins, hierarchical session with the partition timing views

set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set output $::env(HOLD_OUTPUT)

# Libraries and the routed top, as sign-off reads them
foreach library $::env(HOLD_LIBERTY) {
  read_liberty $library
}
read_db $::env(HOLD_DATABASE)

proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $::env(HOLD_SPEF)

# get_ports * also returns the supply ports, and a load on one of them crashes the timer.
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::sta::supply_safe_$command
  proc ::sta::set_$command {port args} [format {
    if {[port_direction $port] ni {power ground}} {
      supply_safe_%s $port {*}$args
    }
  } $command]
}

# Constraints of the mode
# HOLD_CONSTRAINTS is a folder holding a constraints/ copy without the partition clock pins'
# uncertainty, so every check sees its clock's own 0.05 ns.
set ::clock_tree_built 1
set here [pwd]
cd $::env(HOLD_CONSTRAINTS)
source constraints/bignay_ltm.$mode.sdc
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Once the SDC has asked for arrivals, nets keep their reduced models until the SPEF is read again.
read_parasitics $::env(HOLD_SPEF)

set stream [open $output w]
puts $stream [join {kind instance pin ns role clock startpoint} \t]

# Worst hold per input pin
set inputs {}
foreach instance [get_cells {u_channel0 u_channel1 u_channel2 u_channel3}] {
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[lindex [split [get_full_name $pin] /] end] ni {clk_pix clk_test}} {
      lappend inputs $pin
    }
  }
}
if {[llength $inputs] == 0} {
  puts "found no partition input pins"
  exit 1
}
set checked 0
foreach end [sta::find_timing_paths -path_delay min -to $inputs -group_path_count 10000000 -endpoint_path_count 1] {
  set pin [get_full_name [$end pin]]
  set startpoint [get_full_name [get_property $end startpoint]]
  puts $stream [join [list input [lindex [split $pin /] 0] $pin [format %.4f [expr {[$end slack] * 1e9}]] \
    [$end check_role] [sta::get_full_name [$end target_clk]] $startpoint] \t]
  incr checked
}

# Port budgets' reference registers, which the flat session takes over
sta::worst_slack_cmd max
foreach name [array names ::clock_arrival::chosen] {
  lassign [split $name ,] clock pin
  set arrival [dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise] $clock]
  puts $stream [join [list reference - $pin [format %.4f [expr {[lindex $arrival 1] * 1e9}]] - $clock -] \t]
}
puts $stream [join [list end - - $checked - - -] \t]
close $stream
puts "HOLD_VIEW $mode $corner pins [llength $inputs] checks $checked"
