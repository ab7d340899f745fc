# Pangani-PRD routed-database ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::clock_tree_built 1
read_sdc $::env(PRD_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PRD_FLOW_DIR)/padding.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put a buffer in front of some loads of a net. Built in the database, because
# insert_buffer with load pins stops in the detailed placer before it has a grid.
proc prd_buffer_loads {cell loads x y name} {
  global block dbu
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

# Let test mode switch here. Held by case analysis, its port net was never
# buffered, and sign-off saw a 3.2 ns slew across the reset bypasses.
unset_case_analysis [get_ports test_mode]

# Record every instance, so that the nets of new, resized and moved cells can be rerouted
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Open an incremental global route, so that new and changed nets get guides
global_route -start_incremental

# Drive each long macro clock net from a clock buffer at the macro pin, and a
# second one at the gate when the gate is far away. Nets with one sink get no
# tree, and a gate driving 400 to 950 um of wire gave the macro clock pins
# 1.0 to 2.0 ns of slew at ss.
set clock_buffer sky130_fd_sc_hd__clkbuf_16
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk0 clk1}} continue
    set net [$iterm getNet]
    set gate [[$net getFirstOutput] getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / $dbu}]
    if {$distance < 100} continue
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set box [$inst getBBox]
    set near_x [expr {$pin_x / double($dbu)}]
    set near_y [expr {($pin_y > ([$box yMin] + [$box yMax]) / 2 ? $pin_y + 12 * $dbu : $pin_y - 12 * $dbu) / double($dbu)}]
    incr count
    set near [prd_buffer_loads $clock_buffer [list $iterm] $near_x $near_y prd_eco_macro_clock_$count]
    if {$distance > 300} {
      prd_buffer_loads $clock_buffer [list [$near findITerm A]] \
        [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}] prd_eco_gate_clock_$count
    }
    puts "eco: $pin_name, [format %.0f $distance] um from [$gate getName], buffered"
  }
}

# Split the far flip-flops of a clock leaf net onto a buffer of their own. One
# leaf spread over 590 um gave ten flip-flops 161 ps of clock slew at tt.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    if {![string match sky130_fd_sc_hd__*df* [[$sink getMaster] getName]]} continue
    lassign [$sink getLocation] x y
    if {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu > 250} {
      lappend far $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $far] == 0} continue
  incr count
  prd_buffer_loads sky130_fd_sc_hd__clkbuf_8 $far [expr {$sum_x / [llength $far] / double($dbu)}] \
    [expr {$sum_y / [llength $far] / double($dbu)}] prd_eco_leaf_clock_$count
  puts "eco: [llength $far] far sinks of [$net getName] moved to a buffer of their own"
}

# Repair slew and capacitance with a 20% margin. Repair estimates wires from
# placement, and the extracted wires of this layout came out longer: the route
# stage's repair left SRAM address pins up to 0.525 ns against 0.5.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -verbose

# Hold test mode again and repair timing around the new cells
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup_margin 0.1 -hold_margin 0.1 -verbose
report_worst_slack -max
report_worst_slack -min

# Legalize what changed
prd_legalize
set changed [prd_changed]
puts "eco: [llength $changed] new, resized or moved instances"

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
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to reroute"
global_route -end_incremental
check_placement -verbose

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/prd_eco_antennas.log

# Fill and connect the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
