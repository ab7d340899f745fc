// Register file
module prd_regs (
  input  logic        clk,
  input  logic        unit_enable,
  input  logic        rst_n,
  output logic        clock_enable,

  input  logic        test_mode,
  input  logic        port_ready,
  input  logic        request,
  input  logic        request_we,
  input  logic [7:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        done,
  output logic [31:0] rdata,

  input  logic        roots_valid,
  input  logic        configuring,
  input  logic        occasion_active,
  input  logic        occasion_waiting,
  input  logic [7:0]  occasions,
  input  logic [15:0] occasion_cycles,
  input  logic        err_length,
  input  logic        err_tag,
  input  logic        err_order,

  output logic        busy,
  output logic        configure,
  output logic        root_write,
  output logic [1:0]  root_count,
  output logic [7:0]  root_u0,
  output logic [7:0]  root_u1,
  output logic [7:0]  root_u2,
  output logic [3:0]  n_cs,
  output logic [15:0] censor_factor,
  output logic [15:0] detect_factor,
  output logic [31:0] noise_floor,
  output logic [4:0]  pdp_shift,

  output logic        kernel_clock_enable,
  output logic        kernel_wr_en,
  output logic [7:0]  kernel_wr_addr,
  output logic [23:0] kernel_wr_data
);

  localparam logic [31:0] ID_VALUE = 32'h5052_4401;

  localparam logic [7:0] ADDR_TWIDDLE_LAST = 8'h8a;
  localparam logic [7:0] ADDR_ID = 8'hc0;
  localparam logic [7:0] ADDR_CONTROL = 8'hc1;
  localparam logic [7:0] ADDR_STATUS = 8'hc2;
  localparam logic [7:0] ADDR_ROOT_COUNT = 8'hc3;
  localparam logic [7:0] ADDR_ROOT_U0 = 8'hc4;
  localparam logic [7:0] ADDR_ROOT_U1 = 8'hc5;
  localparam logic [7:0] ADDR_ROOT_U2 = 8'hc6;
  localparam logic [7:0] ADDR_N_CS = 8'hc7;
  localparam logic [7:0] ADDR_CENSOR = 8'hc8;
  localparam logic [7:0] ADDR_DETECT = 8'hc9;
  localparam logic [7:0] ADDR_FLOOR = 8'hca;
  localparam logic [7:0] ADDR_SHIFT = 8'hcb;
  localparam logic [7:0] ADDR_OCCASIONS = 8'hcc;
  localparam logic [7:0] ADDR_CYCLES = 8'hcd;

  logic        request_synced;
  logic        request_seen;
  logic        port_ready_synced;
  logic        port_saw_reset;
  logic        armed;
  logic        execute;
  logic        unit_busy;
  logic        write;
  logic        sticky_length;
  logic        sticky_tag;
  logic        sticky_order;
  logic        sticky_refused;
  logic        refuse;
  logic        kernel_wr_hold;
  logic [7:0]  root_value;
  logic [31:0] read_value;

  // Start in the seen state, so that a request still high when a core reset
  // ends is not taken as new. The register port withdraws it and offers it
  // again once it has seen the core back.
  prd_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (request),
    .data_out(request_synced)
  );

  // The register port's view of the core reset. After a core reset the core takes no request
  // until it has seen this level low, so that every execution starts from an offer that the port
  // makes after it has seen the reset, as long as rst_core_n stays high for five clk_reg cycles
  // after a core or port reset ends; until then a high request counts as seen. In test mode the
  // reset synchronizers are bypassed and a short core reset can pass the port unseen, so the
  // core does not wait there, and it leaves test mode as if the port had seen its last reset.
  prd_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) port_ready_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (port_ready),
    .data_out(port_ready_synced)
  );

  assign armed = port_saw_reset || test_mode;

  assign unit_busy = occasion_active || configuring;
  assign write = execute && request_we;
  assign root_value = (request_wdata[7:0] >= 8'd139) ? request_wdata[7:0] - 8'd139 : request_wdata[7:0];
  assign busy = execute || configure || root_write;
  assign kernel_clock_enable = kernel_wr_en || kernel_wr_hold;
  // Keep the clock for done to fall, as a request cut short by a port reset can fall before done rises
  assign clock_enable = !port_saw_reset || (request_synced != request_seen) || busy || kernel_clock_enable
                        || (done && !request_synced) || err_length || err_tag || err_order;

  // Refuse table writes and configure commands while busy
  always_comb begin
    refuse = 1'b0;
    if (write && unit_busy) begin
      if (request_addr <= ADDR_TWIDDLE_LAST) begin
        refuse = 1'b1;
      end else if (request_addr == ADDR_CONTROL && request_wdata[0]) begin
        refuse = 1'b1;
      end
    end
  end

  // Execute once per rising request, hold done until it falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_saw_reset <= 1'b0;
      request_seen <= 1'b1;
      execute <= 1'b0;
      done <= 1'b0;
    end else if (unit_enable) begin
      if (!port_ready_synced || test_mode) begin
        port_saw_reset <= 1'b1;
      end
      request_seen <= request_synced || !armed;
      execute <= request_synced && !request_seen && armed;
      if (execute) begin
        done <= 1'b1;
      end else if (!request_synced) begin
        done <= 1'b0;
      end
    end
  end

  // Command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      configure <= 1'b0;
      root_write <= 1'b0;
      kernel_wr_en <= 1'b0;
      kernel_wr_hold <= 1'b0;
      kernel_wr_addr <= 8'd0;
      kernel_wr_data <= 24'd0;
    end else if (unit_enable) begin
      configure <= write && !unit_busy && request_addr == ADDR_CONTROL && request_wdata[0];
      root_write <= write && ((request_addr <= ADDR_TWIDDLE_LAST && !unit_busy)
                              || request_addr == ADDR_ROOT_COUNT
                              || request_addr == ADDR_ROOT_U0
                              || request_addr == ADDR_ROOT_U1
                              || request_addr == ADDR_ROOT_U2);
      kernel_wr_en <= write && !unit_busy && request_addr <= ADDR_TWIDDLE_LAST;
      kernel_wr_hold <= kernel_wr_en;
      if (write && !unit_busy && request_addr <= ADDR_TWIDDLE_LAST) begin
        kernel_wr_addr <= request_addr;
        kernel_wr_data <= {request_wdata[27:16], request_wdata[11:0]};
      end
    end
  end

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_count <= 2'd1;
      root_u0 <= 8'd1;
      root_u1 <= 8'd1;
      root_u2 <= 8'd1;
      n_cs <= 4'd2;
      censor_factor <= 16'h0400;
      detect_factor <= 16'h0a00;
      noise_floor <= 32'd1;
      pdp_shift <= 5'd0;
    end else if (unit_enable) begin
      if (write) begin
        case (request_addr)
          ADDR_ROOT_COUNT: root_count <= (request_wdata[1:0] == 2'd0) ? 2'd1 : request_wdata[1:0];
          ADDR_ROOT_U0:    root_u0 <= root_value;
          ADDR_ROOT_U1:    root_u1 <= root_value;
          ADDR_ROOT_U2:    root_u2 <= root_value;
          ADDR_N_CS:       n_cs <= (request_wdata[3:1] == 3'd0) ? 4'd2 : request_wdata[3:0];
          ADDR_CENSOR:     censor_factor <= request_wdata[15:0];
          ADDR_DETECT:     detect_factor <= request_wdata[15:0];
          ADDR_FLOOR:      noise_floor <= request_wdata;
          ADDR_SHIFT:      pdp_shift <= request_wdata[4:0];
          default: ;
        endcase
      end
    end
  end

  // Sticky status bits, where a new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_length <= 1'b0;
      sticky_tag <= 1'b0;
      sticky_order <= 1'b0;
      sticky_refused <= 1'b0;
    end else if (unit_enable) begin
      if (err_length) begin
        sticky_length <= 1'b1;
      end else if (write && request_addr == ADDR_STATUS && request_wdata[8]) begin
        sticky_length <= 1'b0;
      end
      if (err_tag) begin
        sticky_tag <= 1'b1;
      end else if (write && request_addr == ADDR_STATUS && request_wdata[9]) begin
        sticky_tag <= 1'b0;
      end
      if (err_order) begin
        sticky_order <= 1'b1;
      end else if (write && request_addr == ADDR_STATUS && request_wdata[10]) begin
        sticky_order <= 1'b0;
      end
      if (refuse) begin
        sticky_refused <= 1'b1;
      end else if (write && request_addr == ADDR_STATUS && request_wdata[11]) begin
        sticky_refused <= 1'b0;
      end
    end
  end

  // Read multiplexer
  always_comb begin
    case (request_addr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_STATUS:     read_value = {20'd0, sticky_refused, sticky_order, sticky_tag, sticky_length,
                                     4'd0, occasion_waiting, occasion_active, configuring, roots_valid};
      ADDR_ROOT_COUNT: read_value = {30'd0, root_count};
      ADDR_ROOT_U0:    read_value = {24'd0, root_u0};
      ADDR_ROOT_U1:    read_value = {24'd0, root_u1};
      ADDR_ROOT_U2:    read_value = {24'd0, root_u2};
      ADDR_N_CS:       read_value = {28'd0, n_cs};
      ADDR_CENSOR:     read_value = {16'd0, censor_factor};
      ADDR_DETECT:     read_value = {16'd0, detect_factor};
      ADDR_FLOOR:      read_value = noise_floor;
      ADDR_SHIFT:      read_value = {27'd0, pdp_shift};
      ADDR_OCCASIONS:  read_value = {24'd0, occasions};
      ADDR_CYCLES:     read_value = {16'd0, occasion_cycles};
      default:         read_value = 32'd0;
    endcase
  end

  // Hold read data until the request falls. It has no reset, so that a core
  // reset never moves it while the register port takes it.
  always_ff @(posedge clk) begin
    if (unit_enable) begin
      if (execute) begin
        rdata <= request_we ? 32'd0 : read_value;
      end
    end
  end

endmodule
