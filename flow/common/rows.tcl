# Rows cut around the macros, keeping room for their pin escape
set halo_x 4.0
set halo_y 8.0
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Macro keep-outs
# A hard blockage over the same halo, clipped to the core, keeps the placement steps that ignore rows
# (repair buffers, the tree) off each macro's edge as well.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set dx [expr {round($halo_x * $micron)}]
  set dy [expr {round($halo_y * $micron)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $dx, [$core xMin])}] [expr {max([$box yMin] - $dy, [$core yMin])}] \
    [expr {min([$box xMax] + $dx, [$core xMax])}] [expr {min([$box yMax] + $dy, [$core yMax])}]
}
