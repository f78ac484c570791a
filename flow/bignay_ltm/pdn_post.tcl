# TopMetal2 straps, edge buses and supply taps, once pdngen has built the rest of the grid
source [file join [file dirname [info script]] grid_procs.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]

lassign [ord::get_die_area] die_left die_bottom die_right die_top
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ltm_channel"} {
    lappend partitions $inst
  }
}

# TopMetal1 pin shapes of a partition's rail, as {left right bottom top} in um at the top
proc pin_shapes {inst net_name} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [$inst getBBox]
  set height [[$inst getMaster] getHeight]
  set shapes {}
  foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
      set left [expr {[$outline xMin] + [$shape xMin]}]
      set right [expr {[$outline xMin] + [$shape xMax]}]
      if {[$inst getOrient] eq "MX"} {
        set bottom [expr {[$outline yMin] + $height - [$shape yMax]}]
        set top [expr {[$outline yMin] + $height - [$shape yMin]}]
      } else {
        set bottom [expr {[$outline yMin] + [$shape yMin]}]
        set top [expr {[$outline yMin] + [$shape yMax]}]
      }
      lappend shapes [lmap value [list $left $right $bottom $top] {expr {$value / double($micron)}}]
    }
  }
  return $shapes
}

# TopMetal2 straps
# One north-south strap over every TopMetal1 strap of the cell grid, which pdngen has aligned with the
# partitions' supply pins. TopMetal2 runs across its preferred direction here and carries no signal.
# Each strap joins the cell grid's straps and the partitions' pins below it through TopVia2.
set strap_width 16.0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDX] >= [$box getDY]} continue
      set rail [lmap value [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {expr {$value / double($micron)}}]
      lappend rails $rail
      lappend centres [expr {([lindex $rail 0] + [lindex $rail 1]) / 2.0}]
    }
  }
  foreach inst $partitions {
    lappend rails {*}[pin_shapes $inst $net_name]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach centre [lsort -unique -real $centres] {
    set left [expr {max($centre - $strap_width / 2.0, $die_left + 1.0)}]
    set right [expr {min($centre + $strap_width / 2.0, $die_right - 1.0)}]
    add_box $swire $topmetal2 $left $core_bottom $right $core_top
    foreach rail $rails {
      lassign $rail rail_left rail_right rail_bottom rail_top
      if {$rail_left >= $left && $rail_right <= $right} {
        add_vias $swire $rail_left $rail_bottom $rail_right $rail_top
      }
    }
  }
}

# Edge buses
# Both rails' buses can't share TopMetal2 at one edge, since the other rail's straps would cross them.
# In the north strip VDD has the TopMetal2 bus and VSS a TopMetal1 bus below it, and the south strip
# has them the other way round. Each rail's straps therefore reach a bus at both edges: on TopMetal2
# directly, or down through TopVia2 onto the TopMetal1 bus. The TopMetal2 bus has a TopMetal1 copy
# under it, since the buses carry each edge's current sideways from two or three taps and set most
# of the drop.
set gap 6.0
set tm2_bus 50.0
set tm1_bus 53.0
# The TopMetal1 bus keeps 4 um from the core, whose TopMetal1 straps end just beyond its rows.
set core_margin 4.0
set edges [dict create \
  north [dict create tm2_net VDD tm1_net VSS sign 1 \
    tm2_bus [list [expr {$die_top - $tm2_bus}] $die_top] \
    tm1_bus [list [expr {$core_top + $core_margin}] [expr {$core_top + $core_margin + $tm1_bus}]]] \
  south [dict create tm2_net VSS tm1_net VDD sign -1 \
    tm2_bus [list $die_bottom [expr {$die_bottom + $tm2_bus}]] \
    tm1_bus [list [expr {$core_bottom - $core_margin - $tm1_bus}] [expr {$core_bottom - $core_margin}]]]]
if {$die_top - $tm2_bus - $gap < $core_top + $core_margin + $tm1_bus || \
    $die_bottom + $tm2_bus + $gap > $core_bottom - $core_margin - $tm1_bus} {
  utl::error FLW 951 "The edge strips are too narrow for both buses"
}

set grid_straps [dict create VDD [straps VDD] VSS [straps VSS]]
set strap_left [expr {min([lindex [dict get $grid_straps VDD] 0 0], [lindex [dict get $grid_straps VSS] 0 0])}]
set strap_right [expr {max([lindex [dict get $grid_straps VDD] end 1], [lindex [dict get $grid_straps VSS] end 1])}]
set bus_wires [dict create]
foreach net_name {VDD VSS} {
  dict set bus_wires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}

