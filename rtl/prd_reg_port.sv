// Register port handshake
module prd_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_we,
  output logic [7:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    ACK
  } state_t;

  state_t state;
  logic   done_synced;
  logic   acknowledge;

  assign reg_ack = acknowledge;

  prd_sync #(
    .WIDTH(1)
  ) done_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (core_done),
    .data_out(done_synced)
  );

  // Load address, write flag and data in IDLE while reg_req is high, and hold
  // them from request to acknowledge. They have no reset: while rst_reg_n is
  // asserted the port stays in IDLE and they load from the pins on every edge
  // at which reg_req is high, with the request to the core low.
  always_ff @(posedge clk) begin
    if (state == IDLE && reg_req) begin
      request_we <= reg_we;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // Run the four-phase handshake with the core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      acknowledge <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req) begin
            if (core_ready && !done_synced) begin
              request <= 1'b1;
              state <= WAIT;
            end else begin
              state <= ISSUE;
            end
          end
        end

        // Start only after the previous done has fallen with the core running
        ISSUE: begin
          if (core_ready && !done_synced) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end

        // Withdraw the request if the core is reset, and offer it again afterwards
        WAIT: begin
          if (!core_ready) begin
            request <= 1'b0;
            state <= ISSUE;
          end else if (done_synced) begin
            reg_rdata <= core_rdata;
            acknowledge <= 1'b1;
            request <= 1'b0;
            state <= ACK;
          end
        end

        // Keep the acknowledge through a core reset, so that the access is never executed twice
        ACK: begin
          if (!reg_req && !done_synced) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
