# Wire parasitics for the top's repair, at sign-off's slow corner
# The kit's values come from small designs, where Metal5 carries little. On the routed top (run 7)
# its nominal extraction gives these capacitances for nets over 200 um (flow/common/layer_caps.py),
# and sign-off's slow corner adds 12%. Resistances stay the kit's, and TopMetal1 takes its LEF value.
source $::env(PLATFORM_DIR)/setRC.tcl

# set_layer_rc clears a layer's resistance unless both are given.
set slow_scale 1.12
foreach {layer resistance nominal} {
  Metal2    2.53519E-03 1.703E-04
  Metal3    1.54329E-03 1.666E-04
  Metal4    6.31424E-04 1.737E-04
  Metal5    6.84051E-04 1.405E-04
  TopMetal1 1.28E-05    1.310E-04
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$nominal * $slow_scale}]
}
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $slow_scale}]
set_wire_rc -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $slow_scale}]
