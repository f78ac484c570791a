# Electrical ECO on the routed partition: SRAM pin slew and load, clock buffer fanout, scan-out buffers
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SOURCE)/6_final.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Routing state of the database
# Fill comes out so that the new cells find room, and goes back in after routing.
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set old_insts [$block getInsts]

proc um {x} { expr {$x / double($::micron)} }

proc term_centre {term} {
  set box [$term getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_macro {inst} {
  [$inst getMaster] isBlock
}

# Pins of a check's violators, as report_check_types lists them
proc violators {check} {
  sta::redirect_string_begin
  report_check_types $check -violators -scene slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# Point just outside a macro's edge, in front of one of its pins
proc beside_pin {term} {
  lassign [term_centre $term] x y
  set box [[$term getInst] getBBox]
  if {$y < [um [expr {([$box yMin] + [$box yMax]) / 2}]]} {
    return [list $x [expr {[um [$box yMin]] - 4.0}]]
  }
  return [list $x [expr {[um [$box yMax]] + 4.0}]]
}

# SRAM pins, judged at the slow corner
# This session reads the flow's nominal extraction, and sign-off's slow corner reads up to 13% more
# slew and 12% more load on these pins. Repair aims at 90% of the data pins' limits (0.595 ns,
# 64 fF) less that much, so that sign-off finds every SRAM pin at 90% of its limit or less.
set_max_transition 0.47 [current_design]
set_max_capacitance 0.051 [current_design]
set slow_pins [violators -max_slew]
set loaded_pins [violators -max_capacitance]
set fanout_pins [violators -max_fanout]

set eco_index 0
set emptied_nets {}

# Buffer in front of each SRAM input with a slow edge
foreach name $slow_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set term [sta::sta_to_db_pin $pin]
  if {![is_macro [$term getInst]] || ![$term isInputSignal]} continue
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
    -location [beside_pin $term] -buffer_name eco_buf_$eco_index -net_name eco_net_$eco_index
  utl::info FLW 970 "$name: slew, buffer beside the pin"
  incr eco_index
}

# Buffer behind each SRAM output with too much wire on it
foreach name $loaded_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set term [sta::sta_to_db_pin $pin]
  if {![is_macro [$term getInst]] || ![$term isOutputSignal]} continue
  set net [$term getNet]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
    -location [beside_pin $term] -buffer_name eco_buf_$eco_index -net_name eco_net_$eco_index
  utl::info FLW 971 "$name: load, buffer beside the pin"
  incr eco_index
}

# Clock buffers over the fanout limit
# The loads are split into groups of eight by position, and each group beyond the first gets a copy
# of the buffer, driven from the same net, so that the branch keeps its depth and its skew.
set max_fanout 8
foreach name $fanout_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set term [sta::sta_to_db_pin $pin]
  set net [$term getNet]
  if {[$net getSigType] ne "CLOCK"} continue
  set buffer [$term getInst]
  set input_net [[$buffer findITerm A] getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {$load eq $term || [string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} continue
    lappend loads [list {*}[term_centre $load] $load]
  }
  if {[llength $loads] <= $max_fanout} continue
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -real -index $axis $loads]
  set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]

  # The group nearest the buffer stays on it.
  lassign [term_centre $term] buffer_x buffer_y
  set chunks {}
  set nearest 0
  set best 1e30
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set chunk [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $chunk {lindex $load 0}]] / [llength $chunk]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $chunk {lindex $load 1}]] / [llength $chunk]}]
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest [llength $chunks]
    }
    lappend chunks [list $x $y $chunk]
  }
  set chunk_index 0
  foreach chunk $chunks {
    if {$chunk_index == $nearest} {
      incr chunk_index
      continue
    }
    lassign $chunk x y members
    set copy [odb::dbInst_create $block [$buffer getMaster] eco_clkbuf_$eco_index]
    $copy setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block eco_clknet_$eco_index]
    $copy_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $copy_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm A] connect $input_net
    [$copy findITerm X] connect $copy_net
    lappend emptied_nets $net
    foreach member $members {
      set load [lindex $member 2]
      $load disconnect
      $load connect $copy_net
    }
    utl::info FLW 972 "$name: [llength $members] of [llength $loads] loads on eco_clkbuf_$eco_index"
    incr eco_index
    incr chunk_index
  }
}

