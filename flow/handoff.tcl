# Pangani-PRD hand-off views

set results $::env(PRD_RESULTS_DIR)
set out $::env(PRD_HANDOFF_DIR)
set task $::env(PRD_HANDOFF_TASK)
set name $::env(PRD_HANDOFF_NAME)

foreach lib $::env(PRD_HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $results/6_final.odb
set ::clock_tree_built 1

# Write a mode's constraints with the port budgets resolved against this tree
if {$task eq "sdc"} {
  read_sdc $::env(PRD_PROJECT_DIR)/constraints/$name.sdc
  write_sdc -no_timestamp $out/pangani_prd.$name.sdc
  puts "handoff: pangani_prd.$name.sdc"
  exit
}

# Write the abstract and the netlist once, without cells that have no signal pin
if {$name eq "typical"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $out/pangani_prd.lef
  write_verilog -remove_cells $physical $out/pangani_prd.v
  puts "handoff: pangani_prd.lef and pangani_prd.v"
}

# Leave the input drivers out of the timing view, because write_timing_model
# would count the driver cell into every arc that starts at a port
rename set_driving_cell prd_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(PRD_PROJECT_DIR)/constraints/func.sdc
rename set_driving_cell {}
rename prd_set_driving_cell set_driving_cell

# Extract this corner's parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PRD_HANDOFF_RULES)
write_spef $out/pangani_prd.$name.spef
read_spef $out/pangani_prd.$name.spef
puts "handoff: pangani_prd.$name.spef"

write_timing_model -library_name pangani_prd_$name $out/pangani_prd.$name.lib
puts "handoff: pangani_prd.$name.lib"
