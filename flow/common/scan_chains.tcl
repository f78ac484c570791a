# Scan chains stitched by location

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 910 "No port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin name} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

proc reconnect {term net} {
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $net
}

# An output port leaves its tie cell for the chain's last flop.
proc drive_port {name net} {
  set port [[ord::get_db_block] findBTerm $name]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach term [$old getITerms] {
      set inst [$term getInst]
      if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
}

# A flop clocked through an inverter captures on the falling edge.
proc falling_edge {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match *inv* [[[$term getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc first_stage {inst} {
  string match *stage1* [lindex [split [$inst getName] /] end]
}

# Each chain takes a band of the flops sorted by height, runs east through the band's lower half and
# back west through its upper half, so that it starts and ends near the scan pins on the west edge.
# Falling-edge flops lead their chain, so that shift loses no bit, and no chain ends on a synchroniser's
# first stage. Chain k uses bit first + k of the scan ports.
proc stitch_scan_chains {chains scan_enable scan_in scan_out report {first 0}} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
  set count [llength $flops]
  set enable_net [port_net $scan_enable]
  set file [open $report w]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set eastward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set westward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set falling {}
    set rising {}
    foreach entry [concat $eastward $westward] {
      set inst [lindex $entry 0]
      if {[falling_edge $inst]} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    set order [concat $falling $rising]

    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [first_stage [lindex $order $last]]} {
      incr last -1
    }
    set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [lindex $order $last]]
    if {[first_stage [lindex $order end]]} {
      utl::error FLW 911 "Scan chain $chain can only end on a synchroniser's first stage"
    }

    set bit [expr {$first + $chain}]
    set previous [port_net "$scan_in\[$bit\]"]
    set index 0
    foreach inst $order {
      reconnect [$inst findITerm SCE] $enable_net
      reconnect [$inst findITerm SCD] $previous
      set previous [output_net $inst Q "scan_${chain}_$index"]
      puts $file "$bit $index [$inst getName]"
      incr index
    }
    drive_port "$scan_out\[$bit\]" $previous
    utl::info FLW 912 "Scan chain $bit: [llength $order] flops, [llength $falling] on the falling edge"
  }
  close $file
}
