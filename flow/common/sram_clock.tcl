# SRAM clock advance
# Each SRAM's clock pins get a buffer of their own, driven from the point of the built tree whose
# arrival puts them closest to the target advance. The advance gives the read path more of the
# period and covers the SRAM's input hold (0.85 to 1.05 ns at the slow corner), which would otherwise
# take hundreds of hold buffers. The target is 0.8 ns: at 0.62 ns two data inputs of a bank missed
# hold by 0.03 ns at the slow corner, while their setup has almost 5 ns to spare.
set sram_advance 0.8
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Free-running nets of a tree (buffers only) and its registers (through clock gates too)
proc clock_fanout {root} {
  set free [list $root]
  set registers {}
  set queue [list [list $root 1]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net ungated
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_slgcp_* $master]} {
        set out [[$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "GCLK"}]] getNet]
        if {$out eq "NULL"} continue
        set free_out [expr {$ungated && [string match sg13g2_buf_* $master]}]
        if {$free_out} {
          lappend free $out
        }
        lappend queue [list $out $free_out]
      } elseif {[[$term getMTerm] getName] eq "CLK" && [string match sg13g2_*df* $master]} {
        lappend registers "[$inst getName]/CLK"
      }
    }
  }
  return [list $free $registers]
}

# Timing pins by their database name, since hierarchical names with brackets don't survive a query
proc pin_arrival {name} {
  get_property [dict get $::clock_pins $name] arrival_max_rise
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc term_centre {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set by_sram [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend by_sram $inst_name [list $pin_name $net_name]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_pins [dict create]
foreach pin [get_pins -hierarchical {*/CLK */X */A_CLK}] {
  set term [sta::sta_to_db_pin $pin]
  dict set ::clock_pins "[[$term getInst] getName]/[[$term getMTerm] getName]" $pin
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set record [open $::env(REPORTS_DIR)/sram_clock.txt w]
dict for {inst_name pins} $by_sram {
  set inst [$block findInst $inst_name]
  set root [$block findNet [lindex $pins 0 1]]
  lassign [clock_fanout $root] free registers
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [pin_arrival $register]}]
  }
  set register_mean [expr {$total / [llength $registers]}]

  # Buffer just outside the keep-out, on the side of the SRAM that holds its clock pins
  set terms [lmap pin $pins {$inst findITerm [lindex $pin 0]}]
  lassign [term_centre [lindex $terms 0]] x y
  set box [$inst getBBox]
  set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - 12 * $micron : [$box yMax] + 8 * $micron}]
  set name [string map {/ _ \\ {} [ {} ] {}} $inst_name]
  set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$name]
  $buffer setLocation [expr {$x - $x % 480}] [expr {$y - $y % 3780}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach term $terms {
    $term connect $net
  }
  foreach term [$buffer getITerms] {
    if {[$term getSigType] eq "POWER"} { $term connect [$block findNet VDD] }
    if {[$term getSigType] eq "GROUND"} { $term connect [$block findNet VSS] }
  }
  set sram_pin "$inst_name/A_CLK"

  # Candidates: free-running tree nets with room for one more load. A rough estimate ranks them, and
  # the first twelve are timed with the buffer in place.
  set target [expr {$register_mean - $sram_advance}]
  set candidates {}
  foreach tree_net $free {
    set driver [net_driver $tree_net]
    if {$driver eq "NULL" || [llength [$tree_net getITerms]] > 8} continue
    set driver_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    if {![dict exists $::clock_pins $driver_pin]} continue
    set arrival [pin_arrival $driver_pin]
    lassign [term_centre $driver] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($micron)}]
    set estimate [expr {$arrival + 0.25 + 0.0005 * $distance}]
    lappend candidates [list [expr {abs($estimate - $target)}] $tree_net]
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 11] {
    set tree_net [lindex $candidate 1]
    [$buffer findITerm A] connect $tree_net
    estimate_parasitics -placement
    set advance [expr {$register_mean - [pin_arrival $sram_pin]}]
    puts $record [format "  %s: estimate off by %.3f ns, advance %.3f ns" [$tree_net getName] [lindex $candidate 0] $advance]
    if {![llength $best] || abs($advance - $sram_advance) < abs([lindex $best 0] - $sram_advance)} {
      set best [list $advance $tree_net]
    }
    [$buffer findITerm A] disconnect
  }
  lassign $best advance tree_net
  [$buffer findITerm A] connect $tree_net
  set line [format "%s: clock from %s, registers at %.3f ns, advance %.3f ns" \
    $inst_name [$tree_net getName] $register_mean $advance]
  puts $record $line
  utl::info FLW 961 $line
}
close $record
estimate_parasitics -placement
