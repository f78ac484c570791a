# Supply shapes of a layout in um, read by tests/power_grid/power_grid.py

read_db $::env(GRID_LAYOUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(GRID_OUTPUT) w]

proc um {value} {
  format %.4f [expr {double($value) / $::units}]
}

proc box {rect} {
  join [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]] \t
}

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    puts $out "layer\t[$layer getName]\t[$layer getType]"
  }
}
puts $out "die\t[box [$block getDieArea]]"

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]

  # Straps, rails and vias
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} {
        puts $out "wire\t$name\t[[$shape getTechLayer] getName]\t[box $shape]"
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      lassign [$shape getViaXY] x y
      set cuts {}
      foreach cut [$via getBoxes] {
        if {[[$cut getTechLayer] getType] eq "CUT"} {
          lappend cuts $cut
        }
      }
      set left [expr {$x + [tcl::mathfunc::min {*}[lmap cut $cuts {$cut xMin}]]}]
      set bottom [expr {$y + [tcl::mathfunc::min {*}[lmap cut $cuts {$cut yMin}]]}]
      set right [expr {$x + [tcl::mathfunc::max {*}[lmap cut $cuts {$cut xMax}]]}]
      set top [expr {$y + [tcl::mathfunc::max {*}[lmap cut $cuts {$cut yMax}]]}]
      puts $out "via\t$name\t[[[lindex $cuts 0] getTechLayer] getName]\t[um $left]\t[um $bottom]\t[um $right]\t[um $top]\t[llength $cuts]"
    }
  }

  # Pins of the block, the cells and the macros
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        puts $out "pin\t$name\t[[$shape getTechLayer] getName]\t[box $shape]"
      }
    }
  }
  foreach term [$net getITerms] {
    foreach shape [$term getGeometries] {
      lassign $shape layer rect
      puts $out "pin\t$name\t[$layer getName]\t[box $rect]"
    }
  }
}
close $out
exit
