# SRAM clock pins off the tree
# The tree builder would balance the SRAMs against the registers. Their clock pins leave the net here,
# and post_cts.tcl joins them to the built tree about 0.7 ns ahead of the registers.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach term [$inst getITerms] {
    if {![string match *_CLK [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$term getMTerm] getName] [[$term getNet] getName]]
    $term disconnect
  }
}
utl::info FLW 960 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"
