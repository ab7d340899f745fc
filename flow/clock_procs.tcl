# Pangani-PRD clock net procedures

# Put a buffer in front of some loads of a net. Built in the database, because
# insert_buffer with load pins stops in the detailed placer before it has a grid.
proc prd_buffer_loads {cell loads x y name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $block $master $name]
  set driven [[lindex $loads 0] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType [$driven getSigType]
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $driven
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Move the flip-flops of a clock leaf net that lie far from its driver onto
# buffers of their own, one for each group of them within reach of each other,
# and return how many buffers were added
proc prd_split_far_leaves {limit_um reach_um prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_master [[[$driver getInst] getMaster] getName]
    if {![string match sky130_fd_sc_hd__clkbuf_* $driver_master]
        && ![string match sky130_fd_sc_hd__sdlclkp_* $driver_master]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {![string match sky130_fd_sc_hd__*df* [[[$iterm getInst] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu > $limit_um} {
        lappend far [list $iterm $x $y]
      }
    }

    # Group the far flip-flops around seeds taken in turn
    while {[llength $far] > 0} {
      lassign [lindex $far 0] seed seed_x seed_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm x y
        if {(abs($x - $seed_x) + abs($y - $seed_y)) / $dbu <= $reach_um} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      incr count
      prd_buffer_loads sky130_fd_sc_hd__clkbuf_8 [lmap entry $group {lindex $entry 0}] \
        [expr {$sum_x / [llength $group] / double($dbu)}] [expr {$sum_y / [llength $group] / double($dbu)}] \
        ${prefix}_$count
      puts "clock: [llength $group] far flip-flops of [$net getName] moved to ${prefix}_$count"
    }
  }
  return $count
}
