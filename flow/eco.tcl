# Pangani-PRD routed-database ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::clock_tree_built 1
read_sdc $::env(PRD_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(PRD_FLOW_DIR)/padding.tcl
source $::env(PRD_FLOW_DIR)/clock_procs.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Legalize only cells that are new, resized or moved since the routed database
proc prd_changed {} {
  global block before
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc prd_legalize {} {
  global block
  set changed [prd_changed]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Estimate every net from placement first, so that nets the repair below makes
# or changes get parasitics of their own; the extracted wires then replace the
# estimates of the nets that exist. Without the estimates the repair judged its
# new nets by wire load models (EST-0027), and left a clkbuf_1 driving 790 um.
estimate_parasitics -placement

# Time against the routed wires, as the route stage's timing report extracted
# them at each corner. Extraction in this session would reorder the wires into
# shapes that the detailed router then rejects (DRT-1010, non-orthogonal wire).
foreach corner {slow fast} {
  set spef $::env(RESULTS_DIR)/prd_timing_$corner.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(RESULTS_DIR)/5_3_fillcell.odb]} {
    error "eco: no extracted $corner SPEF of the routed database; run the route stage's timing report"
  }
  read_spef -corner $corner $spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

# Record every instance, so that the nets of new, resized and moved cells can be rerouted
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Open an incremental global route, so that new and changed nets get guides
global_route -start_incremental

# List the pins whose slew on the extracted wires is within 5% of the limit,
# before the repair. A net whose driver the repair only resizes is estimated
# again from placement, and on the long nets beside the macros the estimate is
# about half the extracted capacitance (run 13: 80 fF against 179 fF over
# 420 um to accumulator.pdp1's din0[14]), so after the repair such a net no
# longer looks slow, and the split below must not rely on it.
proc prd_slow_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > 0.475} {
      lappend pins [list $pin $slew]
    }
  }
  return $pins
}
set slow_pins [prd_slow_pins]

# Repair what the extracted wires still break. Test mode switches here, as in
# placement repair, so that its net is judged as sign-off judges it.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 5 -cap_margin 5 -verbose
set_case_analysis 0 [get_ports test_mode]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Break each net whose slew at a pin is still within 5% of the limit, and whose
# route turns from the band or a channel onto a macro's far face, with a buffer
# at the turn. Repair only resized the drivers of these nets, which run up to
# 1 mm round the macros, and buffering them failed on the open incremental
# route. A net that runs along the face from a driver beside it is left alone:
# a buf_8 among its loads made it slower (0.48 to 0.545 ns).
set split 0
foreach entry $slow_pins {
  lassign $entry pin slew
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match prd_eco_slew_* [[$driver getInst] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lappend loads $iterm
    lassign [$iterm getAvgXY] found x y
    incr sum_y $y
  }
  set load_y [expr {$sum_y / [llength $loads]}]
  if {abs($driver_y - $load_y) <= 100 * $dbu} continue
  prd_buffer_loads sky130_fd_sc_hd__buf_8 $loads [expr {double($driver_x) / $dbu}] [expr {double($load_y) / $dbu}] \
    prd_eco_slew_[incr split]
  puts [format "eco: %s at %.3f ns, its net split by prd_eco_slew_%d" [get_full_name $pin] $slew $split]
}

# Put a delay cell in front of each leaf of the registers that clk_stream clocks
# without a gate. With the FIFO words gated by word, sign-off found these
# registers 1.04 ns before the mean clock arrival of the clk_stream port
# registers at ss, over the 0.977 ns that the port budgets allow, and a
# clkdlybuf4s50 takes about that long.
proc prd_clock_source {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
      return gate
    }
    if {[string match prd_clk_*_root [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
}
set stream_leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [set net [$clock getNet]] eq "NULL"} continue
  if {[prd_clock_source $net] eq "prd_clk_stream_root"} {
    dict lappend stream_leaves [$net getName] $clock
  }
}
set stream_delays 0
dict for {name loads} $stream_leaves {
  # Give each delay cell at most four registers, taken in order along x, so that its weak output
  # keeps the clock-pin slew low
  set points {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend points [list $load $x $y]
  }
  set points [lsort -integer -index 1 $points]
  for {set first 0} {$first < [llength $points]} {incr first 4} {
    set group [lrange $points $first [expr {$first + 3}]]
    set x [lindex [lsort -integer [lmap point $group {lindex $point 1}]] [expr {[llength $group] / 2}]]
    set y [lindex [lsort -integer [lmap point $group {lindex $point 2}]] [expr {[llength $group] / 2}]]
    prd_buffer_loads sky130_fd_sc_hd__clkdlybuf4s50_2 [lmap point $group {lindex $point 0}] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] prd_eco_stream_delay_[incr stream_delays]
    puts "eco: [llength $group] ungated clk_stream registers of $name behind prd_eco_stream_delay_$stream_delays"
  }
}
if {$stream_delays == 0} {
  error "eco: no ungated clk_stream register found"
}

