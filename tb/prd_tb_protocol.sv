// Port protocol assertions
module prd_tb_protocol
  import prd_tb_pkg::*;
(
  input logic clk_core,
  input logic rst_core_n,
  input logic clk_stream,
  input logic rst_stream_n,
  input logic clk_reg,
  input logic rst_reg_n,
  input logic s_axis_tvalid,
  input logic s_axis_tready,
  input logic [31:0] s_axis_tdata,
  input logic [1:0] s_axis_tuser,
  input logic s_axis_tlast,
  input logic rpt_valid,
  input logic rpt_ready,
  input logic [31:0] rpt_data,
  input logic rpt_last,
  input logic reg_req,
  input logic reg_we,
  input logic [7:0] reg_addr,
  input logic [31:0] reg_wdata,
  input logic reg_ack,
  input logic [31:0] reg_rdata,
  output int violations,
  output int first_rule,
  output int core_reset_edges
);

  initial begin
    violations = 0;
    first_rule = 0;
  end

  function automatic void violated(input int rule);
    $display("ERROR %0.3f ns: protocol: %s", $realtime, rule_name(rule));
    if (violations == 0) begin
      first_rule = rule;
    end
    violations = violations + 1;
  endfunction

  // stream: the bench's master holds a stalled beat
  a_stream_hold: assert property (@(posedge clk_stream) disable iff (!rst_stream_n)
      (s_axis_tvalid && !s_axis_tready) |=> (s_axis_tvalid && $stable({s_axis_tdata, s_axis_tuser, s_axis_tlast})))
    else violated(RULE_STREAM_HOLD);

  // stream: no transfer while either side of the input path is in reset
  a_stream_reset: assert property (@(posedge clk_stream)
      (!rst_stream_n || !rst_core_n) |-> !s_axis_tready)
    else violated(RULE_STREAM_RESET);

  // report: a stalled word stays
  a_report_hold: assert property (@(posedge clk_core) disable iff (!rst_core_n)
      (rpt_valid && !rpt_ready) |=> (rpt_valid && $stable({rpt_data, rpt_last})))
    else violated(RULE_REPORT_HOLD);

  a_report_reset: assert property (@(posedge clk_core)
      !rst_core_n |-> !rpt_valid)
    else violated(RULE_REPORT_RESET);

  // register port: four-phase order on the block's side
  a_ack_rise: assert property (@(posedge clk_reg) disable iff (!rst_reg_n)
      (!reg_ack && !reg_req) |=> !reg_ack)
    else violated(RULE_ACK_RISE);

  // The acknowledge stays until the request falls, even through a core reset
  a_ack_fall: assert property (@(posedge clk_reg) disable iff (!rst_reg_n)
      (reg_ack && reg_req) |=> reg_ack)
    else violated(RULE_ACK_FALL);

  // register port: four-phase order on the host's side, which may answer an
  // edge of reg_ack before the next clk_reg edge
  a_host_hold: assert property (@(posedge clk_reg) disable iff (!rst_reg_n || !rst_core_n)
      (reg_req && !reg_ack) |=> (reg_ack || (reg_req && $stable({reg_we, reg_addr, reg_wdata}))))
    else violated(RULE_HOST_HOLD);

  a_host_raise: assert property (@(posedge clk_reg) disable iff (!rst_reg_n)
      (!reg_req && reg_ack) |=> (!reg_req || !reg_ack))
    else violated(RULE_HOST_RAISE);

  // Count the clk_reg edges of a core reset
  initial begin
    core_reset_edges = 0;
  end

  always @(posedge clk_reg) begin
    core_reset_edges <= rst_core_n ? 0 : ((core_reset_edges < 15) ? core_reset_edges + 1 : 15);
  end

  // register port: an access that the core executed before its reset may be
  // acknowledged on the first three clk_reg edges of the reset, never later
  a_ack_core_reset: assert property (@(posedge clk_reg) disable iff (!rst_reg_n)
      (!reg_ack && !rst_core_n && core_reset_edges >= 3) |=> !reg_ack)
    else violated(RULE_ACK_CORE_RESET);

  a_ack_reg_reset: assert property (@(posedge clk_reg)
      !rst_reg_n |-> !reg_ack)
    else violated(RULE_ACK_REG_RESET);

  // control outputs known once out of reset
  a_known_tready: assert property (@(posedge clk_stream)
      (rst_stream_n && rst_core_n) |-> !$isunknown(s_axis_tready))
    else violated(RULE_UNKNOWN);

  a_known_report: assert property (@(posedge clk_core)
      rst_core_n |-> (!$isunknown(rpt_valid) && (!rpt_valid || !$isunknown({rpt_data, rpt_last}))))
    else violated(RULE_UNKNOWN);

  a_known_ack: assert property (@(posedge clk_reg)
      rst_reg_n |-> (!$isunknown(reg_ack) && (!reg_ack || reg_we || !$isunknown(reg_rdata))))
    else violated(RULE_UNKNOWN);

endmodule
