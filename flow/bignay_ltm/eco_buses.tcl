# Edge buses of a routed top in slit-free bars, sourced by the last ECO stage
# Databases drawn before the grid script made bars hold buses up to 55 um wide. Each such bus
# becomes bars of at most 28 um, 2 um apart, the TopMetal1 bus keeps 4 um from the core, TopVia2
# cuts in the new gaps go, and the TopMetal2 rail's straps are drawn across every bar.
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

set removed {}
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
  set bars_drawn 0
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
    set previous $low
    foreach span [bar_spans $low $high $dbu_gap] {
      lassign $span bottom top
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $bottom $x2 $top STRIPE
      if {$bottom > $previous} {
        lappend removed [list $net $x1 $previous $x2 $bottom]
      }
      set previous $top
    }
    lappend removed [list $net $x1 $y1 $x2 $low] [list $net $x1 $high $x2 $y2]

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
    incr bars_drawn
  }
  utl::info FLW 993 "$net_name: [llength $wide] edge buses drawn as bars"
}

# TopVia2 cuts that now lie outside the bars
set cuts 0
foreach area $removed {
  lassign $area net x1 y1 x2 y2
  if {$y2 <= $y1} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
        odb::dbSBox_destroy $box
        incr cuts
      }
    }
  }
}
utl::info FLW 994 "$cuts TopVia2 cuts removed from the gaps"
