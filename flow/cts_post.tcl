# Pangani-PRD timing repair after the tree

source $::env(PRD_FLOW_DIR)/padding.tcl
source $::env(PRD_FLOW_DIR)/clock_procs.tcl
set block [ord::get_db_block]

# Read the constraints again so that port budgets count from the built tree
set ::clock_tree_built 1
source $::env(PRD_FLOW_SDC)
estimate_parasitics -placement
source $::env(PRD_FLOW_DIR)/clock_slew.tcl

# Earliest and latest clock arrival over the registers of a clock at ss
proc prd_clock_spread {clock} {
  sta::worst_slack_cmd max
  set early 1e9
  set late -1e9
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} continue
    set arrival [$path arrival]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  if {$early > $late} {
    error "cts: no register of $clock has a clock arrival"
  }
  return [list $early $late]
}

# Size the clk_reg delay cells on the built tree to the cell that gives the
# least skew without a slow clock edge. The cell's own delay at ss spans 0.3 to
# 1.0 ns over these sizes, and the gap that it closes is only known now.
set delay_cells [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] prd_reg_ungated_clock_*]
set best_master ""
foreach master {clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s25_1 clkdlybuf4s50_2 clkdlybuf4s50_1} {
  foreach name $delay_cells {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
  }
  lassign [prd_clock_spread clk_reg] early late
  set slew 0.0
  foreach name $delay_cells {
    set slew [expr {max($slew, [lindex [prd_clock_net_slew [get_nets ${name}_net] slow] 0])}]
  }
  set skew [expr {$late - $early}]
  puts [format "cts: clk_reg delay cells %s, arrival %.3f to %.3f ns, skew %.3f ns, slew %.3f ns" \
    $master [expr {$early * 1e9}] [expr {$late * 1e9}] [expr {$skew * 1e9}] $slew]
  if {$slew <= 0.45 && ($best_master eq "" || $skew < $best_skew)} {
    set best_master $master
    set best_skew $skew
  }
}
if {$best_master eq ""} {
  error "cts: no delay cell keeps the clk_reg delay cell slew within 0.45 ns"
}
foreach name $delay_cells {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$best_master]
}
puts [format "cts: clk_reg delay cells sized to %s, skew %.3f ns at ss" $best_master [expr {$best_skew * 1e9}]]

# Drive each clock net over 0.45 ns at ss harder, ahead of timing repair, since
# the added buffers move launch and capture times
prd_report_clock_slew $::env(REPORTS_DIR)/prd_clock_slew_cts_before.txt
set repaired [prd_repair_clock_slew 0.45]
puts "cts: $repaired clock nets driven harder"
prd_report_clock_slew $::env(REPORTS_DIR)/prd_clock_slew_cts.txt

# Repair slew and capacitance of the nets that the tree stage made, ahead of
# timing repair. The enables of the gate copies reached 6 ns of slew at ss and
# were otherwise left to the repair after global routing.
repair_design -verbose
detailed_placement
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
