// Testbench constants and helpers
package prd_tb_pkg;

  localparam int BLOCK_BEATS = 139;
  localparam int OCCASION_BEATS = 556;

  // register map
  localparam logic [7:0] ADDR_TWIDDLE = 8'h00;
  localparam logic [7:0] ADDR_TWIDDLE_LAST = 8'h8A;
  localparam logic [7:0] ADDR_ID = 8'hC0;
  localparam logic [7:0] ADDR_CONTROL = 8'hC1;
  localparam logic [7:0] ADDR_STATUS = 8'hC2;
  localparam logic [7:0] ADDR_ROOT_COUNT = 8'hC3;
  localparam logic [7:0] ADDR_ROOT_U0 = 8'hC4;
  localparam logic [7:0] ADDR_ROOT_U1 = 8'hC5;
  localparam logic [7:0] ADDR_ROOT_U2 = 8'hC6;
  localparam logic [7:0] ADDR_N_CS = 8'hC7;
  localparam logic [7:0] ADDR_CENSOR_FACTOR = 8'hC8;
  localparam logic [7:0] ADDR_DETECT_FACTOR = 8'hC9;
  localparam logic [7:0] ADDR_NOISE_FLOOR = 8'hCA;
  localparam logic [7:0] ADDR_PDP_SHIFT = 8'hCB;
  localparam logic [7:0] ADDR_OCCASIONS = 8'hCC;
  localparam logic [7:0] ADDR_OCCASION_CYCLES = 8'hCD;

  localparam logic [31:0] ID_VALUE = 32'h5052_4401;

  // STATUS bits
  localparam int ST_ROOTS_VALID = 0;
  localparam int ST_CONFIGURING = 1;
  localparam int ST_ACTIVE = 2;
  localparam int ST_WAITING = 3;
  localparam int ST_ERR_LENGTH = 8;
  localparam int ST_ERR_TAG = 9;
  localparam int ST_ERR_ORDER = 10;
  localparam int ST_REFUSED = 11;
  localparam logic [31:0] STATUS_STICKY = 32'h0000_0F00;

  // stream beat as queued by the master
  typedef struct packed {
    logic occasion_end;
    logic last;
    logic [1:0] tag;
    logic [31:0] data;
  } beat_t;

  // report word as expected by the scoreboard
  typedef struct packed {
    logic last;
    logic [31:0] data;
  } report_t;

  // protocol rules checked by prd_tb_protocol
  localparam int RULE_STREAM_HOLD = 1;
  localparam int RULE_STREAM_RESET = 2;
  localparam int RULE_REPORT_HOLD = 3;
  localparam int RULE_REPORT_RESET = 4;
  localparam int RULE_ACK_RISE = 5;
  localparam int RULE_ACK_FALL = 6;
  localparam int RULE_HOST_HOLD = 7;
  localparam int RULE_HOST_RAISE = 8;
  localparam int RULE_ACK_CORE_RESET = 9;
  localparam int RULE_ACK_REG_RESET = 10;
  localparam int RULE_UNKNOWN = 11;

  function automatic string rule_name(input int rule);
    case (rule)
      RULE_STREAM_HOLD: return "stream master changed a stalled beat";
      RULE_STREAM_RESET: return "s_axis_tready high during a stream or core reset";
      RULE_REPORT_HOLD: return "rpt_valid dropped or rpt_data/rpt_last changed while stalled";
      RULE_REPORT_RESET: return "rpt_valid high during a core reset";
      RULE_ACK_RISE: return "reg_ack rose without reg_req";
      RULE_ACK_FALL: return "reg_ack fell while reg_req was still high";
      RULE_HOST_HOLD: return "host changed or dropped a request before reg_ack";
      RULE_HOST_RAISE: return "host raised reg_req while reg_ack was high";
      RULE_ACK_CORE_RESET: return "reg_ack rose after the third clk_reg edge of a core reset";
      RULE_ACK_REG_RESET: return "reg_ack high during a register-port reset";
      RULE_UNKNOWN: return "unknown value on a control output after reset";
      default: return "unnamed rule";
    endcase
  endfunction

  // xorshift32 step
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = (state == 32'd0) ? 32'h1234_5678 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // stored-value rules of the RW registers
  function automatic logic [31:0] stored_value(input logic [7:0] addr, input logic [31:0] data);
    case (addr)
      ADDR_ROOT_COUNT: return (data[1:0] == 2'd0) ? 32'd1 : {30'd0, data[1:0]};
      ADDR_ROOT_U0, ADDR_ROOT_U1, ADDR_ROOT_U2: return (data[7:0] >= 8'd139) ? {24'd0, data[7:0] - 8'd139} : {24'd0, data[7:0]};
      ADDR_N_CS: return (data[3:0] < 4'd2) ? 32'd2 : {28'd0, data[3:0]};
      ADDR_CENSOR_FACTOR, ADDR_DETECT_FACTOR: return {16'd0, data[15:0]};
      ADDR_NOISE_FLOOR: return data;
      ADDR_PDP_SHIFT: return {27'd0, data[4:0]};
      default: return 32'd0;
    endcase
  endfunction

endpackage
