# bignay_ltm, scan capture on clk_test

# Mode pins
# Capture runs with test_mode high and scan_en low, so every mux-D scan flop takes its functional
# input and every clock mux, the top's and the partitions', passes clk_test.
foreach port {test_mode scan_en mbist_mode} value {1 0 0} {
  # static for the capture pulse, changed only between shift and capture
  set_case_analysis $value [get_ports $port]
}

# clk_test
# Capture pulses come from the tester's scan clock at the same 40 ns as shift. No at-speed capture
# is asked of the block. The partitions' views time their ports against their own clk_test pins
# too, so clk_test is defined at its own port alone and reaches the partitions as it does in silicon.
create_clock -name clk_test -period 40.0 [get_ports clk_test]
set_clock_uncertainty -setup 0.22 [get_clocks clk_test]
set_clock_uncertainty -hold 0.05 [get_clocks clk_test]

# Partition clock pins
source constraints/bignay_ltm.partition_pins.sdc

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

# Functional and scan ports
# The tester applies every input and strobes every output on clk_test in capture, with the budgets
# of its other test ports, half the period each way.
set tester_inputs [get_ports -filter "direction == input" {pix_in* reg_* scan_in[*] tms tdi}]
set tester_outputs [get_ports -filter "direction == output" {pix_out* status_* reg_* scan_out[*]}]
set_input_delay {*}$outside -max 20.0 $tester_inputs
set_input_delay {*}$outside -min 0.0 $tester_inputs
set_output_delay {*}$outside -max 20.0 $tester_outputs
set_output_delay {*}$outside -min 0.0 $tester_outputs

# Test access port
# tdo leaves on the falling edge for the tester's next rising edge, so it gets a quarter period.
set_output_delay {*}$outside -max 10.0 [get_ports tdo]
set_output_delay {*}$outside -min 0.0 [get_ports tdo]

# Functional clocks
# The tester holds clk_pix and clk_reg low through shift and capture. The constant also keeps the
# partitions' clk_pix pins, which their views still clock, from asking for a clock of their own.
foreach port {clk_pix clk_reg} {
  # held low by the tester while the clock muxes pass clk_test
  set_case_analysis 0 [get_ports $port]
}

# Resets
# The tester holds them high through capture, and test_mode bypasses their synchronisers, so they
# are held at 1 as in shift.
set_case_analysis 1 [get_ports {rst_pix_n rst_reg_n rst_test_n}]
