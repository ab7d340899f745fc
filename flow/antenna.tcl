# Pangani-PRD antenna repair after the ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/5_4_eco.odb
set ::clock_tree_built 1
read_sdc $::env(PRD_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(PRD_FLOW_DIR)/padding.tcl

# Make room for diodes, then repair what the ECO's reroute brought back
remove_fillers
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_antenna_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter 64 -verbose 1
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/prd_eco_antennas_repaired.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_5_antenna.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_antenna.sdc