# Report clock net slew on the extracted routes, ahead of the clock nets' repair
source $::env(PRD_FLOW_DIR)/clock_slew.tcl
prd_report_clock_slew $::env(REPORTS_DIR)/prd_clock_slew_route.txt

# Give each clock net whose slew at a pin is within 10% of the limit more
# drive. A net from a weaker cell gets a clkbuf_16 beside its driver. A net
# from a clkbuf_16 is held back by its wire, so its loads are grouped by the
# quadrant they lie in from the driver, and each group gets a clkbuf_16 half
# way to it. Repair leaves clock nets alone, and in run 08 sign-off failed on
# clock-gate nets that this report listed at up to 1.09 ns.
set clock_split 0
set slow_clocks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set worst 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst > 0.45} {
    lappend slow_clocks [list $net $worst]
  }
}
foreach entry $slow_clocks {
  lassign $entry net slew
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts [format "eco: clock net %s at %.3f ns has no cell driver, left alone" [$net getName] $slew]
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set strong [expr {[[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_16"}]
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [$iterm getAvgXY] found x y
    set key [expr {$strong ? "[expr {$x >= $driver_x}][expr {$y >= $driver_y}]" : "all"}]
    dict lappend groups $key [list $iterm $x $y]
  }
  dict for {key members} $groups {
    set x $driver_x
    set y $driver_y
    if {$strong} {
      set sum_x 0
      set sum_y 0
      foreach member $members {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
      }
      set x [expr {($driver_x + $sum_x / [llength $members]) / 2}]
      set y [expr {($driver_y + $sum_y / [llength $members]) / 2}]
    }
    set loads [lmap member $members {lindex $member 0}]
    prd_buffer_loads sky130_fd_sc_hd__clkbuf_16 $loads [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      prd_eco_clock_[incr clock_split]
    puts [format "eco: clock net %s at %.3f ns, %d loads driven on by prd_eco_clock_%d" [$net getName] $slew \
      [llength $loads] $clock_split]
  }
}
puts "eco: $clock_split clkbuf_16 added on slow clock nets"

# Repair timing only where the extracted wires miss it. With the incremental
# route open, repair_timing can stop on a net whose route tree it cannot rebuild
# (RSZ-0074), so it does not run on a layout that needs nothing.
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "eco: worst slack on extracted wires, setup $setup ns, hold $hold ns"
if {$setup < 0.05 || $hold < 0.05} {
  repair_timing -setup_margin 0.05 -hold_margin 0.05 -verbose
  report_worst_slack -max
  report_worst_slack -min
}

# Legalize what changed, then repair again and legalize once more. A cell that
# the repair enlarges can be legalized some way off (run 13: _89461_, an
# o221ai_1 made o221ai_2, moved 20.7 um), and its fan-in then drives a larger
# pin over a longer wire (0.635 ns from an o21ai_0 after routing). The moved
# cells' nets are estimated again from placement, so this repair sees them.
prd_legalize
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 5 -cap_margin 5 -verbose
set_case_analysis 0 [get_ports test_mode]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The estimate of such a short net is still low against extraction (run 13:
# below the 0.475 ns that the repair aims at, against 0.635 ns extracted for
# _02487_, 10.1 fF from an o21ai_0). Give each driver into a changed cell whose
# estimated slew at that cell exceeds 0.4 ns the next larger drive of its kind.
proc prd_next_drive {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
    return ""
  }
  foreach size {0 1 2 4 8 12 16} {
    if {$size <= $drive} continue
    set cells [get_lib_cells -quiet */${base}_$size]
    if {[llength $cells] > 0 && [lsearch -exact $::env(DONT_USE_CELLS) ${base}_$size] < 0} {
      return ${base}_$size
    }
  }
  return ""
}
set upsized 0
foreach inst [prd_changed] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$slew <= 0.4} continue
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    set bigger [prd_next_drive $master]
    if {$bigger eq ""} {
      puts [format "eco: %s/%s at %.3f ns, driver %s (%s) has no larger drive" [$inst getName] \
        [[$iterm getMTerm] getName] $slew [$driver_inst getName] $master]
      continue
    }
    replace_cell [get_cells [$driver_inst getName]] [lindex [get_lib_cells */$bigger] 0]
    incr upsized
    puts [format "eco: %s/%s at %.3f ns, driver %s from %s to %s" [$inst getName] [[$iterm getMTerm] getName] \
      $slew [$driver_inst getName] $master $bigger]
  }
}
puts "eco: $upsized drivers into changed cells upsized"
report_check_types -max_slew -max_capacitance -max_fanout -violators
prd_legalize
set changed [prd_changed]
puts "eco: [llength $changed] new, resized or moved instances"
set record [open $::env(REPORTS_DIR)/prd_eco_changes.txt w]
foreach inst $changed {
  set name [$inst getName]
  set now "[[$inst getMaster] getName] [$inst getLocation]"
  if {[dict exists $before $name]} {
    puts $record "changed $name: [dict get $before $name] -> $now"
  } else {
    puts $record "added $name: $now"
  }
}
close $record

# Reroute every net of a changed instance
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}

