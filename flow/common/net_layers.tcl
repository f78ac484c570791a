# Routed length of every signal net on each layer, for flow/common/layer_caps.py
# ODB=routed.odb OUT=nets.tsv openroad -exit -no_init flow/common/net_layers.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

proc layer_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set previous {}
      continue
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$previous ne ""} {
        set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict incr lengths [[$decoder getLayer] getName] $length
      }
      set previous $point
    }
  }
  return $lengths
}

set micron [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set fields [list [$net getName]]
  dict for {layer length} [layer_lengths $net] {
    lappend fields $layer [expr {$length / double($micron)}]
  }
  puts $out [join $fields \t]
}
close $out
