# Pangani-PRD clock gate placement ahead of the tree

source $::env(PRD_FLOW_DIR)/padding.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the unit clock gates, whose clock input is the clk_core port itself
set root [$block findNet clk_core]
set gates {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  error "cts: no unit clock gate found on clk_core"
}

# Stand the unit gates in two rows just inside the core above the clk_core pin.
# The plan keeps the idle tree short: only the root up to these gates toggles
# between occasions, so they sit at the clock entry, not inside their units.
set pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set pin_box [$pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
set row_height [expr {int(2.72 * $dbu)}]
set pitch [expr {int(12 * $dbu)}]
set columns [expr {([llength $gates] + 1) / 2}]
set left [expr {$pin_x - ($columns - 1) * $pitch / 2}]
set bottom [expr {[$core yMin] + 4 * $row_height}]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set x [expr {$left + ($index % $columns) * $pitch}]
  set y [expr {$bottom + ($index / $columns) * 2 * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "cts: unit gate [$inst getName] at [format {%.1f %.1f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]"
  incr index
}
detailed_placement
