// Activity dump around the testbench
`timescale 1ns/1ps

module idle_power_probe;

  pangani_prd_tb bench ();

  // Dump and window from the command line
  real   dump_from_ns;
  real   from_ns;
  real   stop_ns;
  string dump_file;
  bit    in_window = 1'b0;

  // A run without a dump only prints the testbench's figures
  initial begin
    if (!$value$plusargs("dump_from_ns=%f", dump_from_ns) || !$value$plusargs("window_from_ns=%f", from_ns) ||
        !$value$plusargs("stop_ns=%f", stop_ns) || !$value$plusargs("saif=%s", dump_file)) begin
      $display("WINDOW none");
    end else begin
      run_dump();
    end
  end

  task automatic run_dump();
    #(dump_from_ns);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    #(from_ns - dump_from_ns);
    in_window = 1'b1;
    $display("WINDOW open %0.1f ns", $realtime);
    #(stop_ns - from_ns);
    in_window = 1'b0;
    $display("WINDOW close %0.1f ns beats %0d words %0d summaries %0d requests %0d",
             $realtime, beats, words, summaries, requests);
    $finish;
  endtask

  // Traffic at the ports inside the window
  int beats = 0;
  int words = 0;
  int summaries = 0;
  int requests = 0;

  // Sample the handshakes at the falling edge. At the rising edge the netlist's
  // flip-flops and this block run in the same time step, in no fixed order.
  always @(negedge bench.clk_stream) begin
    if (in_window && bench.s_axis_tvalid && bench.s_axis_tready) begin
      beats++;
    end
  end

  always @(negedge bench.clk_core) begin
    if (in_window && bench.rpt_valid && bench.rpt_ready) begin
      words++;
      if (bench.rpt_last) begin
        summaries++;
      end
    end
  end

  always @(posedge bench.reg_req) begin
    if (in_window) begin
      requests++;
    end
  end

endmodule