dict for {edge setting} $edges {
  dict with setting {
    lassign $tm2_bus tm2_low tm2_high
    lassign $tm1_bus tm1_low tm1_high
    foreach bar [bars $tm2_low $tm2_high] {
      lassign $bar low high
      add_box [dict get $bus_wires $tm2_net] $topmetal2 $strap_left $low $strap_right $high
      add_box [dict get $bus_wires $tm2_net] $topmetal1 $strap_left $low $strap_right $high
    }
    set tm1_bars [bars $tm1_low $tm1_high]
    foreach bar $tm1_bars {
      lassign $bar low high
      add_box [dict get $bus_wires $tm1_net] $topmetal1 $strap_left $low $strap_right $high
    }

    # The TopMetal2 rail's straps run on across every bar of its bus, and the other rail's stop on
    # its TopMetal1 bus.
    foreach strap [dict get $grid_straps $tm2_net] {
      lassign $strap left right bottom top
      if {$sign > 0} {
        add_box [dict get $bus_wires $tm2_net] $topmetal2 $left $top $right $tm2_high
      } else {
        add_box [dict get $bus_wires $tm2_net] $topmetal2 $left $tm2_low $right $bottom
      }
    }
    foreach strap [dict get $grid_straps $tm1_net] {
      lassign $strap left right bottom top
      if {$sign > 0} {
        add_box [dict get $bus_wires $tm1_net] $topmetal2 $left $top $right $tm1_high
      } else {
        add_box [dict get $bus_wires $tm1_net] $topmetal2 $left $tm1_low $right $bottom
      }
    }
  }
}
edge_bus_vias $core_bottom $core_top

# Supply taps
# Five taps a rail on TopMetal2: three at the quarter points of the north edge and two at the thirds
# of the south edge. A tap on the rail's own TopMetal2 bus sits at the point itself, on the bar
# along the die edge, and the other rail's tap at that point is the end of its nearest strap, over
# its TopMetal1 bus. A pin across two bars would fill the slit between them.
proc nearest_strap {straps x} {
  set best {}
  foreach strap $straps {
    set centre [expr {([lindex $strap 0] + [lindex $strap 1]) / 2.0}]
    if {![llength $best] || abs($centre - $x) < abs([lindex $best 0] - $x)} {
      set best [list $centre {*}$strap]
    }
  }
  return $best
}

foreach net_name {VDD VSS} {
  set bterm [odb::dbBTerm_create [$block findNet $net_name] $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  dict set taps $net_name {}
}
set width [expr {$die_right - $die_left}]
set tap_points [list north [lmap k {1 2 3} {expr {$die_left + $k * $width / 4.0}}] \
  south [lmap k {1 2} {expr {$die_left + $k * $width / 3.0}}]]
foreach {edge points} $tap_points {
  dict with edges $edge {
    foreach x $points {
      lassign [lindex [bars {*}$tm2_bus] [expr {$sign > 0 ? "end" : 0}]] low high
      set bus_box [list [expr {$x - 10.0}] $low [expr {$x + 10.0}] $high]
      lassign [nearest_strap [dict get $grid_straps $tm1_net] $x] centre left right
      lassign $tm1_bus low high
      set strap_box [list $left $low $right $high]
      foreach net_name [list $tm2_net $tm1_net] box [list $bus_box $strap_box] {
        set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
        odb::dbBox_create $bpin $topmetal2 {*}[lmap value $box {dbu $value}]
        $bpin setPlacementStatus FIRM
        lassign $box x1 y1 x2 y2
        dict lappend taps $net_name [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
      }
    }
  }
}

# Tap coordinates for sign-off's power sources
set report [open $::env(REPORTS_DIR)/supply_taps.txt w]
foreach net_name {VDD VSS} {
  set sources [lmap tap [dict get $taps $net_name] {format {["TopMetal2", %.2f, %.2f]} {*}$tap}]
  puts $report "sources.$net_name = \[[join $sources {, }]\]"
}
close $report
utl::info FLW 952 "Supply taps written to $::env(REPORTS_DIR)/supply_taps.txt"

# Every partition supply pin must lie under a TopMetal2 strap of its own rail.
set uncovered 0
foreach inst $partitions {
  foreach net_name {VDD VSS} {
    set rail [straps $net_name]
    foreach shape [pin_shapes $inst $net_name] {
      lassign $shape left right bottom top
      set covered 0
      foreach strap $rail {
        lassign $strap strap_left strap_right strap_bottom strap_top
        if {$strap_left <= $left && $right <= $strap_right && $strap_bottom <= $bottom && $top <= $strap_top} {
          set covered 1
        }
      }
      if {!$covered} {
        incr uncovered
      }
    }
  }
}
if {$uncovered} {
  utl::error FLW 953 "$uncovered partition supply pins lie under no TopMetal2 strap of their rail"
}
