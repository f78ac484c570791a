# Damaged copy of a placed partition for the floorplan check to reject: the odd bank turned R0 and
# one pixel input moved to the east edge.
read_db $::env(ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *odd* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

set die [$block getDieArea]
foreach pin [[$block findBTerm pix_in_valid] getBPins] {
  set box [lindex [$pin getBoxes] 0]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set bottom [$box yMin]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] [expr {$bottom + $height}]
}

write_db $::env(DAMAGED)
