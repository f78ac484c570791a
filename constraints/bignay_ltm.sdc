# bignay_ltm constraints, read after a mode file has set $mode (func, scan_shift, mbist or flow)

# Mode pins
# The flow leaves them free, so that functional, shift, capture and BIST paths are all timed and
# repaired in one netlist. mbist_mode changes with clk_pix running, between func and mbist, and
# reaches only the clk_pix synchroniser. It is held only in the scan modes, and in func and mbist it
# is an asynchronous input (below). The synchronised copies get no case analysis, since they change
# in func and mbist and every path from them must be timed there.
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

# Clock muxes outside test mode
# With test_mode at 0 clk_test never passes the top's clock muxes, but OpenSTA's clock network ignores
# that constant and would give every register behind them both clocks.
if {$mode in {func mbist}} {
  # the test clock's arc through each mux, which test_mode = 0 closes
  set_disable_timing -from A1 -to X [get_cells {u_clock_pix/u_mux u_clock_reg/u_mux}]
}

# Partitions' test clock outside test mode
# With test_mode at 0 each partition's clock mux shuts clk_test out, but the partition's timing view
# still checks its ports against its clk_test pin as well.
if {$mode in {func mbist}} {
  # test clock held off the partitions' registers by their own muxes
  set_case_analysis 0 [get_pins {u_channel0/clk_test u_channel1/clk_test u_channel2/clk_test u_channel3/clk_test}]
}

# clk_pix
if {$mode ne "scan_shift"} {
  create_clock -name clk_pix -period 7.212 [get_ports clk_pix]
  set_clock_uncertainty -setup 0.22 [get_clocks clk_pix]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]
}

# clk_reg
if {$mode ne "scan_shift"} {
  create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
  set_clock_uncertainty -setup 0.22 [get_clocks clk_reg]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]
}

# clk_test
# In shift the partitions' own clock muxes put clk_test where clk_pix reaches their registers, but
# their Liberty times every port against the clk_pix pin. clk_test is therefore also defined at the
# clk_pix port, which then drives only those pins, since the top's own mux has selected clk_test.
if {$mode eq "scan_shift"} {
  create_clock -name clk_test -period 40.0 [get_ports {clk_test clk_pix}]
} else {
  create_clock -name clk_test -period 40.0 [get_ports clk_test]
}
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

set pixel_inputs [get_ports pix_in*]
set pixel_outputs [get_ports pix_out*]
set status_outputs [get_ports status_*]
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set mode_inputs [get_ports {test_mode scan_en}]

# Pixel and status ports, clk_pix
# The port registers of the pixel paths sit inside the partitions, so these budgets hold only if the
# tree clocks the top's own registers about as late as the partitions' registers.
if {$mode ne "scan_shift"} {
  set pixel_outside [at_mean_arrival clk_pix]
  set_input_delay {*}$pixel_outside -max 2.9 $pixel_inputs
  set_input_delay {*}$pixel_outside -min 0.0 $pixel_inputs
  set_output_delay {*}$pixel_outside -max 3.2 $pixel_outputs
  set_output_delay {*}$pixel_outside -min 0.0 $pixel_outputs
  set_output_delay {*}$pixel_outside -max 3.6 $status_outputs
  set_output_delay {*}$pixel_outside -min 0.0 $status_outputs
}

# Register port, clk_reg
if {$mode ne "scan_shift"} {
  set register_outside [at_mean_arrival clk_reg]
  set_input_delay {*}$register_outside -max 10.0 $register_inputs
  set_input_delay {*}$register_outside -min 0.0 $register_inputs
  set_output_delay {*}$register_outside -max 10.0 $register_outputs
  set_output_delay {*}$register_outside -min 0.0 $register_outputs
}

# Test access port, clk_test
# The tester's budgets are half the period for inputs and a quarter for tdo, which the TAP launches
# on the falling edge for the tester's next rising edge.
set test_outside [at_mean_arrival clk_test]
set_input_delay {*}$test_outside -max 20.0 [get_ports {tms tdi}]
set_input_delay {*}$test_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$test_outside -max 10.0 [get_ports tdo]
set_output_delay {*}$test_outside -min 0.0 [get_ports tdo]

# Scan ports, clk_test
if {$mode in {scan_shift flow}} {
  set_input_delay {*}$test_outside -max 20.0 $scan_inputs
  set_input_delay {*}$test_outside -min 0.0 $scan_inputs
  set_output_delay {*}$test_outside -max 20.0 $scan_outputs
  set_output_delay {*}$test_outside -min 0.0 $scan_outputs
}

