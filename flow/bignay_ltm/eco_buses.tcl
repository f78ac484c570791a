# Edge buses of a routed top as the grid script now draws them, sourced by the last ECO stage
# Databases drawn before the grid script made bars hold buses up to 55 um wide. Each such bus
# becomes bars of at most 28 um, 2 um apart, the TopMetal1 bus keeps 4 um from the core, and the
# TopMetal2 rail's straps are drawn across every bar. Then the buses' TopVia2 and the taps are
# redrawn as in the grid script.
source [file join [file dirname [info script]] grid_procs.tcl]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_mid [expr {([$core yMin] + [$core yMax]) / 2}]
set dbu_gap [expr {round(2.0 * $micron)}]
set widest [expr {round(30.0 * $micron)}]

proc bar_spans {low high gap} {
  set count [expr {int(ceil(double($high - $low + $gap) / (30.0 * $::micron + $gap)))}]
  set height [expr {($high - $low - $gap * ($count - 1)) / $count}]
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    set bottom [expr {$low + $index * ($height + $gap)}]
    lappend result [list $bottom [expr {$bottom + $height}]]
  }
  return $result
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wide {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {TopMetal1 TopMetal2} || [$box getDX] <= [$box getDY] || [$box getDY] <= $widest} continue
      lappend wide [list $swire $box $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach entry $wide {
    lassign $entry swire box layer x1 y1 x2 y2
    # A TopMetal1 bus without TopMetal2 above it lies against the core: keep 4 um from it.
    set shared 0
    foreach other $wide {
      if {[lindex $other 2] ne $layer && [lindex $other 4] == $y1 && [lindex $other 6] == $y2} {
        set shared 1
      }
    }
    set low $y1
    set high $y2
    if {$layer eq "TopMetal1" && !$shared} {
      set margin [expr {round(4.0 * $micron)}]
      if {$y2 < $core_mid} {
        set high [expr {min($y2, [$core yMin] - $margin)}]
      } else {
        set low [expr {max($y1, [$core yMax] + $margin)}]
      }
    }
    odb::dbSBox_destroy $box
    foreach span [bar_spans $low $high $dbu_gap] {
      lassign $span bottom top
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $bottom $x2 $top STRIPE
    }

    # The rail's own straps that end on a TopMetal2 bus run on across all of its bars.
    if {$layer eq "TopMetal2"} {
      foreach other_swire [$net getSWires] {
        foreach strap [$other_swire getWires] {
          if {[$strap isVia] || [[$strap getTechLayer] getName] ne "TopMetal2" || [$strap getDX] >= [$strap getDY]} continue
          if {[$strap yMin] != $y2 && [$strap yMax] != $y1} continue
          if {[$strap xMin] < $x1 || [$strap xMax] > $x2} continue
          odb::dbSBox_create $swire [$tech findLayer TopMetal2] [$strap xMin] $y1 [$strap xMax] $y2 STRIPE
        }
      }
    }
  }
  utl::info FLW 993 "$net_name: [llength $wide] edge buses drawn as bars"
}

set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
edge_bus_vias $core_bottom $core_top

# Taps
# A tap on a TopMetal2 bus moves onto the bar along the die edge, and a tap at a strap's end spans
# the TopMetal1 bus below it.
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set bars [bus_bars $net_name $core_bottom $core_top]
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1} {
      utl::error FLW 995 "$net_name: a tap with [llength $boxes] shapes"
    }
    set box [lindex $boxes 0]
    set left [um [$box xMin]]
    set right [um [$box xMax]]
    set bottom [um [$box yMin]]
    set top [um [$box yMax]]
    set north [expr {$bottom > $core_top}]
    set bus_tap 0
    foreach bar $bars {
      lassign $bar layer bar_left bar_right bar_bottom bar_top
      if {$layer eq "TopMetal2" && $bar_bottom < $top && $bar_top > $bottom} {
        set bus_tap 1
      }
    }
    set span {}
    foreach bar $bars {
      lassign $bar layer bar_left bar_right bar_bottom bar_top
      if {($bar_bottom > $core_top) != $north || $layer ne [expr {$bus_tap ? "TopMetal2" : "TopMetal1"}]} continue
      if {$bus_tap} {
        if {![llength $span] || ($north ? $bar_top > [lindex $span 1] : $bar_bottom < [lindex $span 0])} {
          set span [list $bar_bottom $bar_top]
        }
      } elseif {![llength $span]} {
        set span [list $bar_bottom $bar_top]
      } else {
        set span [list [expr {min([lindex $span 0], $bar_bottom)}] [expr {max([lindex $span 1], $bar_top)}]]
      }
    }
    if {![llength $span]} {
      utl::error FLW 996 "$net_name: no bus under the tap at ($left, $bottom)"
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer TopMetal2] [dbu $left] [dbu [lindex $span 0]] [dbu $right] [dbu [lindex $span 1]]
    $bpin setPlacementStatus FIRM
    utl::info FLW 997 [format "%s tap at (%.2f, %.2f)" $net_name [expr {($left + $right) / 2.0}] \
      [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}]]
  }
}
