# Pangani-PRD port budgets

source /opt/signoff/sdc.tcl

# Stream interface
set stream [at_mean_arrival clk_stream]
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}]
set_input_delay {*}$stream -max 14.0 $stream_inputs
set_input_delay {*}$stream -min 0.0 $stream_inputs
set_output_delay {*}$stream -max 14.0 [get_ports s_axis_tready]
set_output_delay {*}$stream -min 0.0 [get_ports s_axis_tready]

# Report interface
set core [at_mean_arrival clk_core]
set report_outputs [get_ports {rpt_valid rpt_data[*] rpt_last}]
set_output_delay {*}$core -max 5.5 $report_outputs
set_output_delay {*}$core -min 0.0 $report_outputs
set_input_delay {*}$core -max 5.5 [get_ports rpt_ready]
set_input_delay {*}$core -min 0.0 [get_ports rpt_ready]

# Register port
set register [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 20.0 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max 20.0 $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# Scan ports, chains 0 to 5 on clk_core, 6 on clk_stream and 7 on clk_reg
set scan_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_stream clk_reg}
for {set chain 0} {$chain < 8} {incr chain} {
  set tester [at_mean_arrival [lindex $scan_clocks $chain]]
  set_input_delay {*}$tester -max 5.0 [get_ports "scan_in[$chain]"]
  set_input_delay {*}$tester -min 0.0 [get_ports "scan_in[$chain]"]
  set_output_delay {*}$tester -max 5.0 [get_ports "scan_out[$chain]"]
  set_output_delay {*}$tester -min 0.0 [get_ports "scan_out[$chain]"]
}
