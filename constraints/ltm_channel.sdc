# ltm_channel constraints, read after a mode file has set $mode (func, scan_shift, mbist or flow)

# Mode pins
# The flow leaves them free, so that shift, capture and BIST paths are all timed and repaired.
# mbist_mode comes from the top's synchroniser and changes between func and mbist with clk_pix
# running, so it is a registered clk_pix port there and is held only in the scan modes.
if {$mode ne "flow"} {
  set mode_values [dict get {func {0 0} scan_shift {1 1} mbist {0 0}} $mode]
  foreach port {test_mode scan_en} value $mode_values {
    # static while the mode lasts
    set_case_analysis $value [get_ports $port]
  }
}
if {$mode eq "scan_shift"} {
  # held low through a scan test
  set_case_analysis 0 [get_ports mbist_mode]
}

# clk_pix
if {$mode ne "scan_shift"} {
  create_clock -name clk_pix -period 7.212 [get_ports clk_pix]
  set_clock_uncertainty -setup 0.22 [get_clocks clk_pix]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

  # Latency budget of the top's tree from its clk_pix port to this pin, per corner. The port budgets
  # count from the registers' mean arrival, so the top's tree must clock its own registers as late as
  # this pin plus the partition's own insertion delay.
  set corner_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow"}]
  set pin_latency [dict get {slow 1.0 typical 0.7 fast 0.5} $corner_role]
  set_clock_latency -source $pin_latency [get_clocks clk_pix]
}

# clk_test
if {$mode in {scan_shift flow}} {
  create_clock -name clk_test -period 40.0 [get_ports clk_test]
  set_clock_uncertainty -setup 0.22 [get_clocks clk_test]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_test]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# A timing view leaves the drivers out, since write_timing_model would count them into every arc.
if {![info exists timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

set pixel_inputs [get_ports pix_in_*]
set pixel_outputs [get_ports pix_out_*]
set link_inputs [get_ports -filter "direction == input" {hist_* curve_* bist_* mbist_mode}]
set link_outputs [get_ports -filter "direction == output" {hist_* curve_* evt_* bist_*}]
set test_inputs [get_ports {scan_in[*] test_mode scan_en}]
set test_outputs [get_ports {scan_out[*]}]

# Port budgets, clk_pix
# The top's budgets less its own wire: 0.3 ns for the input buffer and the corridor crossing to the
# west edge (pix_in 2.9 + 0.3), 0.3 ns from the east edge to the pad (pix_out 3.2 + 0.3). Links, events,
# BIST ports and mbist_mode are registered at both ends, and the top's wire gets 3.0 ns of the 6.99 ns between
# them, leaving 2.0 ns at each end (7.212 - 0.22 - 2.0 = 5.0).
if {$mode ne "scan_shift"} {
  set outside [at_mean_arrival clk_pix]
  set_input_delay {*}$outside -max 3.2 $pixel_inputs
  set_input_delay {*}$outside -min 0.0 $pixel_inputs
  set_output_delay {*}$outside -max 3.5 $pixel_outputs
  set_output_delay {*}$outside -min 0.0 $pixel_outputs

  set_input_delay {*}$outside -max 5.0 $link_inputs
  set_input_delay {*}$outside -min 0.0 $link_inputs
  set_output_delay {*}$outside -max 5.0 $link_outputs
  set_output_delay {*}$outside -min 0.0 $link_outputs
}

# Port budgets, clk_test
# Scan data and the mode pins come from the top's north edge through about 2 ns of buffered wire.
if {$mode in {scan_shift flow}} {
  set test_outside [at_mean_arrival clk_test]
  set_input_delay {*}$test_outside -max 2.0 $test_inputs
  set_input_delay {*}$test_outside -min 0.0 $test_inputs
  set_output_delay {*}$test_outside -max 2.0 $test_outputs
  set_output_delay {*}$test_outside -min 0.0 $test_outputs
}

# Ports held still by the tester in shift, and clk_pix, which the clock mux stops. They keep the
# test ports' budget, so that no path through them goes untimed.
if {$mode eq "scan_shift"} {
  set held_inputs [concat $pixel_inputs $link_inputs [get_ports clk_pix]]
  set held_outputs [concat $pixel_outputs $link_outputs]
  set_input_delay {*}$test_outside -max 2.0 $held_inputs
  set_input_delay {*}$test_outside -min 0.0 $held_inputs
  set_output_delay {*}$test_outside -max 2.0 $held_outputs
  set_output_delay {*}$test_outside -min 0.0 $held_outputs
}

# Test ports under case analysis or unused in the functional modes, and clk_test, which the clock
# mux stops
if {$mode in {func mbist}} {
  set idle_inputs [concat $test_inputs [get_ports clk_test]]
  set_input_delay {*}$outside -max 2.0 $idle_inputs
  set_input_delay {*}$outside -min 0.0 $idle_inputs
  set_output_delay {*}$outside -max 2.0 $test_outputs
  set_output_delay {*}$outside -min 0.0 $test_outputs
}

# Scan data outside scan test
# With scan_en at 0 every scan flop takes its D input, so paths into SCD pins carry nothing, but the
# timer checks them all the same, since the cells' SCD checks don't depend on SCE. Sign-off's
# equivalence check of the netlist with scan_en at 0 against the RTL, which has no scan paths, shows
# that no SCD pin reaches a register's state in these modes.
if {$mode in {func mbist}} {
  # scan_en is 0, so SCD is never sampled
  set_false_path -to [get_pins -hierarchical */SCD]
}

# Reset
set reset_clock [expr {$mode eq "scan_shift" ? "clk_test" : "clk_pix"}]
set_input_delay -clock $reset_clock 0.0 [get_ports rst_pix_n]
# Asserted asynchronously, released through the synchroniser (or directly in test mode)
set_max_delay 7.212 -ignore_clock_latency -from [get_ports rst_pix_n]
# An asynchronous input has no hold relation to the clock
set_false_path -hold -from [get_ports rst_pix_n]

# Clock mux
# In the flow both clocks reach every register through the clock mux, which passes one or the other,
# never both. The partition has no other path between them, so each direction is false.
if {$mode eq "flow"} {
  # clk_pix and clk_test are alternatives at the mux
  set_false_path -from [get_clocks clk_pix] -to [get_clocks clk_test]
  # clk_test and clk_pix are alternatives at the mux
  set_false_path -from [get_clocks clk_test] -to [get_clocks clk_pix]
}
