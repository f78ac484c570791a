# Partition inputs with slow edges
# The partitions' timing views are characterised with sharp input edges, so a slow edge at a
# partition pin slows the tree behind it beyond what the view tells the top (reset and mode pins
# above all). Each data input over the limit at the slow corner gets a buffer beside the pin, the
# first of SIZES. Where further sizes are given, that buffer, or one already beside the pin with
# the pin its only load, is sized up until the edge is within the limit: some inputs carry the
# partition's own wire to several SRAMs (curve_addr[5], 0.197 pF in the view), which a
# sg13g2_buf_4 drives at 0.34 ns, and a new buffer in front of the old one would not change that
# (make_signoff_3).
proc pin_slew {pin} {
  sta::redirect_string_begin
  report_slews $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ \S+:(\S+) v \S+:(\S+)} $text -> rise fall]} {
    return ""
  }
  expr {max($rise, $fall)}
}

# The buffer that drives TERM alone, or "" where there is none
proc pin_buffer {term} {
  set terms [[$term getNet] getITerms]
  if {[llength $terms] != 2} {
    return ""
  }
  foreach other $terms {
    if {$other ne $term && [$other isOutputSignal]} {
      set inst [$other getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  }
  return ""
}

proc buffer_partition_inputs {limit prefix {sizes sg13g2_buf_4}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set count 0
  set resized 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ltm_channel"} continue
    set outline [$inst getBBox]
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      if {[[$term getNet] getSigType] in {CLOCK POWER GROUND}} continue
      set pin [get_pins -quiet "[$inst getName]/[[$term getMTerm] getName]"]
      if {$pin eq "" || [string match clk_* [[$term getMTerm] getName]]} continue
      set slew [pin_slew $pin]
      if {$slew eq "" || $slew <= $limit} continue

      set buffer [pin_buffer $term]
      if {$buffer eq "" || [llength $sizes] == 1 || [lsearch $sizes [[$buffer getMaster] getName]] < 0} {
        # Just outside the partition's nearest edge, in front of the pin
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set gap [expr {round(4.0 * $micron)}]
        set edges [list \
          [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $gap}] $y] \
          [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $gap}] $y] \
          [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $gap}]] \
          [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $gap}]]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
        insert_buffer -buffer_cell [lindex $sizes 0] -load_pins $pin \
          -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
          -buffer_name ${prefix}_buf_$count -net_name ${prefix}_net_$count
        incr count
        set buffer [pin_buffer $term]
        if {$buffer eq ""} continue
        set slew [pin_slew $pin]
      }

      set size [lsearch $sizes [[$buffer getMaster] getName]]
      set name [$buffer getName]
      while {$slew > $limit && $size + 1 < [llength $sizes]} {
        incr size
        replace_cell [get_cells $name] [lindex $sizes $size]
        set slew [pin_slew $pin]
        incr resized
      }
      if {$slew > $limit} {
        utl::warn FLW 998 "[get_full_name $pin]: [format %.3f $slew] ns behind [[$buffer getMaster] getName]"
      }
    }
  }
  utl::info FLW 994 "$count partition inputs over [format %.2f $limit] ns, each with a buffer beside the pin; $resized buffers sized up"
}
