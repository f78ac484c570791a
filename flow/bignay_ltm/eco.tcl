# Timing and electrical ECO on the routed top, in every sign-off mode and corner
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Libraries of every corner
# Each corner is named after its standard-cell view (slow_1p08V_125C and so on), as sign-off names
# its parasitics.
set corners {}
foreach key {SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES} {
  set files $::env($key)
  foreach file $files {
    read_liberty $file
  }
  regexp {sg13g2_stdcell_(\S+)\.lib} [file tail [lindex $files 0]] -> corner
  dict set corners $corner $files
}

# Parasitics of every corner
# Sign-off's own extraction of the source layout serves where it is given (ECO_PARASITICS, one SPEF
# a corner), so that slack here equals sign-off's. Otherwise the flow's nominal extraction stands for
# every corner.
set spef_files [dict create]
dict for {corner files} $corners {
  set spef $::env(ECO_SOURCE)/6_final.spef
  if {[info exists ::env(ECO_PARASITICS)] && [file exists $::env(ECO_PARASITICS)/$corner.spef]} {
    set spef $::env(ECO_PARASITICS)/$corner.spef
  } else {
    utl::warn FLW 960 "$corner: no sign-off extraction, $spef read instead"
  }
  read_spef -name $corner $spef
  dict set spef_files $corner $spef
}

# Modes
# Every sign-off mode is a mode of this session, with a scene for each corner, so that each repair
# below sees all of them at once. A mode with fewer clocks is read first: at_mean_arrival measures
# clock arrivals over every scene loaded so far, and stops on a clock that the mode being read lacks.
# Its record of ports with a reference pin is global, while each mode keeps its own input delays,
# so it is cleared before each mode.
set ::clock_tree_built 1
foreach mode $::env(ECO_MODES) {
  set_mode $mode
  dict for {corner files} $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $files -spef $corner
  }
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  read_sdc -mode $mode $::env(ECO_SDC_DIR)/bignay_ltm.$mode.sdc
  set_propagated_clock [all_clocks]
}

# Edge limits of the flow's constraints in every mode, or of the SRAM pins' repair below
proc set_edge_limits {data clock load} {
  foreach mode $::env(ECO_MODES) {
    set_mode $mode
    set_max_transition $data [current_design]
    set_max_transition -clock_path $clock [all_clocks]
    set_max_capacitance $load [current_design]
  }
}
set_edge_limits 0.6 0.17 1.0

proc report_slack {} {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  foreach scene [get_scenes *] {
    report_checks -path_delay min_max -scenes $scene -format end
  }
  report_check_types -max_slew -max_capacitance -violators
}
report_slack

source [file join [file dirname [info script]] pin_keepouts.tcl]

# Routing state of the database
# Fill comes out so that new and resized cells find room, and goes back in after routing.
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# Wire estimates for the nets that the repair changes
# estimate_parasitics replaces the extraction on every net of every scene, so each scene reads its
# corner's extraction again, which then stands for every net that it holds. The estimates take the
# wire capacitance of sign-off's slow corner. The layer values must follow the scenes, or the
# estimates index past them. Global-route estimates would need guides, which the routed database no
# longer holds (RSZ-0074). The estimates must start after incremental global routing, or the first
# inserted buffer finds the parasitics inconsistent (EST-0104).
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement
foreach mode $::env(ECO_MODES) {
  dict for {corner spef} $spef_files {
    read_spef -corner ${mode}_$corner $spef
  }
}

# Cells and connections before the repair, to find what it changed
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  lsort [lmap term [$net getITerms] {
    list [[$term getInst] getName] [[$term getMTerm] getName]
  }]
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

set_dont_use $::env(DONT_USE_CELLS)

proc um {x} { expr {$x / double($::micron)} }

# Pins of a check's violators in any scene, as report_check_types lists them
proc violators {check} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# Point just outside a macro's nearest edge, in front of one of its pins
proc beside_pin {term} {
  set pin_box [$term getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [[$term getInst] getBBox]
  set gap [expr {round(4.0 * $::micron)}]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  list [um $x] [um $y]
}

# Macro inputs that break an antenna rule
# The diode repair after routing can't mend a few long wires into SRAM inputs, so a buffer just
# outside the macro drives the pin instead.
set eco_index 0
set report $::env(OBJECTS_DIR)/antenna_before.log
check_antennas -report_file $report
set antenna_pins {}
set pin ""
set channel [open $report]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
  if {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $antenna_pins} {
    lappend antenna_pins $pin
  }
}
close $channel
foreach name $antenna_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set term [sta::sta_to_db_pin $pin]
  if {![[[$term getInst] getMaster] isBlock] || ![$term isInputSignal]} continue
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
    -location [beside_pin $term] -buffer_name eco_ant_buf_$eco_index -net_name eco_ant_net_$eco_index
  utl::info FLW 990 "$name: antenna, buffer beside the pin"
  incr eco_index
}