# Scan ports outside scan test
# They carry nothing here, but stay on the tester's clock with the partitions' 2 ns scan budget, so
# that no path goes untimed. The stitcher orders the top's chains by location, so a chain can start or
# end on a TAP flop, which runs on clk_test here too: such a port is a tester port, budgeted at the
# clock's mean arrival and timed for hold. The other ports meet flops on the functional clocks, so
# their paths are crossings to clk_test, bounded like the others to one pixel period.

# Walk from nets through buffers, inverters and delay cells, forward to loads or back to drivers;
# gives the other pins met and the ports on the nets walked.
proc scan_walk {nets forward} {
  set direction [expr {$forward ? "input" : "output"}]
  set other [expr {$forward ? "output" : "input"}]
  set reached {}
  set ports {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    # OpenROAD gives an unconnected pin's net as NULL
    if {$net eq "NULL" || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    lappend ports {*}[get_ports -quiet -of_objects $net]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne $direction} continue
      set cell [get_cells -of_objects $pin]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]} {
        foreach next [get_pins -of_objects $cell -filter "direction == $other"] {
          lappend nets {*}[get_nets -quiet -of_objects $next]
        }
      } else {
        lappend reached $pin
      }
    }
  }
  return [list $reached $ports]
}

# Scan ports whose chain starts or ends on a flop that the clock port reaches through buffers and
# inverters alone, not through a clock mux. Read from the netlist, so that it holds in every mode of a
# multi-mode session; only buffers, inverters and delay cells lie between a chain's end flops and its
# ports.
proc scan_ports_on_clock_port {clock_port scan_ports} {
  set wanted {}
  foreach port $scan_ports {
    dict set wanted [get_full_name $port] 1
  }
  set found {}
  lassign [scan_walk [get_nets [get_full_name $clock_port]] 1] clock_pins
  foreach clock_pin $clock_pins {
    set flop [get_full_name [get_cells -of_objects $clock_pin]]
    foreach {pin forward} [list $flop/SCD 0 $flop/Q 1] {
      set start [get_pins -quiet $pin]
      if {![llength $start]} continue
      foreach port [lindex [scan_walk [get_nets -quiet -of_objects $start] $forward] 1] {
        if {[dict exists $wanted [get_full_name $port]]} {
          dict set found [get_full_name $port] 1
        }
      }
    }
  }
  return [dict keys $found]
}

if {$mode in {func mbist}} {
  set tester_scan_ports [scan_ports_on_clock_port [get_ports clk_test] [concat $scan_inputs $scan_outputs]]
  set tester_scan_inputs {}
  set crossing_scan_inputs {}
  foreach port $scan_inputs {
    if {[get_full_name $port] in $tester_scan_ports} {
      lappend tester_scan_inputs $port
    } else {
      lappend crossing_scan_inputs $port
    }
  }
  set tester_scan_outputs {}
  set crossing_scan_outputs {}
  foreach port $scan_outputs {
    if {[get_full_name $port] in $tester_scan_ports} {
      lappend tester_scan_outputs $port
    } else {
      lappend crossing_scan_outputs $port
    }
  }
  if {[llength $tester_scan_inputs]} {
    set_input_delay {*}$test_outside -max 2.0 $tester_scan_inputs
    set_input_delay {*}$test_outside -min 0.0 $tester_scan_inputs
  }
  if {[llength $tester_scan_outputs]} {
    set_output_delay {*}$test_outside -max 2.0 $tester_scan_outputs
    set_output_delay {*}$test_outside -min 0.0 $tester_scan_outputs
  }
  if {[llength $crossing_scan_inputs]} {
    set_input_delay -clock clk_test -max 2.0 $crossing_scan_inputs
    set_input_delay -clock clk_test -min 0.0 $crossing_scan_inputs
    # scan_en is 0, so no flop or partition on a functional clock takes scan data
    set_false_path -hold -from $crossing_scan_inputs
  }
  if {[llength $crossing_scan_outputs]} {
    set_output_delay -clock clk_test -max 2.0 $crossing_scan_outputs
    set_output_delay -clock clk_test -min 0.0 $crossing_scan_outputs
  }
}