# Buffer at each output port driven straight from logic
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getSigType] ne "SIGNAL"} continue
  set net [$port getNet]
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq "NULL" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set pin_box [$port getBBox]
  set location [list [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_ports [$port getName]] \
    -location $location -buffer_name eco_buf_$eco_index -net_name eco_net_$eco_index
  utl::info FLW 973 "[$port getName]: buffer at the port"
  incr eco_index
}

# Setup repair by sizing
# Cells on paths near the limit are sized up, and no net is buffered or split, since buffering needs
# global routes that the routed database no longer holds. The resizer estimates the nets that it
# changes from placement. On these paths the flow's nominal extraction is about 0.17 ns kinder than
# sign-off's slow corner, hence the margin.
set masters [dict create]
foreach inst $old_insts {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
read_spef $::env(ECO_SOURCE)/6_final.spef
repair_timing -setup -setup_margin 0.2 -skip_pin_swap -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_size_down

# Useful skew for what sizing left under the margin
# The interpolator's stages have gated trees of their own, and a stage's capture clock can come up to
# 0.24 ns ahead of the stage before it (repairs_1). An endpoint still under the margin gets a buffer on
# its register's clock pin, one to three deep, where the paths that leave the register and its hold
# have room for the later edge. The fan-in's hold is repaired below.
set skew_margin 0.25
set setup_room 0.6
set hold_room 0.25
# Paths go stale once the netlist changes, so the endpoints are named first.
set skew_ends [lmap path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
                            -slack_max $skew_margin] {get_full_name [get_property $path endpoint]}]
foreach end $skew_ends {
  set d_pin [get_pins $end]
  set cell [get_cells -of_objects $d_pin]
  set clk_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
  set q_pins [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $clk_pin] != 1 || $q_pins eq ""} continue
  set name [get_full_name $d_pin]
  for {set depth 0} {$depth < 3} {incr depth} {
    set slack [get_property $d_pin slack_max]
    if {$slack >= $skew_margin} break
    set after [tcl::mathfunc::min {*}[lmap q $q_pins {get_property $q slack_max}]]
    set hold [get_property $d_pin slack_min]
    if {$after < $setup_room || $hold < $hold_room} {
      utl::warn FLW 976 "$name: setup [format %.3f $slack], no room for skew (after [format %.3f $after], hold [format %.3f $hold])"
      break
    }
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $clk_pin -buffer_name eco_skew -net_name eco_skewnet
    set skew_net [[sta::sta_to_db_pin $clk_pin] getNet]
    $skew_net setSigType CLOCK
    utl::info FLW 977 "$name: setup [format %.3f $slack], clock pin one buffer later ([$skew_net getName])"
  }
}

# Hold repair
# The clock buffers copied above move capture edges late, and flat timing across both levels reads
# hold inside a partition about 6 ps worse than the partition alone (scan shift, fast corner). The
# margin leaves +0.03 ns there.
repair_timing -hold -hold_margin 0.06 -setup_margin 0.1

# Placement of the new cells
# Every other cell is locked while they are legalised, so only the new and resized ones move.
set locked {}
foreach inst $old_insts {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
set old_names [dict create]
foreach inst $old_insts {
  dict set old_names [$inst getName] 1
}
set new_insts [lmap inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_names $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  set inst
}]
set nets $emptied_nets
foreach inst $new_insts {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 974 "[llength $new_insts] cells added or resized ([join [lmap inst $new_insts {$inst getName}]]), [llength $nets] nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Antennas
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach sdc {6_final.sdc 6_1_fill.sdc} {
  if {[file exists $::env(ECO_SOURCE)/$sdc]} {
    file copy -force $::env(ECO_SOURCE)/$sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    break
  }
}

# Timing and limits on the new wiring
# The timer keeps the SPEF read above until a new one is read, so the extraction goes through a file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
read_spef $::env(OBJECTS_DIR)/eco.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach check {-max_slew -max_capacitance} {
  set pins [lmap name [violators $check] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || ![is_macro [[sta::sta_to_db_pin $pin] getInst]]} continue
    set name
  }]
  utl::info FLW 975 "$check: [llength $pins] SRAM pins over the limits of this session [join $pins]"
}
report_check_types -max_fanout -violators
