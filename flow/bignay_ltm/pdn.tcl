# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
# The SRAMs' array supply is the same rail as their periphery.
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strap positions from the partition's supply pins
# Every partition has north-south TopMetal1 supply pins at one pitch, and all four copies share one x
# origin, so a single strap pattern lands on every pin of every copy.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ltm_channel"} {
    lappend partitions $inst
  }
}
set partition_left [lsort -unique [lmap inst $partitions {lindex [$inst getLocation] 0}]]
if {[llength $partitions] != 4 || [llength $partition_left] != 1} {
  utl::error FLW 940 "Expected four partitions on one x origin, found [llength $partitions] at $partition_left"
}

proc strap_centres {master net} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set centres {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      }
    }
  }
  return [lsort -real $centres]
}

set master [[lindex $partitions 0] getMaster]
set vdd_centres [strap_centres $master VDD]
set vss_centres [strap_centres $master VSS]
set pitch [expr {[lindex $vdd_centres 1] - [lindex $vdd_centres 0]}]
set core_left [expr {[[$block getCoreArea] xMin] / double($micron)}]
set partition_origin [expr {$partition_left / double($micron)}]
set vdd_offset [expr {fmod($partition_origin + [lindex $vdd_centres 0] - $core_left, $pitch)}]
set vss_offset [expr {fmod($partition_origin + [lindex $vss_centres 0] - $core_left, $pitch)}]
if {$vss_offset < $vdd_offset} {
  set first GROUND
  set offset $vss_offset
  set shift [expr {$vdd_offset - $vss_offset}]
} else {
  set first POWER
  set offset $vdd_offset
  set shift [expr {$vss_offset - $vdd_offset}]
}

# Partition keep-outs
# The partitions' LEF blocks Metal1 to TopMetal1 only inside their core. These blockages cover the
# rest of each outline, so that neither the grid nor a signal runs over a partition below TopMetal2,
# and leave the pins on its west and east edges free for access.
set pin_depth 0
set partition_width [$master getWidth]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set depth [expr {min([$shape xMax], $partition_width - [$shape xMin])}]
      set pin_depth [expr {max($pin_depth, $depth)}]
    }
  }
}
set keep_clear [expr {$pin_depth + round(0.5 * $micron)}]
foreach inst $partitions {
  set outline [$inst getBBox]
  foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
      [expr {[$outline xMin] + $keep_clear}] [$outline yMin] \
      [expr {[$outline xMax] - $keep_clear}] [$outline yMax]
  }
}

# Cell grid
# Rails on Metal1 rise to TopMetal1 straps, as in the partition, and the straps sit under the
# TopMetal2 straps that are added once pdngen is done.
set rail_strap_width 2.2
define_pdn_grid -name core -voltage_domains CORE -starts_with $first
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $rail_strap_width -pitch $pitch -offset $offset \
  -spacing [expr {$shift - $rail_strap_width}] -starts_with $first
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs' supply pins run north-south on Metal4. Metal5 straps cross every one of them, on both
# the periphery and the array, and rise to the TopMetal1 straps above.
set sram_masters {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 24.0 -spacing 10.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
