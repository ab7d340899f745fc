# Pangani-PRD checks after detailed placement

source $::env(PRD_FLOW_DIR)/procs.tcl
global_connect
prd_check_supplies
prd_check_constrained

# Stop on any placement violation
if {[catch {check_placement -verbose} message]} {
  prd_fail "placement: $message"
}
puts "check: placement is legal"
