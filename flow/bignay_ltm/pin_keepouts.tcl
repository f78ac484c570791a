# Keep-outs over partition pins
# A top blockage that touches a partition's signal pin goes, since the pin's wire must end on it.
# Databases routed before pdn.tcl kept the east pins clear have one at each partition's east edge.
set block [ord::get_db_block]
set pin_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "ltm_channel"} continue
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    lappend pin_boxes [$term getBBox]
  }
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  foreach pin $pin_boxes {
    if {[$box xMin] <= [$pin xMax] && [$pin xMin] <= [$box xMax] && [$box yMin] <= [$pin yMax] && [$pin yMin] <= [$box yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
      break
    }
  }
}
utl::info FLW 981 "$removed blockages over partition pins removed"

