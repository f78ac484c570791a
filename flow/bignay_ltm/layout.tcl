# Top floorplan geometry, shared by the pin, macro and grid scripts
# Every position follows from the die and the partition's LEF size, so a new partition outline moves
# the whole floorplan with it.

namespace eval layout {
  variable corridor 150.0
  variable edge_strip 120.0
  # 29.5 um, so that the partitions' snap to the routing tracks keeps each channel within 30 um
  variable channel 29.5

  variable partition_master [[ord::get_db] findMaster ltm_channel]
  if {$partition_master eq "NULL"} {
    utl::error FLW 920 "No LEF view of ltm_channel is loaded"
  }
  variable micron [[ord::get_db_block] getDbUnitsPerMicron]
  variable partition_width [expr {[$partition_master getWidth] / double($micron)}]
  variable partition_height [expr {[$partition_master getHeight] / double($micron)}]
  variable die_left
  variable die_bottom
  variable die_right
  variable die_top
  lassign [ord::get_die_area] die_left die_bottom die_right die_top

  # From south to north: edge strip, partitions 3 and 2, the engine band, partitions 1 and 0, edge strip
  variable partition_left [expr {$die_left + $corridor}]
  variable partition_right [expr {$partition_left + $partition_width}]
  variable band_height [expr {$die_top - $die_bottom - 2 * $edge_strip - 4 * $partition_height - 2 * $channel}]
  if {$band_height < 600.0 || $partition_right > $die_right - 20.0} {
    utl::error FLW 921 "Partitions of $partition_width x $partition_height um leave no room for the band and margins"
  }
  variable band_bottom [expr {$die_bottom + $edge_strip + 2 * $partition_height + $channel}]
  variable band_top [expr {$band_bottom + $band_height}]
  variable partition_bottom [dict create \
    0 [expr {$band_top + $partition_height + $channel}] \
    1 $band_top \
    2 [expr {$band_bottom - $partition_height}] \
    3 [expr {$die_bottom + $edge_strip}]]
  # Channels 2 and 3 are mirrored so that their link pins, near the partition's south end, face the band.
  variable partition_orientation [dict create 0 R0 1 R0 2 MX 3 MX]

  # South and north ends of a partition pin group at the top, from the master's pins
  proc pin_span {channel pattern} {
    variable partition_master
    variable micron
    variable partition_height
    variable partition_bottom
    variable partition_orientation
    set low 1e9
    set high -1e9
    foreach mterm [$partition_master getMTerms] {
      if {![string match $pattern [$mterm getName]]} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set y1 [expr {[$box yMin] / double($micron)}]
          set y2 [expr {[$box yMax] / double($micron)}]
          if {[dict get $partition_orientation $channel] eq "MX"} {
            lassign [list [expr {$partition_height - $y2}] [expr {$partition_height - $y1}]] y1 y2
          }
          set low [expr {min($low, $y1)}]
          set high [expr {max($high, $y2)}]
        }
      }
    }
    if {$low > $high} {
      utl::error FLW 922 "ltm_channel has no pins matching $pattern"
    }
    set bottom [dict get $partition_bottom $channel]
    return [list [expr {$bottom + $low}] [expr {$bottom + $high}]]
  }
}
