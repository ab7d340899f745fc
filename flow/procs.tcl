# Pangani-PRD flow procedures

# Find the clock port and the clock gates behind each flip-flop
proc prd_clock_root {iterm} {
  set gates 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $gates]
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gates]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $gates]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
      incr gates
      set iterm [$inst findITerm CLK]
    } elseif {[string match sky130_fd_sc_hd__*buf_* $master] || [string match sky130_fd_sc_hd__*inv_* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [list "" $gates]
    }
  }
}

# Stop the flow with a message when a check fails
proc prd_fail {message} {
  puts "check: FAIL $message"
  error "check failed: $message"
}

# Re-read an SDC and stop when any of its names matches nothing
proc prd_check_sdc_matches {sdc} {
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|no valid objects).*$} $messages]
  foreach miss $misses {
    puts "check: $miss"
  }
  if {[llength $misses]} {
    prd_fail "[llength $misses] names in $sdc match nothing"
  }
  puts "check: every name in [file tail $sdc] matches"
}

# Stop on unconstrained endpoints and outputs, unclocked registers and combinational loops
proc prd_check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -loops -generated_clocks -multiple_clock
  set messages [sta::redirect_string_end]
  set problems [regexp -all -inline -line {^Warning: There (?:is|are) \d+ .*$} $messages]
  foreach problem $problems {
    puts "check: $problem"
  }
  if {[llength $problems]} {
    puts $messages
    prd_fail "check_setup is not clean"
  }
  puts "check: check_setup is clean"
}

# Stop when a macro is unplaced, off the grid, outside the core or overlapping another
proc prd_check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      prd_fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {$x % $grid || $y % $grid} {
      prd_fail "macro $name at ($x, $y) is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      prd_fail "macro $name lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        prd_fail "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {![llength $macros]} {
    prd_fail "no macro found"
  }
  puts "check: [llength $macros] macros placed, fixed, on the grid, inside the core and apart"
}

# Stop when a supply pin is on no supply net, or a supply net is not one piece.
# The grid check needs legal rows, so it waits until after detailed placement.
proc prd_check_supplies {{grid 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "check: [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
        }
        incr open
      }
    }
  }
  if {$open} {
    prd_fail "$open supply pins are unconnected"
  }
  if {!$grid} {
    puts "check: every supply pin is connected"
    return
  }
  foreach net {VPWR VGND} {
    if {[catch {check_power_grid -net $net} message]} {
      prd_fail "power grid of $net: $message"
    }
  }
  puts "check: every supply pin is connected and both grids are in one piece"
}
