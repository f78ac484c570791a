# Pin sides
# Each channel's pixel inputs face its partition's pixel inputs across the west corridor, and its
# outputs leave on the east edge beside the partition's outputs, channel 0 northmost. The register
# port, status, test, clock, reset and mode pins sit at the west end of the north edge, above the
# corridor that takes them down to the engine band.

source [file join [file dirname [info script]] layout.tcl]

for {set channel 0} {$channel < 4} {incr channel} {
  lassign [layout::pin_span $channel pix_in_*] low high
  set_io_pin_constraint -pin_names [get_ports pix_in${channel}_*] \
    -region left:[expr {$low - 10}]-[expr {$high + 10}]
  lassign [layout::pin_span $channel pix_out_*] low high
  set_io_pin_constraint -pin_names [get_ports pix_out${channel}_*] \
    -region right:[expr {$low - 10}]-[expr {$high + 10}]
}

set north_pins [get_ports {clk_* rst_* test_mode scan_en mbist_mode scan_in* scan_out* tms tdi tdo reg_* status_*}]
set_io_pin_constraint -pin_names $north_pins \
  -region top:[expr {$layout::die_left + 10}]-[expr {$layout::partition_left + 150}]
