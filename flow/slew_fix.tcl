# Pangani-PRD slew repair on the extracted wires of the routed database
#
# The ECO repairs against the route stage's extraction and its own estimates
# of the nets it changes; it does not see the layout that its reroute, the
# antenna repair and the skew stage leave. On the extraction of that layout
# (run 14) two nets the ECO had not touched stood just over the 0.5 ns limit
# at ss: _04047_, from an o22ai_4 (the largest drive of its kind) into the C1
# pin of an a221oi_4, 0.513 ns, and _03798_, from an a221oi_4 to an
# a21boi_0, 0.509 ns. Each net with an input pin above 0.49 ns on the
# extracted wires gets a buf_4 beside its driver, which then drives only that
# buffer's input, and the buffer drives the loads. Only the new buffers are
# placed, and only their two nets are routed again. The extraction comes from
# a separate run (the stage's timing report), since extraction in this
# session would leave wires that the detailed router rejects (DRT-1010).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/5_6_port_skew.odb
set ::clock_tree_built 1
read_sdc $::env(PRD_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(PRD_FLOW_DIR)/padding.tcl
source $::env(PRD_FLOW_DIR)/clock_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 0.49

foreach corner {slow fast} {
  set spef $::env(RESULTS_DIR)/prd_timing_$corner.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(RESULTS_DIR)/5_6_port_skew.odb]} {
    error "slew: no extracted $corner SPEF of the skew stage's database; run its timing report first"
  }
  read_spef -corner $corner $spef
}

# Nets with an input pin above the limit, by name, with their worst pin
set slow [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew <= $limit} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]
  if {![dict exists $slow $name] || [lindex [dict get $slow $name] 1] < $slew} {
    dict set slow $name [list [get_full_name $pin] $slew]
  }
}
puts "slew: [dict size $slow] nets with an input pin above $limit ns on the extracted wires"

remove_fillers
global_route -start_incremental
set nets [dict create]
set added {}
dict for {name entry} $slow {
  lassign $entry pin slew
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    error "slew: $pin at [format %.3f $slew] ns is driven by a port or a macro, which this stage cannot buffer"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads $iterm
    }
  }
  lassign [$driver getAvgXY] found x y
  set buffer [prd_buffer_loads sky130_fd_sc_hd__buf_4 $loads [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    prd_slew_fix_[expr {[llength $added] + 1}]]
  lappend added $buffer
  dict set nets $name $net
  dict set nets [[[$buffer findITerm X] getNet] getName] [[$buffer findITerm X] getNet]
  puts [format "slew: %s at %.3f ns, driver %s (%s), %d loads behind %s" $pin $slew [[$driver getInst] getName] \
    [[[$driver getInst] getMaster] getName] [llength $loads] [$buffer getName]]
}

# Place only the new buffers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "slew: [llength $added] buffers added, [dict size $nets] nets to route"
global_route -end_incremental
check_placement -verbose
if {[llength $added] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_7_slew_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter 64 -verbose 1
}

# Repair any antenna violation that the new routes bring
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_7_slew_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter 64 -verbose 1
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/prd_slew_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_7_slew.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_7_slew.sdc
