# Antenna diodes at the partitions' edges
# The partition's abstract carries no antenna values, so a net across its edge can break the rule in
# the GDS while check_antennas passes. Every partition input, and every gate that a partition drives,
# gets a diode beside it before global routing.
# The flow sources this file inside a procedure, so the shared names are global.
set ::antenna_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::antenna_count 0

proc place_diode {net x y} {
  set name "partition_antenna_$::antenna_count"
  set inst [odb::dbInst_create [ord::get_db_block] $::antenna_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::antenna_count
}

set block [ord::get_db_block]

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "ltm_channel"} continue
  foreach term [$partition getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] found x y
      place_diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        place_diode $net $x $y
      }
    }
  }
}
utl::info FLW 970 "$::antenna_count antenna diodes at the partitions' edges"

global_connect
detailed_placement
check_placement -verbose
