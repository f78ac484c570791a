# Scan replacement
# scan_replace stops once the power grid is built, so the top's flops become mux-D scan flops here.
# The partitions keep their own chains.
scan_replace

# The TAP's falling-edge tdo flop stays out of the chains. At a chain's head or tail it would need
# the tester's data within half a period, and in the middle it only repeats its neighbour.
source $::env(FLOW_COMMON)/scan_chains.tcl
set block [ord::get_db_block]
set plain_twin [[ord::get_db] findMaster sg13g2_dfrbpq_1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && [falling_edge $inst]} {
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK RESET_B Q} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $plain_twin $name]
    foreach {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    utl::info FLW 902 "$name kept out of scan"
  }
}

set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] && ![falling_edge $inst]} {
    lappend plain_flops "[$inst getName] ($master)"
  }
}
if {[llength $plain_flops]} {
  utl::error FLW 901 "Flops without a scan twin: [join $plain_flops {, }]"
}
