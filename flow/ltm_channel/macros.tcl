# SRAM strips
# The histogram SRAM and the even bank form a strip along the north edge with their pins facing south
# into the logic band. The odd bank lies along the south edge under the even bank, mirrored so that its
# pins face north, and the interpolator works between the two banks next to the pixel outputs.

proc find_sram {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 902 "Expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set histogram [find_sram RM_IHPSG13_2P_256x32_c2_bm_bist *]
set even_bank [find_sram RM_IHPSG13_1P_256x64_c2_bm_bist *even*]
set odd_bank [find_sram RM_IHPSG13_1P_256x64_c2_bm_bist *odd*]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

proc width {inst} { expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc height {inst} { expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Macros sit on the 0.48 um site grid, flush with the core's edges but never beyond them.
set site 0.48
set east_edge [expr {floor(($core_right - [width $even_bank]) / $site) * $site}]

place_macro -macro_name [$histogram getName] -orientation R0 -exact \
  -location [list $core_left [expr {$core_top - [height $histogram]}]]
place_macro -macro_name [$even_bank getName] -orientation R0 -exact \
  -location [list $east_edge [expr {$core_top - [height $even_bank]}]]
place_macro -macro_name [$odd_bank getName] -orientation MX -exact \
  -location [list $east_edge $core_bottom]

foreach inst [list $histogram $even_bank $odd_bank] {
  $inst setPlacementStatus FIRM
}
