# Pangani-PRD timing repair after the tree

source $::env(PRD_FLOW_DIR)/padding.tcl
source $::env(PRD_FLOW_DIR)/clock_procs.tcl

# Give far flip-flops of a leaf net buffers of their own. The SRAM interface
# registers stand at the macro faces, away from the rest of their gate's
# registers, and a leaf spread over 590 um gave ten flip-flops 161 ps of clock
# slew at tt.
set split [prd_split_far_leaves 150 100 prd_leaf_clock]
puts "cts: $split leaf buffers added"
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
