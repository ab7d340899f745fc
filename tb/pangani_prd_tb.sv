// Pangani-PRD top-level testbench
`timescale 1ns/1ps

module pangani_prd_tb;
  import prd_tb_pkg::*;

  localparam int CFG_DEPTH = 512;
  localparam int IN_DEPTH = 16 * OCCASION_BEATS + 1;
  localparam int EXP_DEPTH = 4096;
  localparam int OCC_DEPTH = 256;
  localparam int MAX_OCCASIONS = 16;
  localparam int REG_TIMEOUT_CYCLES = 400;
  localparam int ERROR_LIMIT = 10;

  // Clocks and resets

  logic clk_core = 1'b0;
  logic clk_stream = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_stream_n = 1'b1;
  logic rst_reg_n = 1'b1;
  real core_period_ns = 12.5;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 12.5;
    end
    core_period_ns = period_ns;
    #1.1;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.7;
    forever #16.276 clk_stream = ~clk_stream;
  end

  initial begin
    #7.9;
    forever #25.0 clk_reg = ~clk_reg;
  end

  // Device under test

  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [31:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic rpt_valid;
  logic rpt_ready = 1'b0;
  logic [31:0] rpt_data;
  logic rpt_last;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pangani_prd dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_stream(clk_stream),
    .rst_stream_n(rst_stream_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Protocol checks

  int protocol_violations;
  int protocol_first_rule;
  int core_reset_edges;

  prd_tb_protocol u_protocol (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_stream(clk_stream),
    .rst_stream_n(rst_stream_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .violations(protocol_violations),
    .first_rule(protocol_first_rule),
    .core_reset_edges(core_reset_edges)
  );

  // Run state and verdict

  string test_name = "workload";
  string phase_name = "start";
  int error_count = 0;
  string first_error = "";
  logic [31:0] seed = 32'd1;

  function automatic void phase(input string name);
    phase_name = name;
    $display("%0.1f ns: %s", $realtime, name);
  endfunction

  bit finished = 1'b0;

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (protocol_violations != 0 && first_error == "") begin
      first_error = $sformatf("protocol: %s", rule_name(protocol_first_rule));
    end
    if (error_count == 0 && protocol_violations == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors, %0d protocol violations, phase: %s)",
               first_error, error_count, protocol_violations, phase_name);
    end
    $finish;
  endfunction

  // Errors are counted where they are found; the run ends from one place
  bit stop_request = 1'b0;

  function automatic void bench_error(input string message);
    $display("ERROR %0.1f ns: %s", $realtime, message);
    if (error_count == 0) begin
      first_error = message;
    end
    error_count = error_count + 1;
    if (error_count >= ERROR_LIMIT) begin
      stop_request = 1'b1;
    end
  endfunction

  function automatic void bench_fatal(input string message);
    bench_error(message);
    stop_request = 1'b1;
  endfunction

  always @(posedge stop_request) begin
    finish_run();
  end

  // Stop shortly after the first protocol violation
  always @(protocol_violations) begin
    if (protocol_violations != 0) begin
      #100;
      finish_run();
    end
  end

  // Test vectors

  logic [39:0] cfg_mem [0:CFG_DEPTH - 1];
  logic [34:0] in_mem [0:IN_DEPTH - 1];
  logic [32:0] exp_mem [0:EXP_DEPTH - 1];
  logic [47:0] occ_mem [0:OCC_DEPTH - 1];
  int cfg_count = 0;
  int occ_count = 0;
  int case_occasions = 0;
  int exp_first [0:MAX_OCCASIONS - 1];
  int exp_length [0:MAX_OCCASIONS - 1];
  string case_name = "";

  task automatic load_case(input string name);
    int exp_count;
    int occasion;
    int start;
    case_name = name;
    for (int i = 0; i < CFG_DEPTH; i++) cfg_mem[i] = '0;
    for (int i = 0; i < IN_DEPTH; i++) in_mem[i] = '0;
    for (int i = 0; i < EXP_DEPTH; i++) exp_mem[i] = '0;
    occ_count = 0;
    $readmemh({"tests/cases/", name, ".cfg.hex"}, cfg_mem);
    $readmemh({"tests/cases/", name, ".in.hex"}, in_mem);
    $readmemh({"tests/cases/", name, ".exp.hex"}, exp_mem);
    cfg_count = int'(cfg_mem[0]);
    exp_count = int'(exp_mem[0]);

    // Check the counts against the file format
    if (cfg_count == 0 || cfg_count >= CFG_DEPTH) begin
      bench_fatal($sformatf("case %s: configuration count %0d out of range", name, cfg_count));
      return;
    end
    if (in_mem[0] == 0 || in_mem[0] >= IN_DEPTH || in_mem[0] % OCCASION_BEATS != 0) begin
      bench_fatal($sformatf("case %s: input count %0d is not a whole number of occasions", name, in_mem[0]));
      return;
    end
    if (exp_count == 0 || exp_count >= EXP_DEPTH) begin
      bench_fatal($sformatf("case %s: expected count %0d out of range", name, exp_count));
      return;
    end
    case_occasions = int'(in_mem[0]) / OCCASION_BEATS;
    if (case_occasions > MAX_OCCASIONS) begin
      bench_fatal($sformatf("case %s: %0d occasions, at most %0d", name, case_occasions, MAX_OCCASIONS));
      return;
    end

    // Check the framing of every block
    for (int k = 0; k < case_occasions * OCCASION_BEATS; k++) begin
      logic [34:0] word;
      word = in_mem[1 + k];
      if (word[33:32] != 2'((k / BLOCK_BEATS) % 4) || word[34] != ((k % BLOCK_BEATS) == BLOCK_BEATS - 1)) begin
        bench_fatal($sformatf("case %s: beat %0d has tag %0d and last %0d", name, k, word[33:32], word[34]));
        return;
      end
    end

    // Split the expected words by occasion
    occasion = 0;
    start = 1;
    for (int k = 1; k <= exp_count; k++) begin
      if (exp_mem[k][32]) begin
        if (occasion < MAX_OCCASIONS) begin
          exp_first[occasion] = start;
          exp_length[occasion] = k - start + 1;
        end
        occasion++;
        start = k + 1;
      end
    end
    if (occasion != case_occasions || start != exp_count + 1) begin
      bench_fatal($sformatf("case %s: %0d occasions of input but %0d summary words", name, case_occasions, occasion));
      return;
    end
    $display("%0.1f ns: case %s: %0d register writes, %0d occasions, %0d report words",
             $realtime, name, cfg_count, case_occasions, exp_count);
  endtask

  // Load the register writes that a case makes before each occasion
  task automatic load_occasion_settings();
    for (int i = 0; i < OCC_DEPTH; i++) occ_mem[i] = '0;
    $readmemh({"tests/cases/", case_name, ".occ.hex"}, occ_mem);
    occ_count = int'(occ_mem[0]);
    if (occ_count == 0 || occ_count >= OCC_DEPTH) begin
      bench_fatal($sformatf("case %s: occasion settings count %0d out of range", case_name, occ_count));
      return;
    end
    for (int i = 1; i <= occ_count; i++) begin
      if (int'(occ_mem[i][47:40]) >= case_occasions || occ_mem[i][39:32] < ADDR_N_CS
          || occ_mem[i][39:32] > ADDR_PDP_SHIFT) begin
        bench_fatal($sformatf("case %s: occasion setting %0d is %012h", case_name, i, occ_mem[i]));
        return;
      end
    end
    $display("%0.1f ns: case %s: %0d register writes between occasions", $realtime, case_name, occ_count);
  endtask

  // Value that the case writes to a register, or -1
  function automatic longint case_register(input logic [7:0] addr);
    longint value;
    value = -1;
    for (int i = 1; i <= cfg_count; i++) begin
      if (cfg_mem[i][39:32] == addr) begin
        value = longint'(cfg_mem[i][31:0]);
      end
    end
    return value;
  endfunction

  // Stream master

  beat_t stream_queue [$];
  int stream_gap_pct = 15;
  bit stream_force = 1'b0;
  int stream_accepted = 0;
  logic [31:0] stream_random = 32'd1;
  real occasion_end_ns [$];
  real first_occasion_end_ns = 0.0;

  always @(posedge clk_stream or negedge rst_stream_n) begin
    if (!rst_stream_n) begin
      s_axis_tvalid <= 1'b0;
    end else begin
      beat_t head;
      if (s_axis_tvalid && s_axis_tready) begin
        head = stream_queue.pop_front();
        stream_accepted = stream_accepted + 1;
        if (head.occasion_end) begin
          occasion_end_ns.push_back($realtime);
          if (first_occasion_end_ns == 0.0) begin
            first_occasion_end_ns = $realtime;
          end
        end
      end
      if (!s_axis_tvalid || s_axis_tready) begin
        stream_random = next_random(stream_random);
        if (stream_queue.size() != 0 && (stream_force || stream_random % 100 >= stream_gap_pct)) begin
          head = stream_queue[0];
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= head.data;
          s_axis_tuser <= head.tag;
          s_axis_tlast <= head.last;
          stream_force = 1'b0;
        end else begin
          // Drive noise on the idle bus
          s_axis_tvalid <= 1'b0;
          s_axis_tdata <= next_random(stream_random ^ 32'h5a5a_0f0f);
          s_axis_tuser <= stream_random[9:8];
          s_axis_tlast <= stream_random[12];
        end
      end
    end
  end

  function automatic beat_t case_beat(input int occasion, input int index);
    logic [34:0] word;
    beat_t beat;
    word = in_mem[1 + occasion * OCCASION_BEATS + index];
    beat.occasion_end = 1'b0;
    beat.last = word[34];
    beat.tag = word[33:32];
    beat.data = word[31:0];
    return beat;
  endfunction

  // Report sink and scoreboard

  report_t expected_reports [$];
  int report_ready_pct = 100;
  int report_stall = 0;
  int report_stall_pending = 0;
  bit report_hold = 1'b0;
  logic [31:0] report_random = 32'd2;
  int report_occasion = 0;
  int summaries_seen = 0;
  int words_checked = 0;
  real worst_latency_ns = 0.0;
  real last_summary_ns = 0.0;

  function automatic void check_report(input logic [31:0] data, input logic last);
    report_t expected;
    logic [31:0] wanted;
    if (expected_reports.size() == 0) begin
      bench_error($sformatf("unexpected report word %08h last %0d", data, last));
      return;
    end
    expected = expected_reports.pop_front();
    wanted = expected.data;

    // The summary carries the occasion count since core reset
    if (expected.last) begin
      wanted[23:16] = report_occasion[7:0];
    end
    if (data !== wanted || last !== expected.last) begin
      bench_error($sformatf("report word %0d: expected %08h last %0d, got %08h last %0d",
                            words_checked, wanted, expected.last, data, last));
    end
    words_checked++;
    if (last) begin
      report_occasion++;
      summaries_seen++;
      last_summary_ns = $realtime;
      if (occasion_end_ns.size() != 0) begin
        real latency_ns;
        latency_ns = $realtime - occasion_end_ns.pop_front();
        if (latency_ns > worst_latency_ns) begin
          worst_latency_ns = latency_ns;
        end
      end
    end
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_n && rpt_valid && rpt_ready) begin
      check_report(rpt_data, rpt_last);
    end
    report_random = next_random(report_random);

    // A pending stall holds rpt_ready low and starts counting at the next word
    if (report_stall_pending != 0 && rpt_valid) begin
      report_stall = report_stall_pending;
      report_stall_pending = 0;
    end
    if (report_hold) begin
      rpt_ready <= 1'b0;
    end else if (report_stall != 0) begin
      rpt_ready <= 1'b0;
      report_stall--;
    end else if (report_stall_pending != 0) begin
      rpt_ready <= 1'b0;
    end else begin
      rpt_ready <= (report_random % 100) < report_ready_pct;
    end
  end

  // Queue the beats of one occasion of the loaded case, marking its end for the latency figure
  task automatic queue_occasion_beats(input int occasion, input bit timed);
    beat_t beat;
    for (int i = 0; i < OCCASION_BEATS; i++) begin
      beat = case_beat(occasion, i);
      beat.occasion_end = timed && (i == OCCASION_BEATS - 1);
      stream_queue.push_back(beat);
    end
  endtask

  task automatic expect_occasion(input int occasion);
    report_t report;
    for (int i = 0; i < exp_length[occasion]; i++) begin
      report.last = exp_mem[exp_first[occasion] + i][32];
      report.data = exp_mem[exp_first[occasion] + i][31:0];
      expected_reports.push_back(report);
    end
  endtask

  // Queue one occasion of the loaded case and its expected reports
  task automatic queue_occasion(input int occasion);
    queue_occasion_beats(occasion, 1'b1);
    expect_occasion(occasion);
  endtask

  // Queue one block of a case occasion, possibly damaged
  task automatic queue_block(input int occasion, input int antenna, input int tag, input int length,
                             input int last_at, input int tag_change_at, input int changed_tag,
                             input bit scramble);
    beat_t beat;
    logic [31:0] noise;
    noise = seed ^ 32'h0bad_b10c ^ 32'(occasion << 8) ^ 32'(antenna);
    for (int i = 0; i < length; i++) begin
      beat = case_beat(occasion, antenna * BLOCK_BEATS + (i % BLOCK_BEATS));
      noise = next_random(noise);
      if (scramble) begin
        beat.data = noise;
      end
      beat.tag = 2'(tag);
      if (tag_change_at >= 0 && i >= tag_change_at) begin
        beat.tag = 2'(changed_tag);
      end
      beat.last = (i == last_at);
      stream_queue.push_back(beat);
    end
  endtask

  // Register host

  real reg_edge_ns = -1.0;
  logic [31:0] host_random = 32'd3;
  int reg_ack_rises = 0;
  int reg_ack_rise_edge = 0;
  int reg_ack_late_rises = 0;
  int reg_ack_late_edge = 0;
  logic [31:0] shadow [0:255];

  // Note the clk_reg edge of a core reset on which each acknowledge rises, 0 outside a reset.
  // The edge count is read half a cycle later, once the checker has counted that edge.
  always @(posedge reg_ack) begin
    reg_ack_rises++;
    @(negedge clk_reg);
    reg_ack_rise_edge = core_reset_edges;
    if (core_reset_edges > 3) begin
      reg_ack_late_rises++;
      reg_ack_late_edge = core_reset_edges;
    end
  end

  // The host drives and samples on the falling edge of clk_reg, half a cycle
  // away from the block's registers, so that no input changes on an active edge.
  task automatic reg_sync();
    if ($realtime != reg_edge_ns) begin
      @(negedge clk_reg);
      reg_edge_ns = $realtime;
    end
  endtask

  task automatic reg_wait_ack(input logic level);
    int waited;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (waited > REG_TIMEOUT_CYCLES) begin
        bench_fatal($sformatf("register port: reg_ack did not go to %0d (address %02h)", level, reg_addr));
      end
    end while (reg_ack !== level);
    reg_edge_ns = $realtime;
  endtask

  // Release the request and scramble the idle bus
  task automatic reg_release();
    host_random = next_random(host_random);
    reg_req = 1'b0;
    reg_we = host_random[0];
    reg_addr = host_random[15:8];
    reg_wdata = next_random(host_random);
  endtask

  task automatic reg_start(input logic we, input logic [7:0] addr, input logic [31:0] wdata);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
  endtask

  task automatic reg_finish(output logic [31:0] rdata);
    reg_wait_ack(1'b1);
    rdata = reg_rdata;
    reg_release();
    reg_wait_ack(1'b0);
  endtask

  // One process makes every ordinary access, so the handshake exists once
  logic host_busy = 1'b0;
  logic host_we = 1'b0;
  logic [7:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic [31:0] host_rdata = '0;

  initial begin
    forever begin
      wait (host_busy);
      reg_sync();
      reg_start(host_we, host_addr, host_wdata);
      reg_finish(host_rdata);
      host_busy = 1'b0;
    end
  end

  task automatic reg_access(input logic we, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    host_we = we;
    host_addr = addr;
    host_wdata = wdata;
    host_busy = 1'b1;
    wait (!host_busy);
    rdata = host_rdata;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
    if (addr >= ADDR_ROOT_COUNT && addr <= ADDR_PDP_SHIFT) begin
      shadow[addr] = stored_value(addr, data);
    end
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'd0, data);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== wanted) begin
      bench_error($sformatf("%s: register %02h reads %08h, expected %08h", what, addr, data, wanted));
    end
  endtask

  task automatic status_expect(input logic [31:0] wanted, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    if ((data & mask) !== (wanted & mask)) begin
      bench_error($sformatf("%s: STATUS %08h, expected %08h under mask %08h", what, data, wanted, mask));
    end
  endtask

  function automatic void shadow_reset();
    for (int i = 0; i < 256; i++) shadow[i] = 32'd0;
    shadow[ADDR_ROOT_COUNT] = 32'd1;
    shadow[ADDR_ROOT_U0] = 32'd1;
    shadow[ADDR_ROOT_U1] = 32'd1;
    shadow[ADDR_ROOT_U2] = 32'd1;
    shadow[ADDR_N_CS] = 32'd2;
    shadow[ADDR_CENSOR_FACTOR] = 32'h0400;
    shadow[ADDR_DETECT_FACTOR] = 32'h0A00;
    shadow[ADDR_NOISE_FLOOR] = 32'd1;
    shadow[ADDR_PDP_SHIFT] = 32'd0;
  endfunction

  // Configuration

  // Write the case registers, all of them or those past the twiddle table
  task automatic write_case_config(input bit with_twiddles);
    for (int i = 1; i <= cfg_count; i++) begin
      if (with_twiddles || cfg_mem[i][39:32] > ADDR_TWIDDLE_LAST) begin
        reg_write(cfg_mem[i][39:32], cfg_mem[i][31:0]);
      end
    end
  endtask

  task automatic run_configure();
    logic [31:0] status;
    int polls;
    reg_write(ADDR_CONTROL, 32'd1);
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
      if (status[ST_REFUSED]) begin
        bench_fatal($sformatf("configure refused, STATUS %08h", status));
      end
      if (polls > 2000) begin
        bench_fatal($sformatf("configure did not complete, STATUS %08h", status));
      end
    end while (status[ST_CONFIGURING] || !status[ST_ROOTS_VALID]);
    $display("%0.1f ns: configure complete after %0d status reads", $realtime, polls);
  endtask

  task automatic configure_case(input string name);
    load_case(name);
    phase($sformatf("configure %s", name));
    write_case_config(1'b1);
    run_configure();
  endtask

  // Waits

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_reports(input int timeout_cycles);
    int waited;
    waited = 0;
    while (expected_reports.size() != 0 || stream_queue.size() != 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > timeout_cycles) begin
        bench_fatal($sformatf("time-out: %0d report words and %0d input beats outstanding",
                              expected_reports.size(), stream_queue.size()));
      end
    end
  endtask

  task automatic wait_summaries(input int count, input int timeout_cycles);
    int waited;
    waited = 0;
    while (summaries_seen < count) begin
      @(posedge clk_core);
      waited++;
      if (waited > timeout_cycles) begin
        bench_fatal($sformatf("time-out waiting for summary %0d, %0d seen", count, summaries_seen));
      end
    end
  endtask

  task automatic wait_stream_idle(input int timeout_cycles);
    int waited;
    waited = 0;
    while (stream_queue.size() != 0) begin
      @(posedge clk_stream);
      waited++;
      if (waited > timeout_cycles) begin
        bench_fatal($sformatf("time-out: %0d input beats not accepted", stream_queue.size()));
      end
    end
  endtask

  task automatic wait_status(input int bit_index, input logic level, input int max_reads);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      reads++;
      if (reads > max_reads) begin
        bench_fatal($sformatf("STATUS bit %0d did not reach %0d (STATUS %08h)", bit_index, level, status));
      end
    end while (status[bit_index] !== level);
  endtask

  // Resets

  // Assert the core reset and forget what it discards
  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    expected_reports.delete();
    occasion_end_ns.delete();
    report_occasion = 0;
    shadow_reset();
  endtask

  // Assert every reset before the first clock edge, so that asynchronous
  // resets act on whatever state the simulation starts from
  task automatic start_all();
    shadow_reset();
    #0.5;
    rst_core_n = 1'b0;
    rst_stream_n = 1'b0;
    rst_reg_n = 1'b0;
    #203.3;
    rst_core_n = 1'b1;
    #31.1;
    rst_stream_n = 1'b1;
    #17.9;
    rst_reg_n = 1'b1;
    wait_core(8);
  endtask

  // Tests

  `include "prd_tb_tests.svh"

  // Run selection

  initial begin
    real watchdog_us;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 32'd1;
      foreach (test_name[i]) seed = seed * 31 + 32'(test_name[i]);
    end
    stream_random = next_random(seed ^ 32'h1111_1111);
    report_random = next_random(seed ^ 32'h2222_2222);
    host_random = next_random(seed ^ 32'h3333_3333);
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = (test_name == "ncs") ? 12000.0 : 6000.0;
    end
    $display("pangani_prd_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period_ns);

    // Watchdog
    fork
      begin
        #(watchdog_us * 1000.0);
        bench_fatal($sformatf("watchdog: %0.0f us of simulated time", watchdog_us));
      end
    join_none

    start_all();
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "framing": test_framing();
      "reset_stream": test_reset_stream();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "busy_writes": test_busy_writes();
      "noise": test_noise();
      "zero_delay": test_zero_delay();
      "roots": test_roots();
      "ncs": test_ncs();
      "backpressure": test_backpressure();
      default: bench_fatal($sformatf("unknown test %s", test_name));
    endcase

    // Drain and judge
    phase("drain");
    wait_reports(200000);
    wait_core(200);
    if (expected_reports.size() != 0) begin
      bench_error($sformatf("%0d report words never came", expected_reports.size()));
    end
    $display("%0.1f ns: %0d report words checked, %0d occasions reported", $realtime, words_checked, summaries_seen);
    finish_run();
  end

endmodule
