# Pangani-PRD synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Elaborate flat, keeping adders for the Kogge-Stone carry map
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
tee -o $::env(REPORTS_DIR)/synth_rtl_stat.txt stat
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

# Drop simulation-only cells
chformal -remove
delete t:\$print

# Name flip-flops after their registers
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# Map latches
techmap -map $::env(LATCH_MAP_FILE)

# Gate enabled registers. Each gate's SCE is tied low by clockgate and is then
# moved to scan_en, so that every gate is transparent while the chains shift.
clockgate -pos sky130_fd_sc_hd__sdlclkp_1 GATE:CLK:GCLK -tie_lo SCE \
  -min_net_size $::env(PRD_CLOCK_GATE_MIN_FLOPS)
yosys cd $::env(DESIGN_NAME)
set inserted 0
foreach gate [tee -q -s result.string select -list t:sky130_fd_sc_hd__sdlclkp_1 n:*clockgate* %i] {
  yosys connect -port [lindex [split $gate /] end] SCE scan_en
  incr inserted
}
yosys cd ..
puts "synth: $inserted clock gates inserted by clockgate, SCE on scan_en"

# Map flip-flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
