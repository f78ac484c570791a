# Last ECO on the routed top: edge buses in slit-free bars, a buffer beside each macro input whose
# wire the diode repair couldn't mend, so that only a short wire reaches the pin, and a buffer at
# each port that meets logic
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc um {x} { expr {$x / double($::micron)} }

# Point just outside a macro's edge, in front of one of its pins
proc beside_pin {term} {
  set box [$term getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set outline [[$term getInst] getBBox]
  if {$y < [um [expr {([$outline yMin] + [$outline yMax]) / 2}]]} {
    return [list $x [expr {[um [$outline yMin]] - 4.0}]]
  }
  return [list $x [expr {[um [$outline yMax]] + 4.0}]]
}

source [file join [file dirname [info script]] eco_buses.tcl]

# Macro input pins on nets that break an antenna rule
set report $::env(OBJECTS_DIR)/antenna_before.log
check_antennas -report_file $report
set pins {}
set net ""
set pin ""
set channel [open $report]
while {[gets $channel line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net]} continue
  if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
  if {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $pins} {
    lappend pins $pin
  }
}
close $channel

source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}
set eco_index 0
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set term [sta::sta_to_db_pin $pin]
  if {![[[$term getInst] getMaster] isBlock] || ![$term isInputSignal]} continue
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
    -location [beside_pin $term] -buffer_name eco_ant_buf_$eco_index -net_name eco_ant_net_$eco_index
  utl::info FLW 990 "$name: antenna, buffer beside the pin"
  incr eco_index
}

# Ports that meet logic directly get a buffer at the port, as in the timing ECO
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set terms [$net getITerms]
  set logic 0
  foreach term $terms {
    if {![[[$term getInst] getMaster] isBlock]} {
      set logic 1
    }
  }
  set buffered [expr {[llength $terms] == 1 && [string match sg13g2_buf_* [[[[lindex $terms 0] getInst] getMaster] getName]]}]
  if {$buffered || !$logic} continue
  set box [$port getBBox]
  set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  if {[$port getIoType] eq "INPUT"} {
    set target [get_nets -quiet [$net getName]]
    if {$target eq ""} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -net $target \
      -location $location -buffer_name eco_port_buf_a$eco_index -net_name eco_port_net_a$eco_index
  } else {
    set target [get_ports -quiet [$port getName]]
    if {$target eq ""} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $target \
      -location $location -buffer_name eco_port_buf_a$eco_index -net_name eco_port_net_a$eco_index
  }
  utl::info FLW 992 "[$port getName]: buffer at the port"
  incr eco_index
}

# Placement of the new cells, every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $old_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on the new cells are routed again
set nets {}
foreach inst [$block getInsts] {
  if {[dict exists $old_insts [$inst getName]]} continue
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
utl::info FLW 991 "$eco_index buffers, [llength $nets] nets to route again"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_antenna_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# The long wire that the buffer now drives may break the rule at the buffer's own input, where a
# diode can sit.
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
file copy -force $::env(ECO_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
