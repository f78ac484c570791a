# Pin sides
# The pixel stream crosses the partition from west to east at mid-height. Links, events, BIST, scan,
# clocks, reset and mode pins sit at the south end of the west edge, which faces the top's engine band
# (the mirrored copies turn it north).

lassign [ord::get_die_area] die_left die_bottom die_right die_top
set middle [expr {($die_bottom + $die_top) / 2.0}]

set_io_pin_constraint -pin_names [get_ports pix_in_*] \
  -region left:[expr {$middle - 60}]-[expr {$middle + 60}]
set_io_pin_constraint -pin_names [get_ports pix_out_*] \
  -region right:[expr {$middle - 60}]-[expr {$middle + 60}]

set south_pins [get_ports {hist_* curve_* evt_* bist_* scan_in* scan_out* clk_pix clk_test rst_pix_n test_mode scan_en mbist_mode}]
set_io_pin_constraint -pin_names $south_pins \
  -region left:[expr {$die_bottom + 20}]-[expr {$die_bottom + 260}]
