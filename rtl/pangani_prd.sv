// Pangani PRACH preamble detector
module pangani_prd #(
  parameter int L = 5
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_stream,
  input  logic        rst_stream_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [31:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [31:0] rpt_data,
  output logic        rpt_last,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // Resets
  logic core_rst_n;
  logic stream_rst_core_n;
  logic stream_running;
  logic stream_clear;
  logic stream_side_rst_n;
  logic stream_rst_n;
  logic reg_rst_n;
  logic core_state_n;
  logic core_ready;

  prd_reset_sync core_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // Catch a stream reset in the core domain and apply it there as a synchronous clear
  prd_reset_sync stream_reset_core_sync (
    .clk      (clk_core),
    .rst_in_n (rst_stream_n),
    .test_mode(test_mode),
    .rst_out_n(stream_rst_core_n)
  );

  prd_sync #(
    .WIDTH(1)
  ) stream_clear_sync (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .data_in (stream_rst_core_n),
    .data_out(stream_running)
  );

  assign stream_clear = !stream_running;

  // Reset the stream side on either reset, so that tready falls at once. Its
  // release waits for the clear handshake with the core side in the input path.
  assign stream_side_rst_n = rst_stream_n && core_rst_n;

  prd_reset_sync stream_reset_sync (
    .clk      (clk_stream),
    .rst_in_n (stream_side_rst_n),
    .test_mode(test_mode),
    .rst_out_n(stream_rst_n)
  );

  prd_reset_sync reg_reset_sync (
    .clk      (clk_reg),
    .rst_in_n (rst_reg_n),
    .test_mode(test_mode),
    .rst_out_n(reg_rst_n)
  );

  // Bring the core reset state into the register port domain as a synchronous level
  prd_reset_sync core_state_sync (
    .clk      (clk_reg),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_state_n)
  );

  prd_sync #(
    .WIDTH(1)
  ) core_ready_sync (
    .clk     (clk_reg),
    .rst_n   (reg_rst_n),
    .data_in (core_state_n),
    .data_out(core_ready)
  );

  // Unit clock enables
  logic core_in_reset;
  logic input_clock_enable;
  logic regs_clock_enable;
  logic kernel_clock_enable;
  logic buffer_clock_enable;
  logic zc_active;
  logic corr_active;
  logic det_start;
  logic det_busy;
  logic det_rd_active;

  logic input_enable;
  logic regs_enable;
  logic detector_enable;
  logic correlator_enable;
  logic zc_enable;
  logic accumulator_enable;
  logic kernel_enable;
  logic buffer_enable;

  // Keep every unit enabled while the core reset is asserted, so that registers without a reset
  // also load during reset
  assign core_in_reset = !core_rst_n;

  assign input_enable       = input_clock_enable || core_in_reset;
  assign regs_enable        = regs_clock_enable || core_in_reset;
  assign detector_enable    = det_start || det_busy || core_in_reset;
  assign correlator_enable  = corr_active || core_in_reset;
  assign zc_enable          = zc_active || core_in_reset;
  assign accumulator_enable = corr_active || det_rd_active || core_in_reset;
  assign kernel_enable      = corr_active || zc_active || kernel_clock_enable || core_in_reset;
  assign buffer_enable      = corr_active || zc_active || buffer_clock_enable || core_in_reset;

  // Register port
  logic        request;
  logic        request_we;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        request_done;
  logic [31:0] request_rdata;

  prd_reg_port reg_port (
    .clk          (clk_reg),
    .rst_n        (reg_rst_n),
    .core_ready   (core_ready),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .request_we   (request_we),
    .request_addr (request_addr),
    .request_wdata(request_wdata),
    .core_done    (request_done),
    .core_rdata   (request_rdata)
  );

  // Register file
  logic        roots_valid;
  logic        configuring;
  logic        occasion_active;
  logic        occasion_waiting;
  logic [7:0]  occasions;
  logic [15:0] occasion_cycles;
  logic        err_length;
  logic        err_tag;
  logic        err_order;
  logic        regs_busy;
  logic        configure;
  logic        root_write;
  logic [1:0]  root_count;
  logic [7:0]  root_u0;
  logic [7:0]  root_u1;
  logic [7:0]  root_u2;
  logic [3:0]  n_cs;
  logic [15:0] censor_factor;
  logic [15:0] detect_factor;
  logic [31:0] noise_floor;
  logic [4:0]  pdp_shift;
  logic        kernel_wr_en;
  logic [7:0]  kernel_wr_addr;
  logic [23:0] kernel_wr_data;

  prd_regs regs (
    .clk                (clk_core),
    .unit_enable        (regs_enable),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .port_ready         (core_ready),
    .clock_enable       (regs_clock_enable),
    .request            (request),
    .request_we         (request_we),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .done               (request_done),
    .rdata              (request_rdata),
    .roots_valid        (roots_valid),
    .configuring        (configuring),
    .occasion_active    (occasion_active),
    .occasion_waiting   (occasion_waiting),
    .occasions          (occasions),
    .occasion_cycles    (occasion_cycles),
    .err_length         (err_length),
    .err_tag            (err_tag),
    .err_order          (err_order),
    .busy               (regs_busy),
    .configure          (configure),
    .root_write         (root_write),
    .root_count         (root_count),
    .root_u0            (root_u0),
    .root_u1            (root_u1),
    .root_u2            (root_u2),
    .n_cs               (n_cs),
    .censor_factor      (censor_factor),
    .detect_factor      (detect_factor),
    .noise_floor        (noise_floor),
    .pdp_shift          (pdp_shift),
    .kernel_clock_enable(kernel_clock_enable),
    .kernel_wr_en       (kernel_wr_en),
    .kernel_wr_addr     (kernel_wr_addr),
    .kernel_wr_data     (kernel_wr_data)
  );

  // Stream input
  logic        input_complete;
  logic        input_quiet;
  logic        input_release;
  logic        stream_wr_en;
  logic [9:0]  stream_wr_addr;
  logic [31:0] stream_wr_data;

  prd_stream_in stream_in (
    .clk_stream         (clk_stream),
    .stream_rst_n       (stream_rst_n),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .clk                (clk_core),
    .framing_enable     (input_enable),
    .rst_n              (core_rst_n),
    .stream_clear       (stream_clear),
    .clock_enable       (input_clock_enable),
    .buffer_clock_enable(buffer_clock_enable),
    .hold               (configuring),
    .buffer_release     (input_release),
    .complete           (input_complete),
    .quiet              (input_quiet),
    .err_length         (err_length),
    .err_tag            (err_tag),
    .err_order          (err_order),
    .buf_wr_en          (stream_wr_en),
    .buf_wr_addr        (stream_wr_addr),
    .buf_wr_data        (stream_wr_data)
  );

  // Sequencer
  logic        zc_start;
  logic [7:0]  zc_root;
  logic        zc_done;
  logic        corr_start;
  logic        corr_forward;
  logic [1:0]  corr_root;
  logic [1:0]  corr_antenna;
  logic        corr_half;
  logic        corr_first;
  logic [4:0]  corr_pdp_shift;
  logic        corr_done;
  logic [1:0]  det_root;
  logic        det_half;
  logic        det_last;
  logic [3:0]  det_n_cs;
  logic [15:0] det_censor_factor;
  logic [15:0] det_detect_factor;
  logic [31:0] det_noise_floor;

  prd_sequencer sequencer (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .configure        (configure),
    .root_write       (root_write),
    .regs_busy        (regs_busy),
    .root_count       (root_count),
    .root_u0          (root_u0),
    .root_u1          (root_u1),
    .root_u2          (root_u2),
    .n_cs             (n_cs),
    .censor_factor    (censor_factor),
    .detect_factor    (detect_factor),
    .noise_floor      (noise_floor),
    .pdp_shift        (pdp_shift),
    .roots_valid      (roots_valid),
    .configuring      (configuring),
    .occasion_active  (occasion_active),
    .occasion_waiting (occasion_waiting),
    .occasions        (occasions),
    .occasion_cycles  (occasion_cycles),
    .input_complete   (input_complete),
    .input_quiet      (input_quiet),
    .input_release    (input_release),
    .zc_start         (zc_start),
    .zc_root          (zc_root),
    .zc_done          (zc_done),
    .zc_active        (zc_active),
    .corr_start       (corr_start),
    .corr_forward     (corr_forward),
    .corr_root        (corr_root),
    .corr_antenna     (corr_antenna),
    .corr_half        (corr_half),
    .corr_first       (corr_first),
    .corr_pdp_shift   (corr_pdp_shift),
    .corr_done        (corr_done),
    .corr_active      (corr_active),
    .det_start        (det_start),
    .det_root         (det_root),
    .det_half         (det_half),
    .det_last         (det_last),
    .det_n_cs         (det_n_cs),
    .det_censor_factor(det_censor_factor),
    .det_detect_factor(det_detect_factor),
    .det_noise_floor  (det_noise_floor),
    .det_busy         (det_busy)
  );

  // Memories
  logic        in_rd_en;
  logic [9:0]  in_rd_addr;
  logic [31:0] in_rd_data;
  logic        zc_wr_en;
  logic [9:0]  zc_wr_addr;
  logic [31:0] zc_wr_data;
  logic        root_rd_en;
  logic [8:0]  root_rd_addr;
  logic [23:0] root_rd_data;
  logic        root_wr_en;
  logic [8:0]  root_wr_addr;
  logic [23:0] root_wr_data;
  logic        corr_ker_rd_en;
  logic [7:0]  corr_ker_rd_addr;
  logic        zc_ker_rd_en;
  logic [7:0]  zc_ker_rd_addr;
  logic [23:0] ker_rd_data;

  prd_input_buffer input_buffer (
    .clk        (clk_core),
    .unit_enable(buffer_enable),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .wr_a_en    (stream_wr_en),
    .wr_a_addr  (stream_wr_addr),
    .wr_a_data  (stream_wr_data),
    .wr_b_en    (zc_wr_en),
    .wr_b_addr  (zc_wr_addr),
    .wr_b_data  (zc_wr_data),
    .rd_en      (in_rd_en),
    .rd_addr    (in_rd_addr),
    .rd_data    (in_rd_data)
  );

  prd_root_store root_store (
    .clk        (clk_core),
    .unit_enable(correlator_enable),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .wr_en      (root_wr_en),
    .wr_addr    (root_wr_addr),
    .wr_data    (root_wr_data),
    .rd_en      (root_rd_en),
    .rd_addr    (root_rd_addr),
    .rd_data    (root_rd_data)
  );

  prd_kernel_store kernel_store (
    .clk        (clk_core),
    .unit_enable(kernel_enable),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .wr_en      (kernel_wr_en),
    .wr_addr    (kernel_wr_addr),
    .wr_data    (kernel_wr_data),
    .rd_a_en    (corr_ker_rd_en),
    .rd_a_addr  (corr_ker_rd_addr),
    .rd_b_en    (zc_ker_rd_en),
    .rd_b_addr  (zc_ker_rd_addr),
    .rd_data    (ker_rd_data)
  );

  // Root sequence generator
  prd_zc_gen zc_gen (
    .clk        (clk_core),
    .unit_enable(zc_enable),
    .rst_n      (core_rst_n),
    .zc_start   (zc_start),
    .zc_root    (zc_root),
    .zc_done    (zc_done),
    .ker_rd_en  (zc_ker_rd_en),
    .ker_rd_addr(zc_ker_rd_addr),
    .ker_rd_data(ker_rd_data),
    .wr_en      (zc_wr_en),
    .wr_addr    (zc_wr_addr),
    .wr_data    (zc_wr_data)
  );

  // Correlator and transform engine
  logic        engine_forward;
  logic [1:0]  engine_root;
  logic        sample_valid;
  logic        sample_bin0;
  logic        sample_start;
  logic        sample_finish;
  logic        sample_dc;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        bin_valid;
  logic        bin_last;
  logic [7:0]  bin_index;
  logic [15:0] bin_i;
  logic [15:0] bin_q;

  prd_correlator #(
    .L(L)
  ) correlator (
    .clk           (clk_core),
    .unit_enable   (correlator_enable),
    .rst_n         (core_rst_n),
    .corr_start    (corr_start),
    .corr_forward  (corr_forward),
    .corr_root     (corr_root),
    .corr_antenna  (corr_antenna),
    .in_rd_en      (in_rd_en),
    .in_rd_addr    (in_rd_addr),
    .in_rd_data    (in_rd_data),
    .root_rd_en    (root_rd_en),
    .root_rd_addr  (root_rd_addr),
    .root_rd_data  (root_rd_data),
    .ker_rd_en     (corr_ker_rd_en),
    .ker_rd_addr   (corr_ker_rd_addr),
    .engine_forward(engine_forward),
    .engine_root   (engine_root),
    .sample_valid  (sample_valid),
    .sample_bin0   (sample_bin0),
    .sample_start  (sample_start),
    .sample_finish (sample_finish),
    .sample_dc     (sample_dc),
    .sample_i      (sample_i),
    .sample_q      (sample_q)
  );

  prd_transform #(
    .L(L)
  ) transform (
    .clk          (clk_core),
    .unit_enable  (correlator_enable),
    .rst_n        (core_rst_n),
    .forward      (engine_forward),
    .root         (engine_root),
    .sample_valid (sample_valid),
    .sample_bin0  (sample_bin0),
    .sample_start (sample_start),
    .sample_finish(sample_finish),
    .sample_dc    (sample_dc),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .kernel_data  (ker_rd_data),
    .root_wr_en   (root_wr_en),
    .root_wr_addr (root_wr_addr),
    .root_wr_data (root_wr_data),
    .bin_valid    (bin_valid),
    .bin_last     (bin_last),
    .bin_index    (bin_index),
    .bin_i        (bin_i),
    .bin_q        (bin_q)
  );

  // Power delay profile
  logic        det_rd_en;
  logic        det_rd_half;
  logic [7:0]  det_rd_addr;
  logic [31:0] det_rd_data;

  prd_accumulator accumulator (
    .clk           (clk_core),
    .unit_enable   (accumulator_enable),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .corr_start    (corr_start),
    .corr_forward  (corr_forward),
    .corr_half     (corr_half),
    .corr_first    (corr_first),
    .corr_pdp_shift(corr_pdp_shift),
    .corr_done     (corr_done),
    .bin_valid     (bin_valid),
    .bin_last      (bin_last),
    .bin_index     (bin_index),
    .bin_i         (bin_i),
    .bin_q         (bin_q),
    .det_rd_en     (det_rd_en),
    .det_rd_half   (det_rd_half),
    .det_rd_addr   (det_rd_addr),
    .det_rd_data   (det_rd_data)
  );

  // Detector and report stream
  prd_detector detector (
    .clk          (clk_core),
    .unit_enable  (detector_enable),
    .rst_n        (core_rst_n),
    .start        (det_start),
    .root         (det_root),
    .half         (det_half),
    .last_root    (det_last),
    .occasion     (occasions),
    .n_cs         (det_n_cs),
    .censor_factor(det_censor_factor),
    .detect_factor(det_detect_factor),
    .noise_floor  (det_noise_floor),
    .busy         (det_busy),
    .rd_en        (det_rd_en),
    .rd_active    (det_rd_active),
    .rd_half      (det_rd_half),
    .rd_addr      (det_rd_addr),
    .rd_data      (det_rd_data),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .rpt_data     (rpt_data),
    .rpt_last     (rpt_last)
  );

endmodule