# SRAM pins at 90% of their limits (0.595 ns, 64 fF)
# Sign-off's figures move by a few percent between passes, so each pass leaves that margin.
set_edge_limits 0.535 0.17 0.0576

# Macro inputs over the slew limit
# repair_design drives such a pin harder from afar, which leaves the long wire in front of it. A
# buffer just outside the macro drives the pin instead, as in the partition's own ECO.
foreach name [violators -max_slew] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set term [sta::sta_to_db_pin $pin]
  if {![[[$term getInst] getMaster] isBlock] || ![$term isInputSignal]} continue
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
    -location [beside_pin $term] -buffer_name eco_buf_$eco_index -net_name eco_net_$eco_index
  utl::info FLW 970 "$name: slew, buffer beside the pin"
  incr eco_index
}

# Macro outputs over the capacitance limit
# A macro can't be sized up, so a buffer just outside it takes the net's wire.
foreach name [violators -max_capacitance] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set term [sta::sta_to_db_pin $pin]
  if {![[[$term getInst] getMaster] isBlock] || ![$term isOutputSignal]} continue
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$term getNet] getName]] \
    -location [beside_pin $term] -buffer_name eco_buf_$eco_index -net_name eco_net_$eco_index
  utl::info FLW 971 "$name: load, buffer beside the pin"
  incr eco_index
}

set_edge_limits 0.6 0.17 1.0

# Partition inputs with slow edges
source [file join [file dirname [info script]] partition_pins.tcl]
buffer_partition_inputs 0.3 eco_pin {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Clock pins with slow edges, before the repair, so that it times the tree as it will be
source [file join [file dirname [info script]] eco_clock.tcl]

# Ports that meet logic directly
# Each such port gets a buffer beside its pin, so that the port drives one known load and the
# repair below can work on the net behind the buffer. Ports wired straight to partition pins keep
# their nets.
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set terms [$net getITerms]
  set logic 0
  foreach term $terms {
    set master [[$term getInst] getMaster]
    if {![$master isBlock]} {
      set logic 1
    }
  }
  set buffered [expr {[llength $terms] == 1 && [string match sg13g2_buf_* [[[[lindex $terms 0] getInst] getMaster] getName]]}]
  if {$buffered || !$logic} continue
  set box [$port getBBox]
  set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set pattern [$port getName]
  if {[$port getIoType] eq "INPUT"} {
    set net_pattern [$net getName]
    if {[get_nets -quiet $net_pattern] eq ""} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net_pattern] \
      -location $location -buffer_name eco_port_buf_$eco_index -net_name eco_port_net_$eco_index
  } else {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_ports $pattern] \
      -location $location -buffer_name eco_port_buf_$eco_index -net_name eco_port_net_$eco_index
  }
  utl::info FLW 972 "[$port getName]: buffer at the port"
  incr eco_index
}

# Repair in every mode and corner at once
# The margins cover the estimates of the changed nets and the tens of picoseconds by which sign-off's
# figures move between passes.
# Buffers stay, since removing one of those inserted above stopped the repair on a route that no
# longer reached its pin (GRT-0703, run v10_eco1).
# The nets on the ports stay as they are, so that each port keeps its own buffer and no delay cell
# drives a port's long wire.
set port_nets [lmap port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} continue
  $port getNet
}]
foreach net $port_nets {
  $net setDoNotTouch 1
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.06 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal
foreach net $port_nets {
  $net setDoNotTouch 0
}
report_slack


# Placement of new and resized cells
# Every other cell is locked while they are legalised, so only those move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again: new nets, nets whose pins changed, and every net on a new or resized cell
set nets [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  incr changed
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $net 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $nets $net]} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set nets $net 1
  }
}
set nets [dict keys $nets]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 980 "$changed cells new or resized, [llength $nets] nets to route again"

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
