// Read-to-lane probe around the testbench
`timescale 1ns/1ps

module read_to_lane_probe;

  pangani_prd_tb bench ();

  localparam int HORIZON = 12;

  // Read ports of the macros
  logic [2:0]       input_select;
  logic [1:0]       root_select;
  logic             kernel_select;
  logic [2:0][31:0] input_data;
  logic [1:0][31:0] root_data;
  logic [31:0]      kernel_data;

  assign input_select[0] = !bench.dut.input_buffer.banks[0].macro.macro.csb1;
  assign input_select[1] = !bench.dut.input_buffer.banks[1].macro.macro.csb1;
  assign input_select[2] = !bench.dut.input_buffer.banks[2].macro.macro.csb1;
  assign root_select[0]  = !bench.dut.root_store.banks[0].macro.macro.csb1;
  assign root_select[1]  = !bench.dut.root_store.banks[1].macro.macro.csb1;
  assign kernel_select   = !bench.dut.kernel_store.macro.macro.csb1;
  assign input_data[0]   = bench.dut.input_buffer.banks[0].macro.macro.dout1;
  assign input_data[1]   = bench.dut.input_buffer.banks[1].macro.macro.dout1;
  assign input_data[2]   = bench.dut.input_buffer.banks[2].macro.macro.dout1;
  assign root_data[0]    = bench.dut.root_store.banks[0].macro.macro.dout1;
  assign root_data[1]    = bench.dut.root_store.banks[1].macro.macro.dout1;
  assign kernel_data     = bench.dut.kernel_store.macro.macro.dout1;

  // Round by 2^13 half up, saturate to 12 bits
  function automatic int round_saturate(input longint value);
    longint rounded;
    rounded = (value + 64'sd4096) >>> 13;
    if (rounded > 2047) begin
      return 2047;
    end
    if (rounded < -2048) begin
      return -2048;
    end
    return int'(rounded);
  endfunction

  // Value of radix-4 Booth digits {negative, two, one}
  function automatic int booth_value(input logic [17:0] digits);
    int value;
    int magnitude;
    value = 0;
    for (int j = 5; j >= 0; j--) begin
      magnitude = digits[3*j] ? 1 : (digits[3*j+1] ? 2 : 0);
      value = value * 4 + (digits[3*j+2] ? -magnitude : magnitude);
    end
    return value;
  endfunction

  // Events by cycle: cycle k lies between core edges k and k+1
  longint edge_count = 0;
  int     input_bank [longint];
  int     root_bank [longint];
  bit     kernel_read [longint];
  int     product_i [longint];
  int     product_q [longint];
  int     kernel_i [longint];
  int     kernel_q [longint];
  int     lane_product_i [longint];
  int     lane_product_q [longint];
  int     lane_kernel_i [longint];
  int     lane_kernel_q [longint];
  bit     load_next = 1'b0;

  // Take the read data after the falling edge that follows the capture
  always @(posedge bench.dut.clk_core) begin
    longint presented;
    longint x_i;
    longint x_q;
    longint r_i;
    longint r_q;
    edge_count = edge_count + 1;
    presented = edge_count - 2;
    if (input_bank.exists(presented) && root_bank.exists(presented)) begin
      x_i = longint'(signed'(input_data[input_bank[presented]][15:0]));
      x_q = longint'(signed'(input_data[input_bank[presented]][31:16]));
      r_i = longint'(signed'(root_data[root_bank[presented]][11:0]));
      r_q = longint'(signed'(root_data[root_bank[presented]][23:12]));
      product_i[presented] = round_saturate(x_i * r_i + x_q * r_q);
      product_q[presented] = round_saturate(x_q * r_i - x_i * r_q);
    end
    if (kernel_read.exists(presented)) begin
      kernel_i[presented] = int'(signed'(kernel_data[11:0]));
      kernel_q[presented] = int'(signed'(kernel_data[23:12]));
    end
  end

  // Sample addresses and lane registers mid-cycle, away from every rising edge
  always @(negedge bench.dut.clk_core) begin
    for (int bank = 0; bank < 3; bank++) begin
      if (input_select[bank] === 1'b1) begin
        input_bank[edge_count] = bank;
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (root_select[bank] === 1'b1) begin
        root_bank[edge_count] = bank;
      end
    end
    if (kernel_select === 1'b1) begin
      kernel_read[edge_count] = 1'b1;
    end
    if (load_next) begin
      lane_product_i[edge_count] = booth_value(bench.dut.transform.lanes[0].lane_unit.multiplier_i);
      lane_product_q[edge_count] = booth_value(bench.dut.transform.lanes[0].lane_unit.multiplier_q);
      lane_kernel_i[edge_count] = int'(signed'(bench.dut.transform.lanes[0].lane_unit.kernel_out_i));
      lane_kernel_q[edge_count] = int'(signed'(bench.dut.transform.lanes[0].lane_unit.kernel_out_q));
    end
    load_next = (bench.dut.transform.lanes[0].lane_unit.window_valid_in === 1'b1) &&
                (bench.dut.engine_forward === 1'b0);
  end

  // Match every lane load with the read presented N cycles before it
  final begin
    int product_hits [1:HORIZON];
    int kernel_hits [1:HORIZON];
    longint source;
    for (int n = 1; n <= HORIZON; n++) begin
      product_hits[n] = 0;
      kernel_hits[n] = 0;
    end
    foreach (lane_product_i[loaded]) begin
      for (int n = 1; n <= HORIZON; n++) begin
        source = loaded - longint'(n);
        if (product_i.exists(source) && product_i[source] == lane_product_i[loaded] &&
            product_q[source] == lane_product_q[loaded]) begin
          product_hits[n]++;
        end
        if (kernel_i.exists(source) && kernel_i[source] == lane_kernel_i[loaded] &&
            kernel_q[source] == lane_kernel_q[loaded]) begin
          kernel_hits[n]++;
        end
      end
    end
    $display("PROBE lane_loads %0d", lane_product_i.num());
    $display("PROBE product_reads %0d", product_i.num());
    $display("PROBE kernel_reads %0d", kernel_i.num());
    for (int n = 1; n <= HORIZON; n++) begin
      $display("PROBE cycles %0d product %0d kernel %0d", n, product_hits[n], kernel_hits[n]);
    end
  end

endmodule