# Mode pins in the flow
# They change only between tests, so they get no tester budget, and their paths into the functional
# domains are bounded like any other crossing. Against the built tree an ideal input would show
# several ns of hold on scan_en and test_mode, which hold repair must not pad.
if {$mode eq "flow"} {
  set_input_delay -clock clk_test 0.0 $mode_inputs
  # static through a test, so no hold relation to any register
  set_false_path -hold -from $mode_inputs
}

# Functional ports, and the register clock that the mux shuts out, held still by the tester in shift
# with the budgets of its test ports
if {$mode eq "scan_shift"} {
  set held_inputs [concat $pixel_inputs $register_inputs [get_ports clk_reg]]
  set held_outputs [concat $pixel_outputs $status_outputs $register_outputs]
  set_input_delay {*}$test_outside -max 20.0 $held_inputs
  set_input_delay {*}$test_outside -min 0.0 $held_inputs
  set_output_delay {*}$test_outside -max 20.0 $held_outputs
  set_output_delay {*}$test_outside -min 0.0 $held_outputs
}

# BIST mode pin
# Driven by the chip's test controller at any time, and synchronised into clk_pix, so it only needs to
# reach the synchroniser's first stage within one pixel period.
if {$mode ne "scan_shift"} {
  set_input_delay -clock clk_pix 0.0 [get_ports mbist_mode]
  # asynchronous input, bounded to one pixel period
  set_max_delay 7.212 -ignore_clock_latency -from [get_ports mbist_mode]
  # asynchronous input, no hold relation to any clock
  set_false_path -hold -from [get_ports mbist_mode]
}

# Resets
# In shift the tester holds them high and test_mode bypasses their synchronisers, so they are held
# at 1 here. A bound on their direct paths would add to the partitions' own bound on the same paths.
if {$mode eq "scan_shift"} {
  set_case_analysis 1 [get_ports {rst_pix_n rst_reg_n rst_test_n}]
} else {
  foreach port {rst_pix_n rst_reg_n rst_test_n} clock {clk_pix clk_reg clk_test} {
    set_input_delay -clock $clock 0.0 [get_ports $port]
  }
  # Asserted asynchronously and released through a synchroniser, so each reset only needs to reach
  # its flops within one pixel period
  set_max_delay 7.212 -ignore_clock_latency -from [get_ports {rst_pix_n rst_reg_n rst_test_n}]
  # An asynchronous input has no hold relation to any clock
  set_false_path -hold -from [get_ports {rst_pix_n rst_reg_n rst_test_n}]
}

# Clock domain crossings
# Every crossing goes through a synchroniser or a four-phase handshake whose data is held stable while
# the request crosses, so one pixel period bounds it and hold does not apply.
set crossings {clk_reg clk_pix clk_pix clk_reg clk_test clk_pix clk_pix clk_test}
if {$mode ne "scan_shift"} {
  foreach {launch capture} $crossings {
    # asynchronous pair, bounded to one pixel period
    set_max_delay 7.212 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # asynchronous pair, no hold relation
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# The flow also times clk_reg against clk_test, a pair that only meets where the register clock mux
# hands the register file to the test clock. Its paths run on clk_reg in function and on clk_test in
# capture, so the register period bounds them.
if {$mode eq "flow"} {
  foreach {launch capture} {clk_reg clk_test clk_test clk_reg} {
    # pair joined only through the clock mux, bounded to one register period
    set_max_delay 20.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # pair joined only through the clock mux, no hold relation
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# Scan data in the flow
# Scan data moves only on clk_test. Through the clock muxes the flow also clocks the chains' flops with
# clk_pix and clk_reg, and would time those alternatives as crossings against the tester's budgets.
if {$mode eq "flow"} {
  # scan inputs into flops on the functional clocks, which see them only in shift
  set_false_path -from $scan_inputs -to [get_clocks {clk_pix clk_reg}]
  # functional clocks to the scan outputs, which only the tester reads in shift
  set_false_path -from [get_clocks {clk_pix clk_reg}] -to $scan_outputs
}

# Pixel inputs in the flow
# Pixel data meets the partitions' clk_test pins only in capture, where the tester launches it on
# clk_test (scan_capture). Through the flow's free muxes the ports' clk_pix budgets would also meet
# those pins as a crossing, whose one-period bound the reference register's 5.2 ns of tree latency
# fills before the 2.9 ns budget starts, on every pixel input.
if {$mode eq "flow"} {
  # pixel ports into the partitions' test clock, which only capture clocks them
  set_false_path -from $pixel_inputs -to [get_clocks clk_test]
}
