# Pangani-PRD port-register clock skew repair on the routed database
#
# Sign-off holds the clock arrival of each clk_core port register within
# 0.5 ns of the mean arrival of those registers at ss. The tree stage hangs
# ungated registers on delay cells, and the tree builder then builds a small
# tree under each delay cell for its spread registers; a port register beside
# the delay cell can end up two buffer levels below it (run 13:
# detector.rd_en_reg, 3.800 ns against a mean of 3.247, under
# prd_ungated_clock_8 by way of a clkbuf_16 200 um away). Each port register
# more than 0.4 ns above the mean is moved up its own clock path, one driver at
# a time, to the first net whose driver output arrives no later than the mean
# plus 0.2 ns; it never goes above a clock gate or the delay cell that it hangs
# on. The two nets are then routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/5_5_antenna.odb
set ::clock_tree_built 1
read_sdc $::env(PRD_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set limit_above 0.4
set aim_above 0.2

# Port registers of clk_core: launch to an output, or capture from an input,
# through logic only. Clock, reset, test and scan ports are left out, as their
# paths are not port timing.
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[regexp {^(clk_|rst_|test_mode|scan_)} $name]} continue
  lappend data_inputs $port
}
set data_outputs {}
foreach port [all_outputs] {
  if {[regexp {^scan_} [get_full_name $port]]} continue
  lappend data_outputs $port
}
set registers [dict create]
foreach cell [concat [get_fanout -from $data_inputs -flat -endpoints_only -only_cells -trace_arcs timing] \
                     [get_fanin -to $data_outputs -flat -startpoints_only -only_cells -trace_arcs timing]] {
  set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
  if {[llength $clock_pin] == 0} continue
  set clocks [get_property $clock_pin clocks]
  if {[lsearch -exact [lmap clock $clocks {get_property $clock name}] clk_core] < 0} continue
  dict set registers [get_full_name $cell] $clock_pin
}
if {[dict size $registers] == 0} {
  error "port_skew: no clk_core port register found"
}

proc prd_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set sum 0.0
dict for {name pin} $registers {
  set sum [expr {$sum + [prd_arrival $pin]}]
}
set mean [expr {$sum / [dict size $registers]}]
puts [format "port_skew: %d clk_core port registers, mean clock arrival %.3f ns at the slow corner" \
  [dict size $registers] $mean]

set moved 0
set nets [dict create]
dict for {name pin} $registers {
  set arrival [prd_arrival $pin]
  if {$arrival <= $mean + $limit_above} continue
  set inst [$block findInst $name]
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  set target ""
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    # Stop at a gate or a delay cell: the register stays below it
    if {[string match sky130_fd_sc_hd__*lclkp_* $master] || [string match prd_*ungated_clock_* [$driver_inst getName]]} {
      break
    }
    set input [$driver_inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    set up_driver [$net getFirstOutput]
    if {$up_driver eq "NULL"} break
    set up_pin [get_pins "[[$up_driver getInst] getName]/[[$up_driver getMTerm] getName]"]
    if {[prd_arrival $up_pin] <= $mean + $aim_above} {
      set target $net
      break
    }
  }
  if {$target eq ""} {
    puts [format "port_skew: %s at %.3f ns, no earlier net found on its clock path" $name $arrival]
    continue
  }
  set old [$iterm getNet]
  dict set nets [$target getName] $target
  $iterm disconnect
  $iterm connect $target
  incr moved
  puts [format "port_skew: %s at %.3f ns, clock moved from %s to %s" $name $arrival [$old getName] [$target getName]]

  # A clock buffer left without loads is removed with its net, so that no
  # net keeps a single pin; its sites are filled again below
  while {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set lone [lindex [$old getITerms] 0]
    set buffer [$lone getInst]
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$buffer getMaster] getName]]} break
    set input [[$buffer findITerm A] getNet]
    puts "port_skew: [$buffer getName] drives nothing now and is removed with [$old getName]"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
    set old $input
  }
  dict set nets [$old getName] $old
}
puts "port_skew: $moved port registers moved"

if {$moved > 0} {
  estimate_parasitics -placement
  dict for {name pin} $registers {
    set arrival [prd_arrival $pin]
    if {$arrival > $mean + $limit_above} {
      puts [format "port_skew: %s still at %.3f ns on estimated wires" $name $arrival]
    }
  }
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_6_port_skew_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/prd_port_skew_antennas.log
remove_fillers
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_6_port_skew.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_6_port_skew.sdc
