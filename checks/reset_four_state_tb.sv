// Four-state reset testbench
`timescale 1ns / 1ps

module reset_four_state_tb;

  reg         clk_core;
  reg         clk_stream;
  reg         clk_reg;
  reg         rst_core_n;
  reg         rst_stream_n;
  reg         rst_reg_n;
  reg         reg_req;
  reg  [7:0]  reg_addr;
  wire        s_axis_tready;
  wire        rpt_valid;
  wire [31:0] rpt_data;
  wire        rpt_last;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0]  scan_out;

  pangani_prd dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_stream   (clk_stream),
    .rst_stream_n (rst_stream_n),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata (32'd0),
    .s_axis_tuser (2'd0),
    .s_axis_tlast (1'b0),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (1'b1),
    .rpt_data     (rpt_data),
    .rpt_last     (rpt_last),
    .reg_req      (reg_req),
    .reg_we       (1'b0),
    .reg_addr     (reg_addr),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // Clocks at their functional periods, started after the first check
  reg running = 1'b0;

  always #6.25 if (running) clk_core = !clk_core;
  always #16.276 if (running) clk_stream = !clk_stream;
  always #25 if (running) clk_reg = !clk_reg;

  // Sample each control output at the falling edge of its own clock
  reg [8*12-1:0] phase = "power_up";
  integer core_samples = 0;
  integer stream_samples = 0;
  integer reg_samples = 0;
  integer unknowns = 0;

  task report_unknown(input [8*16-1:0] signal, input value);
    begin
      unknowns = unknowns + 1;
      if (unknowns <= 20) begin
        $display("UNKNOWN %0t %0s %0s %b", $time, phase, signal, value);
      end
    end
  endtask

  always @(negedge clk_core) if (running) begin
    core_samples = core_samples + 1;
    if (rpt_valid !== 1'b0 && rpt_valid !== 1'b1) report_unknown("rpt_valid", rpt_valid);
    if (rpt_last !== 1'b0 && rpt_last !== 1'b1) report_unknown("rpt_last", rpt_last);
    if (rpt_valid === 1'b1 && ^rpt_data === 1'bx) report_unknown("rpt_data", 1'bx);
  end

  always @(negedge clk_stream) if (running) begin
    stream_samples = stream_samples + 1;
    if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1) report_unknown("s_axis_tready", s_axis_tready);
  end

  always @(negedge clk_reg) if (running) begin
    reg_samples = reg_samples + 1;
    if (reg_ack !== 1'b0 && reg_ack !== 1'b1) report_unknown("reg_ack", reg_ack);
    if (reg_ack === 1'b1 && ^reg_rdata === 1'bx) report_unknown("reg_rdata", 1'bx);
  end

  // Close a phase with its sample counts
  task finish_phase;
    begin
      $display("SAMPLES %0s %0d %0d %0d %0d", phase, core_samples, stream_samples, reg_samples, unknowns);
      core_samples = 0;
      stream_samples = 0;
      reg_samples = 0;
      unknowns = 0;
    end
  endtask

  // Four-phase register read
  task read_register(input [7:0] address, input [31:0] expected);
    integer waited;
    begin
      @(negedge clk_reg);
      reg_addr = address;
      reg_req = 1'b1;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 40) begin
        @(negedge clk_reg);
        waited = waited + 1;
      end
      if (reg_ack === 1'b1) begin
        $display("READ %0s %h %h %h", phase, address, reg_rdata, expected);
      end else begin
        $display("READ %0s %h none %h", phase, address, expected);
      end
      reg_req = 1'b0;
      waited = 0;
      while (reg_ack !== 1'b0 && waited < 40) begin
        @(negedge clk_reg);
        waited = waited + 1;
      end
      if (reg_ack !== 1'b0) begin
        $display("UNKNOWN %0t %0s reg_ack_release %b", $time, phase, reg_ack);
        unknowns = unknowns + 1;
      end
    end
  endtask

  initial begin
    // Drive every input at time zero so that the netlist sees the change from unknown
    clk_core = 1'b0;
    clk_stream = 1'b0;
    clk_reg = 1'b0;
    rst_core_n = 1'b0;
    rst_stream_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_addr = 8'd0;

    // Check the outputs with every reset asserted, before any clock edge. The wait covers
    // the unit delays of the flip-flops on the reset path.
    #5;
    $display("POINT %0s %b %b %b %b", phase, s_axis_tready, rpt_valid, rpt_last, reg_ack);

    // Start the clocks and release all three resets together
    running = 1'b1;
    #400.3;
    rst_core_n = 1'b1;
    rst_stream_n = 1'b1;
    rst_reg_n = 1'b1;
    #2000;
    read_register(8'hC0, 32'h50524401);
    finish_phase();

    // Assert and release each reset alone
    phase = "core";
    #117.1 rst_core_n = 1'b0;
    #400 rst_core_n = 1'b1;
    #2000;
    read_register(8'hC0, 32'h50524401);
    finish_phase();

    phase = "stream";
    #211.7 rst_stream_n = 1'b0;
    #400 rst_stream_n = 1'b1;
    #2000;
    read_register(8'hC0, 32'h50524401);
    finish_phase();

    phase = "reg";
    #73.9 rst_reg_n = 1'b0;
    #400 rst_reg_n = 1'b1;
    #2000;
    read_register(8'hC0, 32'h50524401);
    finish_phase();

    // Read every register back at its reset value
    phase = "registers";
    read_register(8'hC2, 32'h00000000);
    read_register(8'hC3, 32'h00000001);
    read_register(8'hC4, 32'h00000001);
    read_register(8'hC5, 32'h00000001);
    read_register(8'hC6, 32'h00000001);
    read_register(8'hC7, 32'h00000002);
    read_register(8'hC8, 32'h00000400);
    read_register(8'hC9, 32'h00000A00);
    read_register(8'hCA, 32'h00000001);
    read_register(8'hCB, 32'h00000000);
    read_register(8'hCC, 32'h00000000);
    read_register(8'hCD, 32'h00000000);
    finish_phase();

    $display("END");
    $finish;
  end

endmodule
