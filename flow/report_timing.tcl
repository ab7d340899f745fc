# Pangani-PRD timing by mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PRD_TIMING_ODB)

# Count port budgets from the built tree once there is one
if {$::env(PRD_CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(PRD_TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate wires once the cells are placed, else time without them
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [$inst getPlacementStatus] ne "FIRM"} {
    set placed 1
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
}

# Report slack over both corners, then the worst paths
set report $::env(REPORTS_DIR)/$::env(PRD_TIMING_REPORT)
puts "timing: $::env(PRD_TIMING_ODB) with [file tail $::env(PRD_TIMING_SDC)]"
report_worst_slack -max > $report
report_wns -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
puts [exec cat $report]
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -format end >> $report
puts "timing: $report"
