# ltm_channel, scan capture on clk_test

# Mode pins
# Capture runs with test_mode high and scan_en low, so every mux-D scan flop takes its functional
# input and the clock mux passes clk_test to every register.
foreach port {test_mode scan_en mbist_mode} value {1 0 0} {
  # static for the capture pulse, changed only between shift and capture
  set_case_analysis $value [get_ports $port]
}

# clk_test
# Capture pulses come from the tester's scan clock at the same 40 ns as shift. No at-speed capture
# is asked of the block.
create_clock -name clk_test -period 40.0 [get_ports clk_test]
set_clock_uncertainty -setup 0.22 [get_clocks clk_test]
set_clock_uncertainty -hold 0.05 [get_clocks clk_test]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_test]

# Pixel and link ports
# In capture the tester and the top's link registers, now also on clk_test, make the same transfers
# as in functional mode. The ports keep their functional budgets, which the longer period covers.
set pixel_inputs [get_ports pix_in_*]
set pixel_outputs [get_ports pix_out_*]
set_input_delay {*}$outside -max 3.2 $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs
set_output_delay {*}$outside -max 3.5 $pixel_outputs
set_output_delay {*}$outside -min 0.0 $pixel_outputs

set link_inputs [get_ports -filter "direction == input" {hist_* curve_* bist_*}]
set link_outputs [get_ports -filter "direction == output" {hist_* curve_* evt_* bist_*}]
set_input_delay {*}$outside -max 5.0 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max 5.0 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# Scan ports, and clk_pix, which the tester holds still and the clock mux shuts out
set test_inputs [get_ports {scan_in[*] test_mode scan_en mbist_mode clk_pix}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 2.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 2.0 $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# Reset
# The tester holds rst_pix_n high through capture. It still reaches the flops directly, since
# test_mode bypasses the synchroniser, and keeps the bound of an asynchronous input.
set_input_delay -clock clk_test 0.0 [get_ports rst_pix_n]
set_max_delay 7.212 -ignore_clock_latency -from [get_ports rst_pix_n]
# An asynchronous input has no hold relation to the clock
set_false_path -hold -from [get_ports rst_pix_n]
