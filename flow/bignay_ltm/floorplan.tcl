# Scan replacement
# scan_replace stops once the power grid is built, so the top's flops become mux-D scan flops here.
# The partitions keep their own chains.
scan_replace

set plain_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    lappend plain_flops "[$inst getName] ($master)"
  }
}
if {[llength $plain_flops]} {
  utl::error FLW 901 "Flops without a scan twin: [join $plain_flops {, }]"
}
