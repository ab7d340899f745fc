# Pangani-PRD timing by mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PRD_TIMING_ODB)

# Count port budgets from the built tree once there is one
if {$::env(PRD_CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(PRD_TIMING_SDC)
source $::env(LAYER_PARASITICS_FILE)

# Extract routed wires at each corner, estimate placed ones, else time without wires
set placed 0
set routed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [$inst getPlacementStatus] ne "FIRM"} {
    set placed 1
    break
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  foreach {corner model} {slow max fast min} {
    define_process_corner -ext_model_index 0 $model
    extract_parasitics -ext_model_file $rules.$model.calibre
    write_spef $::env(RESULTS_DIR)/prd_timing_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/prd_timing_$corner.spef
  }
} elseif {$placed} {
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

# Report the worst slew at the SRAM input pins
set worst 0.0
set worst_pin none
set over 0
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8" *] \
  -filter "direction == input"]
foreach pin $sram_pins {
  set slew [get_property $pin slew_max]
  if {$slew > 0.5} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set line [format "sram_pin_slew worst %.3f ns at %s, %d of %d pins over 0.5 ns" $worst $worst_pin $over [llength $sram_pins]]
puts "timing: $line"
set stream [open $report a]
puts $stream $line
close $stream
