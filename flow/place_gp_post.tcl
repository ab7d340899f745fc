# Pangani-PRD SRAM interface placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {int(($::env(PRD_MACRO_HALO) + 4) * $dbu)}]

# Point just outside the halo in front of a macro pin, on the side the pin faces
proc prd_pin_front {iterm reach} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set edges [list \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $reach}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $reach}] $y] \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $reach}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $reach}]]]
  set best {}
  foreach {distance point} $edges {
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $point]
    }
  }
  return [lindex $best 1]
}

proc prd_mean {values} {
  return [expr {round([tcl::mathop::+ {*}$values] / double([llength $values]))}]
}

# Move each cell that drives only SRAM input pins, and the scan chain, to the
# middle of those pins' fronts, so that the nets into the macros, routed round
# them, stay short
set moved 0
set kept 0
set done [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {clk0 clk1}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {[dict exists $done [$cell getName]] || [$cell getPlacementStatus] in {FIRM LOCKED}} continue
    dict set done [$cell getName] 1

    set fronts {}
    set only_macros 1
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {$load eq $output || [[$load getMTerm] getName] eq "SCD"} continue
        if {![[[$load getInst] getMaster] isBlock]} {
          set only_macros 0
        } else {
          lappend fronts [prd_pin_front $load $reach]
        }
      }
    }
    if {!$only_macros || [llength $fronts] == 0} {
      incr kept
      continue
    }
    set x [prd_mean [lmap point $fronts {lindex $point 0}]]
    set y [prd_mean [lmap point $fronts {lindex $point 1}]]
    set master [$cell getMaster]
    $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    incr moved
  }
}
puts "place: $moved SRAM pin drivers moved to the pin faces, $kept that also drive logic left in place"


source $::env(PRD_FLOW_DIR)/check_gp_stage.tcl
