# Clock pins with slow edges, sourced by the top's ECO before legalisation
# A sink far from its tree buffer gets a copy of that buffer placed among the slow sinks and driven
# from the buffer's own input net, so the branch keeps its depth. Sign-off holds clock pins to 150 ps
# at the typical corner, which is about 190 ps at the slow corner that this session times.
set clock_slew_limit 0.19
set micron [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Only register clock pins over 100 um from their driver are timed, since nearer ones can't have a
# slow edge. Buffers, muxes and the nets that reach the partitions' clock pins keep the balanced
# tree as it is, since the partitions' port timing rests on it.
set slow_sinks [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq "NULL"} continue
  set feeds_partition 0
  foreach term [$net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
      set feeds_partition 1
    }
  }
  if {$feeds_partition} continue
  lassign [centre [$driver getInst]] driver_x driver_y
  foreach term [$net getITerms] {
    if {$term eq $driver || ![[[$term getInst] getMaster] isSequential]} continue
    lassign [centre [$term getInst]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) < 100 * $micron} continue
    set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    if {$pin eq ""} continue
    sta::redirect_string_begin
    report_slews $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ \S+:(\S+) v \S+:(\S+)} $text -> rise fall]} continue
    if {max($rise, $fall) > $clock_slew_limit} {
      dict lappend slow_sinks [$net getName] $term
    }
  }
}

set clock_eco_index 0
dict for {net_name sinks} $slow_sinks {
  set net [$block findNet $net_name]
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  set input [$buffer findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  set xs {}
  set ys {}
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set copy [odb::dbInst_create $block [$buffer getMaster] eco_clkbuf_slew_$clock_eco_index]
  $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block eco_clknet_slew_$clock_eco_index]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [$input getNet]
  [$copy findITerm X] connect $copy_net
  foreach sink $sinks {
    $sink disconnect
    $sink connect $copy_net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 985 "$net_name: [llength $sinks] slow clock pins on eco_clkbuf_slew_$clock_eco_index"
  incr clock_eco_index
}
