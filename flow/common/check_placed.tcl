# Gate after global placement: constraints against the placed netlist, macros and supplies
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}

# Constraints
# The flow's own SDC sends clk_pix and clk_test through the clock muxes to every register on purpose.
read_sdc $::env(CHECK_SDC)
set checks {-no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops -generated_clocks}
if {![string match *.flow.sdc $::env(CHECK_SDC)]} {
  lappend checks -multiple_clock
}
if {![check_setup -verbose {*}$checks]} {
  lappend failures "check_setup"
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supplies
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$term getMTerm] getName] has no supply"
    }
  }
}
# Macro supply pins, each reached by a via of the grid
proc via_layer {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}
proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach term [$inst getITerms] {
    if {[$term getSigType] ni {POWER GROUND} || [$term getNet] eq "NULL"} continue
    set vias {}
    foreach wire [[$term getNet] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] && [overlaps $shape $box]} {
          lappend vias $shape
        }
      }
    }
    set landed 0
    foreach geometry [$term getGeometries] {
      lassign $geometry layer rect
      foreach via $vias {
        if {[via_layer $via] eq [$layer getName] && [overlaps $via $rect]} {
          incr landed
          break
        }
      }
    }
    if {!$landed} {
      lappend failures "[$inst getName]/[[$term getMTerm] getName] is not reached by the grid"
    }
  }
}

# Cells are not on their rows until detailed placement, so this session unplaces them and the grid
# check covers the straps and the macros.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}

foreach failure $failures {
  puts "FAILED: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "Placed design passes: [llength $macros] macros, constraints of $::env(CHECK_SDC)"
