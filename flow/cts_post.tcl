# Pangani-PRD timing repair after the tree

source $::env(PRD_FLOW_DIR)/padding.tcl
source $::env(PRD_FLOW_DIR)/clock_procs.tcl

# Give far flip-flops of a leaf net buffers of their own. The SRAM interface
# registers stand at the macro faces, away from the rest of their gate's
# registers, and a leaf spread over 590 um gave ten flip-flops 161 ps of clock
# slew at tt.
set split [prd_split_far_leaves 150 100 prd_leaf_clock]
puts "cts: $split leaf buffers added"

# Give each clock gate whose loads lie far from it a strong buffer beside it.
# Sign-off saw 0.8 to 1.1 ns of slew at ss on the nets from two enable gates to
# their tree roots and from the SRAM write gates round the macros to the buffers
# at the far-face clock pins.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set boosted 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  lassign [$output getAvgXY] found gate_x gate_y
  set loads {}
  set far 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    lappend loads $iterm
    lassign [$iterm getAvgXY] found x y
    if {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu) > 150} {
      set far 1
    }
  }
  if {!$far} continue
  prd_buffer_loads sky130_fd_sc_hd__clkbuf_16 $loads [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}] \
    prd_gate_clock_[incr boosted]
}
puts "cts: $boosted clock gates with far loads given a clkbuf_16"
detailed_placement

# Read the constraints again so that port budgets count from the built tree
set ::clock_tree_built 1
source $::env(PRD_FLOW_SDC)
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_pre_repair.sdc
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
