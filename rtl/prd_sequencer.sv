// Configuration and occasion sequencer
module prd_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        configure,
  input  logic        root_write,
  input  logic        regs_busy,
  input  logic [1:0]  root_count,
  input  logic [7:0]  root_u0,
  input  logic [7:0]  root_u1,
  input  logic [7:0]  root_u2,
  input  logic [3:0]  n_cs,
  input  logic [15:0] censor_factor,
  input  logic [15:0] detect_factor,
  input  logic [31:0] noise_floor,
  input  logic [4:0]  pdp_shift,

  output logic        roots_valid,
  output logic        configuring,
  output logic        occasion_active,
  output logic        occasion_waiting,
  output logic [7:0]  occasions,
  output logic [15:0] occasion_cycles,

  input  logic        input_complete,
  input  logic        input_quiet,
  output logic        input_release,

  output logic        zc_start,
  output logic [7:0]  zc_root,
  input  logic        zc_done,
  output logic        zc_active,

  output logic        corr_start,
  output logic        corr_forward,
  output logic [1:0]  corr_root,
  output logic [1:0]  corr_antenna,
  output logic        corr_half,
  output logic        corr_first,
  output logic [4:0]  corr_pdp_shift,
  input  logic        corr_done,
  output logic        corr_active,

  output logic        det_start,
  output logic [1:0]  det_root,
  output logic        det_half,
  output logic        det_last,
  output logic [3:0]  det_n_cs,
  output logic [15:0] det_censor_factor,
  output logic [15:0] det_detect_factor,
  output logic [31:0] det_noise_floor,
  input  logic        det_busy
);

  typedef enum logic [3:0] {
    IDLE,
    CFG_QUIET,
    CFG_ZC,
    CFG_ZC_WAIT,
    CFG_CORR,
    CFG_CORR_WAIT,
    OCC_CORR_WAIT,
    OCC_DETECT,
    OCC_FINISH
  } state_t;

  state_t      state;
  logic [1:0]  active_count;
  logic [7:0]  active_u0;
  logic [7:0]  active_u1;
  logic [7:0]  active_u2;
  logic [1:0]  root;
  logic [1:0]  antenna;
  logic        roots_dirty;
  logic        buffer_in_use;
  logic        measuring;
  logic [15:0] cycle_count;
  logic        last_root;
  logic        detector_free;
  logic        occasion_start;
  logic        last_correlation;

  assign last_root = (root == active_count - 2'd1);
  assign detector_free = !det_start && !det_busy;
  assign occasion_start = (state == IDLE) && !configure && !root_write && !regs_busy
                          && input_complete && roots_valid;
  assign last_correlation = (state == OCC_CORR_WAIT) && corr_done && (antenna == 2'd3) && last_root;
  assign occasion_waiting = input_complete && !buffer_in_use && !roots_valid;

  assign zc_active = zc_start || (state == CFG_ZC_WAIT);
  assign corr_active = corr_start || (state == CFG_CORR_WAIT) || (state == OCC_CORR_WAIT);

  // Select the root index for the sequence generator
  always_comb begin
    case (root)
      2'd1:    zc_root = active_u1;
      2'd2:    zc_root = active_u2;
      default: zc_root = active_u0;
    endcase
  end

  // Control loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      configuring <= 1'b0;
      occasion_active <= 1'b0;
      buffer_in_use <= 1'b0;
      active_count <= 2'd1;
      active_u0 <= 8'd1;
      active_u1 <= 8'd1;
      active_u2 <= 8'd1;
      root <= 2'd0;
      antenna <= 2'd0;
      input_release <= 1'b0;
      zc_start <= 1'b0;
      corr_start <= 1'b0;
      corr_forward <= 1'b0;
      det_start <= 1'b0;
      det_root <= 2'd0;
      det_half <= 1'b0;
      det_last <= 1'b0;
    end else begin
      input_release <= 1'b0;
      zc_start <= 1'b0;
      corr_start <= 1'b0;
      det_start <= 1'b0;

      case (state)
        IDLE: begin
          root <= 2'd0;
          antenna <= 2'd0;
          if (configure) begin
            configuring <= 1'b1;
            active_count <= root_count;
            active_u0 <= root_u0;
            active_u1 <= root_u1;
            active_u2 <= root_u2;
            state <= CFG_QUIET;
          end else if (occasion_start) begin
            occasion_active <= 1'b1;
            buffer_in_use <= 1'b1;
            corr_start <= 1'b1;
            corr_forward <= 1'b0;
            state <= OCC_CORR_WAIT;
          end
        end

        // Let the last stream write land before the root sequence is written
        CFG_QUIET: begin
          if (input_quiet) begin
            state <= CFG_ZC;
          end
        end

        CFG_ZC: begin
          zc_start <= 1'b1;
          state <= CFG_ZC_WAIT;
        end

        CFG_ZC_WAIT: begin
          if (zc_done) begin
            state <= CFG_CORR;
          end
        end

        CFG_CORR: begin
          corr_start <= 1'b1;
          corr_forward <= 1'b1;
          state <= CFG_CORR_WAIT;
        end

        CFG_CORR_WAIT: begin
          if (corr_done) begin
            if (last_root) begin
              configuring <= 1'b0;
              state <= IDLE;
            end else begin
              root <= root + 2'd1;
              state <= CFG_ZC;
            end
          end
        end

        // Step through antennas back to back, then roots
        OCC_CORR_WAIT: begin
          if (corr_done) begin
            if (antenna == 2'd3) begin
              if (last_root) begin
                input_release <= 1'b1;
                buffer_in_use <= 1'b0;
              end
              state <= OCC_DETECT;
            end else begin
              antenna <= antenna + 2'd1;
              corr_start <= 1'b1;
            end
          end
        end

        // Hand the finished half to the detector once it has let go of the other one
        OCC_DETECT: begin
          if (detector_free) begin
            det_start <= 1'b1;
            det_root <= root;
            det_half <= root[0];
            det_last <= last_root;
            if (last_root) begin
              state <= OCC_FINISH;
            end else begin
              root <= root + 2'd1;
              antenna <= 2'd0;
              corr_start <= 1'b1;
              state <= OCC_CORR_WAIT;
            end
          end
        end

        OCC_FINISH: begin
          if (detector_free) begin
            occasion_active <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign corr_root = root;
  assign corr_antenna = antenna;
  assign corr_half = root[0];
  assign corr_first = (antenna == 2'd0);

  // Track root spectra validity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      roots_valid <= 1'b0;
      roots_dirty <= 1'b0;
    end else if (state == IDLE && configure) begin
      roots_valid <= 1'b0;
      roots_dirty <= root_write;
    end else if (state == CFG_CORR_WAIT && corr_done && last_root) begin
      roots_valid <= !roots_dirty && !root_write;
      roots_dirty <= 1'b0;
    end else if (root_write) begin
      roots_valid <= 1'b0;
      roots_dirty <= 1'b1;
    end
  end

  // Copy occasion parameters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_n_cs <= 4'd2;
      det_censor_factor <= 16'h0400;
      det_detect_factor <= 16'h0a00;
      det_noise_floor <= 32'd1;
      corr_pdp_shift <= 5'd0;
    end else if (occasion_start) begin
      det_n_cs <= n_cs;
      det_censor_factor <= censor_factor;
      det_detect_factor <= detect_factor;
      det_noise_floor <= noise_floor;
      corr_pdp_shift <= pdp_shift;
    end
  end

  // Measure correlation time of the occasion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measuring <= 1'b0;
      cycle_count <= 16'd0;
    end else if (occasion_start) begin
      measuring <= 1'b1;
      cycle_count <= 16'd0;
    end else if (measuring) begin
      if (cycle_count != 16'hffff) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (last_correlation) begin
        measuring <= 1'b0;
      end
    end
  end

  // Count completed occasions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occasions <= 8'd0;
      occasion_cycles <= 16'd0;
    end else if (state == OCC_FINISH && detector_free) begin
      occasions <= occasions + 8'd1;
      occasion_cycles <= cycle_count;
    end
  end

endmodule