# Take up, too, each wire that ends on a pin of its own net at a gcell edge.
# The router splits wires at the edges of its tiles, and the route stage left
# such splits on reset pins whose access points all lie on one side of the edge
# (net21687 at x = 1800.9 um on zc_gen.last_4_reg/RESET_B, whose access points
# end at 1800.81). A tile that starts at that edge and has violations to repair
# then holds the pin without any of its access points, and the router stops
# (DRT-1231).
set grid [$block getGCellGrid]
set edge_x [dict create]
foreach x [$grid getGridX] {
  dict set edge_x $x 1
}
set edge_y [dict create]
foreach y [$grid getGridY] {
  dict set edge_y $y 1
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $nets [$net getName]]} continue

  # Collect the segment ends that lie on a gcell edge
  set ends {}
  set run {}
  $decoder begin $wire
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_POINT} {
      lappend run [$decoder getPoint]
      continue
    }
    if {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend run [lrange [$decoder getPoint_ext] 0 1]
      continue
    }
    if {$op in [list $odb::dbWireDecoder_RULE $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM \
                  $odb::dbWireDecoder_RECT]} continue
    if {[llength $run] > 1} {
      foreach point [list [lindex $run 0] [lindex $run end]] {
        lassign $point x y
        if {[dict exists $edge_x $x] || [dict exists $edge_y $y]} {
          lappend ends [list $layer $x $y]
        }
      }
    }
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    set run [expr {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA] ? [lrange $run end end] : {}}]
    set layer [$decoder getLayer]
  }

  # Reroute the net when such an end lies on one of its pins
  set pin ""
  foreach end $ends {
    lassign $end layer x y
    foreach iterm [$net getITerms] {
      foreach shape [$iterm getGeometries] {
        lassign $shape shape_layer rect
        if {$shape_layer eq $layer && [$rect xMin] <= $x && $x <= [$rect xMax] && [$rect yMin] <= $y && $y <= [$rect yMax]} {
          set pin [format "%s/%s at (%.3f, %.3f)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
      }
    }
  }
  if {$pin ne ""} {
    dict set nets [$net getName] $net
    puts "eco: [$net getName] ends on $pin, a gcell edge, and is rerouted"
  }
}

# Should the router still stop on a pin of a net that the ECO did not touch
# (DRT-1231, no access point), the stage runs the ECO again with that pin listed
# here, and the wires of its net are taken up too.
set access_file $::env(RESULTS_DIR)/prd_eco_access_pins.txt
if {[file exists $access_file]} {
  set handle [open $access_file]
  foreach pin [split [string trim [read $handle]] "\n"] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"} {
      error "eco: no pin $pin, which an earlier attempt's router named"
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
    puts "eco: $pin had no access point in an earlier attempt; its net [[$iterm getNet] getName] is rerouted"
  }
  close $handle
}

dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to reroute"
global_route -end_incremental
check_placement -verbose

# Route only when the ECO changed something
if {[llength $changed] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/prd_eco_antennas.log

# Fill and connect the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
