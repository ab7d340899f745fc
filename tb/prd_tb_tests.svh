// Testbench runs, included in pangani_prd_tb

  localparam int OCCASION_TIMEOUT = 90000;

  // Queue every occasion of the loaded case and check them all
  task automatic run_case_occasions();
    phase($sformatf("%s: %0d occasions", case_name, case_occasions));
    for (int k = 0; k < case_occasions; k++) begin
      queue_occasion(k);
    end
    wait_reports(OCCASION_TIMEOUT * case_occasions);
  endtask

  // Write ones to bits 11:8 of other addresses, which must leave the sticky bits alone
  task automatic sticky_other_writes(input logic [31:0] wanted, input string what);
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_N_CS, shadow[ADDR_N_CS] | STATUS_STICKY);
    reg_write(8'hE7, STATUS_STICKY);
    status_expect(wanted, STATUS_STICKY, {what, ", after writes of bits 11:8 to other registers"});
  endtask

  task automatic expect_sticky(input logic [31:0] wanted, input string what);
    status_expect(wanted, STATUS_STICKY, what);
    if (wanted != 0) begin
      sticky_other_writes(wanted, what);
      reg_write(ADDR_STATUS, wanted);
      status_expect(32'd0, STATUS_STICKY, {what, ", after clearing"});
    end
  endtask

  // Run the occasions of a case one at a time, each after its own register writes
  task automatic run_case_settings();
    load_occasion_settings();
    if (occ_count == 0) begin
      return;
    end
    for (int k = 0; k < case_occasions; k++) begin
      for (int i = 1; i <= occ_count; i++) begin
        if (int'(occ_mem[i][47:40]) == k) begin
          reg_write(occ_mem[i][39:32], occ_mem[i][31:0]);
        end
      end
      phase($sformatf("%s: occasion %0d with N_CS %0d, CENSOR_FACTOR %04h, DETECT_FACTOR %04h, NOISE_FLOOR %08h",
                      case_name, k, shadow[ADDR_N_CS], shadow[ADDR_CENSOR_FACTOR], shadow[ADDR_DETECT_FACTOR],
                      shadow[ADDR_NOISE_FLOOR]));
      queue_occasion(k);
      wait_reports(OCCASION_TIMEOUT);
    end
  endtask

  // Sustained workload

  task automatic test_workload();
    logic [31:0] cycles;
    int worst_cycles;
    real busy_start_ns;
    real busy_end_ns;
    real idle_start_ns;
    real idle_end_ns;

    configure_case("workload");
    if (shadow[ADDR_ROOT_COUNT] != 32'd3) begin
      bench_error("the workload case must configure three roots");
    end
    status_expect(32'h1, 32'hFFFF_FFFF, "STATUS after configure");

    phase("workload: back-to-back occasions");
    stream_gap_pct = 5;
    report_ready_pct = 90;
    worst_cycles = 0;
    busy_start_ns = 0.0;
    for (int k = 0; k < case_occasions; k++) begin
      queue_occasion(k);
    end
    for (int k = 0; k < case_occasions; k++) begin
      wait_summaries(k + 1, OCCASION_TIMEOUT);
      if (k == 0) begin
        busy_start_ns = first_occasion_end_ns;
      end
      reg_read(ADDR_OCCASION_CYCLES, cycles);
      $display("%0.1f ns: occasion %0d reported, OCCASION_CYCLES %0d, worst latency so far %0.1f ns",
               $realtime, k, cycles, worst_latency_ns);

      // A correlation takes at least 138 x 20 cycles (seven lanes)
      if (cycles < 32'(12 * 138 * 20) || cycles > 32'(worst_latency_ns / core_period_ns) + 32'd64) begin
        bench_error($sformatf("OCCASION_CYCLES %0d out of range for a three-root occasion", cycles));
      end
      if (int'(cycles) > worst_cycles) begin
        worst_cycles = int'(cycles);
      end
    end
    wait_reports(OCCASION_TIMEOUT);
    busy_end_ns = last_summary_ns;

    phase("workload: idle");
    wait_core(160);
    status_expect(32'h1, 32'hFFFF_FFFF, "STATUS when idle");
    reg_expect(ADDR_OCCASIONS, 32'(case_occasions), "OCCASIONS");
    idle_start_ns = $realtime;
    #30000.0;
    idle_end_ns = $realtime;

    phase("workload: occasion after an idle gap");
    queue_occasion(case_occasions - 1);
    wait_reports(OCCASION_TIMEOUT);

    $display("FIGURE occasion_cycles %0d", worst_cycles);
    $display("FIGURE latency_ns %0d", longint'(worst_latency_ns));
    $display("FIGURE busy_start_ns %0d", longint'(busy_start_ns));
    $display("FIGURE busy_end_ns %0d", longint'(busy_end_ns));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start_ns));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end_ns));
  endtask

  // Register map

  // Register, value written, value stored
  localparam logic [71:0] STORED_RULES [0:34] = '{
    {ADDR_ROOT_COUNT, 32'd3, 32'd3},
    {ADDR_ROOT_COUNT, 32'd0, 32'd1},
    {ADDR_ROOT_COUNT, 32'hFFFF_FFFE, 32'd2},
    {ADDR_ROOT_COUNT, 32'h0000_0104, 32'd1},
    {ADDR_ROOT_U0, 32'd138, 32'd138},
    {ADDR_ROOT_U0, 32'd139, 32'd0},
    {ADDR_ROOT_U0, 32'd255, 32'd116},
    {ADDR_ROOT_U0, 32'h0000_01C8, 32'd61},
    {ADDR_ROOT_U0, 32'd0, 32'd0},
    {ADDR_ROOT_U1, 32'd200, 32'd61},
    {ADDR_ROOT_U1, 32'd138, 32'd138},
    {ADDR_ROOT_U1, 32'hFFFF_FF8B, 32'd0},
    {ADDR_ROOT_U1, 32'd1, 32'd1},
    {ADDR_ROOT_U2, 32'd140, 32'd1},
    {ADDR_ROOT_U2, 32'd77, 32'd77},
    {ADDR_ROOT_U2, 32'hA5A5_A5FF, 32'd116},
    {ADDR_ROOT_U2, 32'd0, 32'd0},
    {ADDR_ROOT_U0, 32'd1, 32'd1},
    {ADDR_ROOT_U2, 32'd1, 32'd1},
    {ADDR_N_CS, 32'd0, 32'd2},
    {ADDR_N_CS, 32'd1, 32'd2},
    {ADDR_N_CS, 32'd15, 32'd15},
    {ADDR_N_CS, 32'h0000_0031, 32'd2},
    {ADDR_N_CS, 32'hFFFF_FFF5, 32'd5},
    {ADDR_CENSOR_FACTOR, 32'hFFFF_FFFF, 32'h0000_FFFF},
    {ADDR_CENSOR_FACTOR, 32'h1234_5678, 32'h0000_5678},
    {ADDR_DETECT_FACTOR, 32'hA5A5_0001, 32'h0000_0001},
    {ADDR_DETECT_FACTOR, 32'h0000_8000, 32'h0000_8000},
    {ADDR_NOISE_FLOOR, 32'd0, 32'd0},
    {ADDR_NOISE_FLOOR, 32'hFFFF_FFFF, 32'hFFFF_FFFF},
    {ADDR_NOISE_FLOOR, 32'h8000_0001, 32'h8000_0001},
    {ADDR_PDP_SHIFT, 32'd31, 32'd31},
    {ADDR_PDP_SHIFT, 32'hFFFF_FFE3, 32'd3},
    {ADDR_PDP_SHIFT, 32'd0, 32'd0},
    {ADDR_ROOT_COUNT, 32'd1, 32'd1}
  };

  task automatic rule_check(input logic [7:0] addr, input logic [31:0] data, input logic [31:0] wanted);
    reg_write(addr, data);
    reg_expect(addr, wanted, $sformatf("write %08h to %02h", data, addr));
    if (shadow[addr] !== wanted) begin
      bench_error($sformatf("bench register rule for %02h disagrees: %08h", addr, shadow[addr]));
    end
  endtask

  // Hold reg_req for a while after the acknowledge, which must stay high with its data
  task automatic held_access(input logic we, input logic [7:0] addr, input logic [31:0] wdata,
                             input logic [31:0] wanted, input int hold_cycles);
    logic [31:0] data;
    reg_sync();
    reg_start(we, addr, wdata);
    reg_wait_ack(1'b1);
    data = reg_rdata;
    if (!we && data !== wanted) begin
      bench_error($sformatf("held read of %02h returned %08h, expected %08h", addr, data, wanted));
    end
    for (int cycle = 0; cycle < hold_cycles; cycle++) begin
      @(negedge clk_reg);
      if (reg_ack !== 1'b1 || (!we && reg_rdata !== data)) begin
        bench_error($sformatf("request to %02h held %0d cycles: reg_ack %0d, reg_rdata %08h",
                              addr, cycle + 1, reg_ack, reg_rdata));
        break;
      end
    end
    reg_release();
    reg_wait_ack(1'b0);
  endtask

  task automatic test_registers();
    int accepted;
    logic [31:0] status;
    logic [31:0] twiddle;
    logic [7:0] unlisted [6];

    phase("registers: reset values");
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_STATUS, 32'd0, "STATUS");
    for (int a = ADDR_ROOT_COUNT; a <= ADDR_PDP_SHIFT; a++) begin
      reg_expect(8'(a), shadow[a], "reset value");
    end
    reg_expect(ADDR_OCCASIONS, 32'd0, "OCCASIONS");
    reg_expect(ADDR_OCCASION_CYCLES, 32'd0, "OCCASION_CYCLES");
    reg_expect(ADDR_CONTROL, 32'd0, "CONTROL");
    reg_expect(8'h00, 32'd0, "TWIDDLE[0]");
    reg_expect(8'h45, 32'd0, "TWIDDLE[69]");
    reg_expect(ADDR_TWIDDLE_LAST, 32'd0, "TWIDDLE[138]");
    unlisted = '{8'h8B, 8'hA0, 8'hBF, 8'hCE, 8'hE7, 8'hFF};
    foreach (unlisted[i]) begin
      reg_expect(unlisted[i], 32'd0, "unlisted address");
    end

    phase("registers: requests held after the acknowledge");
    held_access(1'b0, ADDR_ID, 32'd0, ID_VALUE, 16);
    held_access(1'b1, ADDR_ROOT_U1, 32'd93, 32'd0, 12);
    held_access(1'b0, ADDR_ROOT_U1, 32'd0, 32'd93, 20);
    held_access(1'b1, ADDR_ROOT_U1, 32'd1, 32'd0, 3);
    held_access(1'b0, ADDR_DETECT_FACTOR, 32'd0, shadow[ADDR_DETECT_FACTOR], 9);

    phase("registers: stored-value rules");
    foreach (STORED_RULES[i]) begin
      rule_check(STORED_RULES[i][71:64], STORED_RULES[i][63:32], STORED_RULES[i][31:0]);
    end

    phase("registers: writes to read-only and unlisted addresses");
    reg_write(ADDR_ID, 32'd0);
    reg_write(ADDR_OCCASIONS, 32'hFFFF_FFFF);
    reg_write(ADDR_OCCASION_CYCLES, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'h0000_00FF);
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
    end
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_OCCASIONS, 32'd0, "OCCASIONS after a write");
    reg_expect(ADDR_OCCASION_CYCLES, 32'd0, "OCCASION_CYCLES after a write");
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after a write");
    foreach (unlisted[i]) begin
      reg_expect(unlisted[i], 32'd0, "unlisted address after a write");
    end
    for (int a = ADDR_ROOT_COUNT; a <= ADDR_PDP_SHIFT; a++) begin
      reg_expect(8'(a), shadow[a], "setting after the unlisted writes");
    end

    phase("registers: roots_valid");
    configure_case("ncs2_root1");
    twiddle = 32'(case_register(8'd17));
    reg_write(ADDR_N_CS, shadow[ADDR_N_CS]);
    reg_write(ADDR_DETECT_FACTOR, shadow[ADDR_DETECT_FACTOR]);
    status_expect(32'h1, 32'hFFFF_FFFF, "roots_valid after N_CS and DETECT_FACTOR writes");
    reg_write(ADDR_ROOT_U2, 32'd77);
    status_expect(32'h0, 32'hFFFF_FFFF, "roots_valid after a ROOT_U write");
    run_configure();
    reg_write(8'd17, twiddle);
    status_expect(32'h0, 32'hFFFF_FFFF, "roots_valid after a TWIDDLE write");
    run_configure();
    reg_write(ADDR_ROOT_COUNT, shadow[ADDR_ROOT_COUNT]);
    status_expect(32'h0, 32'hFFFF_FFFF, "roots_valid after a ROOT_COUNT write");

    phase("registers: writes during a configure command");
    reg_write(ADDR_CONTROL, 32'd1);
    reg_write(ADDR_CONTROL, 32'd1);
    status_expect(32'h0000_0802, 32'h0000_0F03, "second configure command");
    reg_write(ADDR_STATUS, 32'h0000_0800);
    status_expect(32'h0000_0002, 32'h0000_0F03, "refused cleared during a configure command");
    reg_write(8'd17, 32'h0000_0000);
    status_expect(32'h0000_0802, 32'h0000_0F03, "TWIDDLE write during a configure command");
    sticky_other_writes(32'h0000_0800, "refused during a configure command");
    reg_write(ADDR_STATUS, 32'h0000_07FF);
    status_expect(32'h0000_0800, 32'h0000_0F00, "refused kept by a write of zero");
    reg_write(ADDR_STATUS, 32'h0000_0800);
    reg_write(ADDR_ROOT_U0, shadow[ADDR_ROOT_U0]);
    wait_status(ST_CONFIGURING, 1'b0, 2000);
    status_expect(32'h0, 32'hFFFF_FFFF, "configure with a ROOT_U write during it");

    // The refused TWIDDLE write must not have reached the table
    phase("registers: occasion with the case settings");
    run_configure();
    queue_occasion(0);
    wait_reports(OCCASION_TIMEOUT);
    wait_core(100);
    reg_expect(ADDR_OCCASIONS, 32'd1, "OCCASIONS");
    reg_read(ADDR_OCCASION_CYCLES, status);
    if (status < 32'(4 * 138 * 20) || status > 32'(4 * 138 * 28 + 2000)) begin
      bench_error($sformatf("OCCASION_CYCLES %0d out of range for a one-root occasion", status));
    end
    status_expect(32'h1, 32'hFFFF_FFFF, "STATUS after the occasion");
    for (int a = ADDR_ROOT_COUNT; a <= ADDR_PDP_SHIFT; a++) begin
      reg_expect(8'(a), shadow[a], "setting after the occasion");
    end

    // Beats wait in the FIFO while the command runs, and none is lost
    phase("registers: configure command while a block streams in");
    accepted = stream_accepted;
    queue_occasion(1);
    while (stream_accepted - accepted < 200) begin
      @(posedge clk_stream);
    end
    run_configure();
    wait_reports(OCCASION_TIMEOUT);
    expect_sticky(32'd0, "configure during a block");

    roots_during_configure();
  endtask

  // Stream framing errors, each followed by two good occasions

  task automatic framing_case(input string name, input logic [31:0] sticky);
    phase($sformatf("framing: %s", name));
    wait_stream_idle(20000);
    wait_core(60);
    expect_sticky(sticky, name);
    phase($sformatf("framing: two good occasions after %s", name));
    queue_occasion(0);
    queue_occasion(1);
    wait_reports(2 * OCCASION_TIMEOUT);
  endtask

  task automatic test_framing();
    configure_case("ncs2_root1");
    stream_gap_pct = 20;
    report_ready_pct = 70;

    phase("framing: good occasion first");
    queue_occasion(1);
    wait_reports(OCCASION_TIMEOUT);
    expect_sticky(32'd0, "good occasion");

    // Short block on antenna 2
    queue_block(1, 0, 0, 139, 138, -1, 0, 1'b1);
    queue_block(1, 1, 1, 139, 138, -1, 0, 1'b1);
    queue_block(1, 2, 2, 100, 99, -1, 0, 1'b1);
    framing_case("short block", 32'h0000_0100);

    // Antenna 1 block of a single beat
    queue_block(0, 0, 0, 139, 138, -1, 0, 1'b1);
    queue_block(0, 1, 1, 1, 0, -1, 0, 1'b1);
    framing_case("one-beat block", 32'h0000_0100);

    // Antenna 1 repeated
    queue_block(0, 0, 0, 139, 138, -1, 0, 1'b1);
    queue_block(0, 1, 1, 139, 138, -1, 0, 1'b1);
    queue_block(0, 2, 1, 139, 138, -1, 0, 1'b1);
    framing_case("repeated antenna", 32'h0000_0400);

    // Antenna 2 missing
    queue_block(1, 0, 0, 139, 138, -1, 0, 1'b1);
    queue_block(1, 1, 1, 139, 138, -1, 0, 1'b1);
    queue_block(1, 3, 3, 139, 138, -1, 0, 1'b1);
    framing_case("missing antenna", 32'h0000_0400);

    // Tag changes from 1 to 2 inside the block
    queue_block(0, 0, 0, 139, 138, -1, 0, 1'b1);
    queue_block(0, 1, 1, 139, 138, 70, 2, 1'b1);
    framing_case("tag change inside a block", 32'h0000_0200);

    // Antenna 3 block of 150 beats
    queue_block(1, 0, 0, 139, 138, -1, 0, 1'b1);
    queue_block(1, 1, 1, 139, 138, -1, 0, 1'b1);
    queue_block(1, 2, 2, 139, 138, -1, 0, 1'b1);
    queue_block(1, 3, 3, 150, 149, -1, 0, 1'b1);
    framing_case("long block", 32'h0000_0100);

    // Tagged 0 in mid-occasion: a new occasion, no error
    queue_block(0, 0, 0, 139, 138, -1, 0, 1'b1);
    queue_block(0, 1, 1, 139, 138, -1, 0, 1'b1);
    framing_case("new occasion after two blocks", 32'h0000_0000);

    // Stream reset at beat 60 of antenna 2
    queue_block(1, 0, 0, 139, 138, -1, 0, 1'b1);
    queue_block(1, 1, 1, 139, 138, -1, 0, 1'b1);
    queue_block(1, 2, 2, 60, -1, -1, 0, 1'b1);
    wait_stream_idle(20000);
    wait_core(7);
    stream_reset_pulse();
    framing_case("stream reset in mid-block", 32'h0000_0000);
  endtask

  // Stream reset

  task automatic stream_reset_pulse();
    #(7.3 + 0.37 * (seed % 40));
    rst_stream_n = 1'b0;
    stream_queue.delete();
    repeat (5) @(posedge clk_stream);
    #(3.1 + 0.29 * (seed % 50));
    rst_stream_n = 1'b1;
    stream_force = 1'b1;
  endtask

  // Delays of the stream reset after the edge that writes an occasion's last beat
  localparam real LAST_BEAT_RESET_NS [0:3] = '{0.0, 23.0, 61.0, 118.0};

  task automatic test_reset_stream();
    int accepted;
    configure_case("ncs2_root1");

    phase("stream reset at beat 80 of antenna 1");
    queue_block(0, 0, 0, 139, 138, -1, 0, 1'b0);
    queue_block(0, 1, 1, 81, -1, -1, 0, 1'b0);
    wait_stream_idle(20000);
    #(7.3 + 0.37 * (seed % 40));
    rst_stream_n = 1'b0;
    repeat (3) @(posedge clk_stream);

    // The rest of the block keeps working during the stream reset
    reg_expect(ADDR_ID, ID_VALUE, "ID during a stream reset");
    #3.3;
    rst_stream_n = 1'b1;
    stream_force = 1'b1;
    queue_occasion(0);
    queue_occasion(1);
    wait_reports(2 * OCCASION_TIMEOUT);
    expect_sticky(32'd0, "after the stream reset");

    phase("stream reset with an occasion active and the input stalled");
    queue_occasion(1);
    queue_block(0, 0, 0, 60, -1, -1, 0, 1'b1);
    wait_status(ST_ACTIVE, 1'b1, 400);
    accepted = stream_accepted;
    wait_core(400);
    if (!(s_axis_tvalid && !s_axis_tready)) begin
      bench_error("stream is not stalled while an occasion is active");
    end
    $display("%0.1f ns: %0d beats held in the input FIFO", $realtime, stream_accepted - accepted);
    stream_reset_pulse();
    status_expect(32'h5, 32'h0000_0F0F, "occasion kept through the stream reset");
    queue_occasion(0);
    wait_reports(2 * OCCASION_TIMEOUT);
    expect_sticky(32'd0, "after the second stream reset");

    stream_reset_while_correlating();
    phase("stream resets around the last beat of an occasion");
    for (int trial = 0; trial < 4; trial++) begin
      stream_reset_last_beat(trial, LAST_BEAT_RESET_NS[trial]);
    end
    queue_occasion(0);
    wait_reports(3 * OCCASION_TIMEOUT);
    expect_sticky(32'd0, "stream resets around the last beat");
  endtask

  // Core reset

  // Release the core reset and make a register and a stream access in the first cycle after it
  task automatic core_reset_release_with_access(input int occasion);
    logic [31:0] data;
    #(2.3 + 0.1 * real'(seed % 37));
    rst_core_n = 1'b1;
    #0.2;
    reg_edge_ns = $realtime;
    stream_force = 1'b1;
    queue_occasion(occasion);
    reg_read(ADDR_STATUS, data);
    if (data !== 32'd0) begin
      bench_error($sformatf("first access after a core reset: STATUS %08h, expected 0", data));
    end
  endtask

  task automatic check_reset_values(input string what);
    reg_expect(ADDR_ID, ID_VALUE, what);
    for (int a = ADDR_ROOT_COUNT; a <= ADDR_PDP_SHIFT; a++) begin
      reg_expect(8'(a), shadow[a], what);
    end
    reg_expect(ADDR_OCCASIONS, 32'd0, what);
    reg_expect(ADDR_OCCASION_CYCLES, 32'd0, what);
  endtask

  // Register request pending over a core reset that starts delay_ns after reg_req rises
  task automatic pending_request_trial(input int trial, input real delay_ns, input bit write);
    logic [31:0] value;
    logic [31:0] data;
    int rises;
    int late;
    int rises_at_release;
    int window_rises;
    int after_rises;
    int window_edge;
    bit pending;
    bit executed_before;
    string outcome;

    value = 32'd20 + 32'(trial);
    if (!write) begin
      reg_write(ADDR_ROOT_U0, value);
    end
    rises = reg_ack_rises;
    late = reg_ack_late_rises;
    rises_at_release = rises;
    window_edge = 0;
    pending = 1'b0;
    reg_edge_ns = -1.0;
    fork
      reg_access(write, ADDR_ROOT_U0, value, data);
      begin
        @(posedge reg_req);
        #(delay_ns);
        pending = reg_req;
        core_reset_assert();
        #(180.0 + 3.7 * (trial % 9));
        rises_at_release = reg_ack_rises;
        window_edge = reg_ack_rise_edge;
        rst_core_n = 1'b1;
      end
    join

    // Sort the acknowledges: before the reset or on its first three clk_reg
    // edges (executed before the reset), or after the reset (executed after it)
    late = reg_ack_late_rises - late;
    window_rises = rises_at_release - rises - late;
    after_rises = reg_ack_rises - rises_at_release;
    executed_before = window_rises == 1;
    if (late != 0 || window_rises + after_rises != 1) begin
      bench_error($sformatf("trial %0d: %0d acknowledges up to the third clk_reg edge of the core reset, %0d later in it (last on edge %0d), %0d after it",
                            trial, window_rises, late, reg_ack_late_edge, after_rises));
      outcome = "acknowledges out of rule";
    end else if (executed_before) begin
      outcome = (window_edge == 0) ? "acknowledged before the reset" :
                $sformatf("acknowledged on clk_reg edge %0d of the reset", window_edge);
    end else begin
      outcome = "executed after the reset";
    end

    // An access executed before the reset is lost with it; one after it stands
    if (!write && data !== (executed_before ? value : 32'd1)) begin
      bench_error($sformatf("trial %0d: read over a core reset (%s) returned %08h, expected %08h", trial, outcome,
                            data, executed_before ? value : 32'd1));
    end
    $display("%0.1f ns: trial %0d: %s, core reset %0.1f ns after reg_req, %0s, %0s", $realtime, trial,
             write ? "write" : "read", delay_ns, pending ? "request high at the reset" : "request complete", outcome);
    shadow[ADDR_ROOT_U0] = (write && !executed_before) ? value : 32'd1;
    reg_expect(ADDR_ROOT_U0, shadow[ADDR_ROOT_U0],
               $sformatf("trial %0d (core reset %0.1f ns after the request, %s)", trial, delay_ns, outcome));
  endtask

  // Register request over a core reset shorter than a clk_reg period or two, which can end before
  // the register port sees it. An acknowledge on the first three clk_reg edges after rst_core_n
  // falls reports an access executed before the reset, so a write is cleared and a read returns the
  // value from before it; a later acknowledge reports an access executed once after the reset.
  task automatic short_reset_trial(input int trial, input real delay_ns, input real width_ns, input bit write);
    logic [31:0] value;
    logic [31:0] data;
    int edges;
    int ack_edge;
    bit reset_fell;
    bit executed_before;

    value = 32'd40 + 32'(trial);
    if (!write) begin
      reg_write(ADDR_ROOT_U0, value);
    end
    edges = 0;
    ack_edge = -1;
    reset_fell = 1'b0;
    fork
      reg_access(write, ADDR_ROOT_U0, value, data);
      begin
        @(posedge reg_req);
        #(delay_ns);
        core_reset_assert();
        reset_fell = 1'b1;
        #(width_ns);
        rst_core_n = 1'b1;
      end
      begin
        @(posedge reg_ack);
        ack_edge = reset_fell ? edges : 0;
      end
      begin
        wait (reset_fell || ack_edge >= 0);
        while (ack_edge < 0) begin
          @(posedge clk_reg);
          edges++;
        end
      end
    join

    executed_before = (ack_edge >= 0 && ack_edge <= 3);
    if (!write && data !== (executed_before ? value : 32'd1)) begin
      bench_error($sformatf("short reset trial %0d: read acknowledged on clk_reg edge %0d of a %0.1f ns core reset returned %08h, expected %08h",
                            trial, ack_edge, width_ns, data, executed_before ? value : 32'd1));
    end
    $display("%0.1f ns: short reset trial %0d: %s, core reset of %0.1f ns %0.1f ns after reg_req, acknowledged on clk_reg edge %0d of it",
             $realtime, trial, write ? "write" : "read", width_ns, delay_ns, ack_edge);
    shadow[ADDR_ROOT_U0] = (write && !executed_before) ? value : 32'd1;
    reg_expect(ADDR_ROOT_U0, shadow[ADDR_ROOT_U0],
               $sformatf("short reset trial %0d (%0.1f ns core reset, acknowledged on clk_reg edge %0d of it)", trial, width_ns, ack_edge));
  endtask

  // Configure command raised on the first clk_reg edges after a short core reset falls, while the
  // register port may still take the core as ready. It is executed once after the reset, so the
  // configure runs and the refused bit, which a second execution would set, stays clear.
  task automatic short_reset_command_trial(input int trial, input real delay_ns, input real width_ns, input bit later);
    logic [31:0] unused;
    logic [31:0] status;

    @(negedge clk_reg);
    #(delay_ns);
    core_reset_assert();
    fork
      begin
        #(width_ns);
        rst_core_n = 1'b1;
      end
      begin
        if (later) begin
          @(negedge clk_reg);
        end
        reg_access(1'b1, ADDR_CONTROL, 32'd1, unused);
      end
    join
    reg_read(ADDR_STATUS, status);
    if (status[ST_REFUSED] || !(status[ST_CONFIGURING] || status[ST_ROOTS_VALID])) begin
      bench_error($sformatf("short reset command trial %0d (core reset of %0.1f ns, %0.1f ns after a falling clk_reg edge, configure raised on the %0s falling edge after it): STATUS %08h, expected the configure running once and refused clear",
                            trial, width_ns, delay_ns, later ? "second" : "first", status));
    end
    $display("%0.1f ns: short reset command trial %0d: core reset of %0.1f ns, %0.1f ns after a falling clk_reg edge, configure raised on the %0s falling edge after it, STATUS %08h",
             $realtime, trial, width_ns, delay_ns, later ? "second" : "first", status);

    // Stop the configure with a core reset, and wait until the register port sees the core back,
    // so that every trial starts alike
    core_reset_assert();
    #(150.0);
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_reg);
  endtask

  task automatic test_reset_core();
    configure_case("ncs2_root1");

    phase("core reset in mid-occasion");
    queue_occasion(0);
    wait_stream_idle(20000);
    wait_core(2500 + seed % 1000);
    status_expect(32'h5, 32'h0000_0F0F, "occasion active before the core reset");
    #(0.7 * (seed % 17) + 0.3);
    core_reset_assert();
    wait_core(20);
    core_reset_release_with_access(1);
    check_reset_values("register after a core reset");
    wait_stream_idle(20000);
    wait_core(100);
    status_expect(32'h8, 32'hFFFF_FFFF, "occasion waiting for roots after a core reset");

    // The twiddle table survives the reset
    phase("configure without the twiddle table");
    write_case_config(1'b0);
    run_configure();
    queue_occasion(0);
    wait_summaries(1, 2 * OCCASION_TIMEOUT);

    phase("core reset while a report word is stalled");
    report_stall_pending = 1000000;
    while (!(rpt_valid && !rpt_ready)) begin
      @(posedge clk_core);
      if (expected_reports.size() == 0) begin
        bench_fatal("no stalled report word to reset");
      end
    end
    wait_core(50);
    #(0.9 * (seed % 11) + 0.5);
    core_reset_assert();
    report_stall = 0;
    wait_core(13);
    core_reset_release_with_access(0);
    wait_stream_idle(20000);
    write_case_config(1'b0);
    run_configure();
    queue_occasion(1);
    wait_reports(3 * OCCASION_TIMEOUT);
    reg_expect(ADDR_OCCASIONS, 32'd2, "OCCASIONS after two occasions");

    phase("core reset with a register request pending");
    for (int trial = 0; trial < 26; trial++) begin
      pending_request_trial(trial, 8.0 * real'(trial) + 0.3 * real'(seed % 7) + 0.4, trial % 3 != 2);
    end
    check_reset_values("register after the pending-request trials");

    phase("short core reset with a register request pending");
    for (int trial = 0; trial < 32; trial++) begin
      short_reset_trial(trial, 70.0 + 2.5 * real'(trial) + 0.3 * real'(seed % 7),
                        2.0 + real'((trial * 7 + seed) % ((trial % 2 == 0) ? 72 : 40)), trial % 2 == 0);
    end
    check_reset_values("register after the short-reset trials");

    phase("configure command raised just after a short core reset");
    for (int trial = 0; trial < 32; trial++) begin
      short_reset_command_trial(trial, ((trial % 2 == 1) ? 26.0 : 1.0) + 2.7 * real'((trial / 2) % 9) + 0.1 * real'(seed % 5),
                                2.0 + real'((trial * 11 + seed) % ((trial % 2 == 1) ? 60 : 30)), trial % 2 == 1);
    end
    check_reset_values("register after the short-reset command trials");

    // test_mode only changes while every reset is released, when both inputs of each bypass are high
    phase("resets in test mode, which bypasses the reset synchronizers");
    reg_write(ADDR_ROOT_U1, 32'd77);
    reg_write(ADDR_PDP_SHIFT, 32'd9);
    test_mode = 1'b1;
    wait_core(3);
    #(0.4 * real'(seed % 23) + 1.3);
    core_reset_assert();
    #17.0;
    rst_core_n = 1'b1;
    check_reset_values("register after a core reset in test mode");
    reg_write(ADDR_ROOT_U2, 32'd55);
    reg_sync();
    #11.0;
    rst_reg_n = 1'b0;
    #9.0;
    rst_reg_n = 1'b1;
    reg_expect(ADDR_ROOT_U2, 32'd55, "register after a register-port reset in test mode");
    reg_expect(ADDR_ID, ID_VALUE, "ID after a register-port reset in test mode");

    // Leave test mode once every synchronizer has released
    repeat (4) @(posedge clk_reg);
    test_mode = 1'b0;
    wait_core(4);
    reg_expect(ADDR_ROOT_U2, 32'd55, "register after leaving test mode");

    core_reset_held_request();
    core_reset_in_block();
  endtask

  // Register-port reset

  // Pulse the register-port reset; the next access starts in the first cycle after it
  task automatic reg_port_reset(input bit drop_request, input real release_ns);
    rst_reg_n = 1'b0;
    if (drop_request) begin
      reg_req = 1'b0;
    end
    repeat (2) @(posedge clk_reg);
    #(release_ns);
    rst_reg_n = 1'b1;
    #0.2;
    reg_edge_ns = $realtime;
  endtask

  // Reset the register port delay_ns into a request, then access it in the first cycle after
  task automatic reg_reset_trial(input int trial, input real delay_ns, input bit hold_request);
    logic [7:0] addr;
    logic [7:0] next_addr;
    logic [31:0] data;
    bit write;

    write = trial % 2 == 1;
    addr = write ? ADDR_DETECT_FACTOR : ADDR_ID;
    next_addr = ADDR_ROOT_COUNT + 8'(trial % 9);
    reg_sync();
    reg_start(write, addr, shadow[ADDR_DETECT_FACTOR]);
    #(delay_ns);
    reg_port_reset(!hold_request, 11.0 + 1.3 * real'(trial));

    // A request still high is a new request
    if (hold_request) begin
      reg_finish(data);
      if (!write && data !== ID_VALUE) begin
        bench_error($sformatf("trial %0d: request held over a port reset read %08h", trial, data));
      end
    end
    reg_read(next_addr, data);
    if (data !== shadow[next_addr]) begin
      bench_error($sformatf("trial %0d: first read after a port reset of %02h gave %08h, expected %08h",
                            trial, next_addr, data, shadow[next_addr]));
    end
  endtask

  task automatic test_reset_reg();
    logic [31:0] data;
    logic [31:0] old_value;
    configure_case("ncs2_root1");

    phase("register-port resets during an occasion");
    queue_occasion(0);
    queue_occasion(1);
    wait_status(ST_ACTIVE, 1'b1, 400);
    for (int trial = 0; trial < 24; trial++) begin
      reg_reset_trial(trial, 9.0 * real'(trial) + 0.4 * real'(seed % 5) + 0.6, trial % 4 == 3);
    end
    status_expect(32'h5, 32'h0000_0F0F, "occasion active after the port resets");
    wait_reports(2 * OCCASION_TIMEOUT);

    phase("register-port reset after the acknowledge of a write");
    reg_sync();
    reg_start(1'b1, ADDR_ROOT_U2, 32'd99);
    reg_wait_ack(1'b1);
    #5.0;
    reg_port_reset(1'b1, 9.0);
    reg_expect(ADDR_ROOT_U2, 32'd99, "write acknowledged before a port reset");

    // Undecided requests: either outcome, never a third value
    phase("register-port reset while a write is in flight");
    for (int trial = 0; trial < 8; trial++) begin
      old_value = 32'd50 + 32'(trial);
      reg_write(ADDR_ROOT_U2, old_value);
      reg_sync();
      reg_start(1'b1, ADDR_ROOT_U2, old_value + 32'd40);
      #(20.0 + 13.0 * real'(trial));
      reg_port_reset(1'b1, 9.0);
      reg_read(ADDR_ROOT_U2, data);
      if (data !== old_value && data !== old_value + 32'd40) begin
        bench_error($sformatf("write cut by a port reset left %08h", data));
      end
      $display("%0.1f ns: write cut %0d ns after the request: ROOT_U2 %0d, written %0d", $realtime,
               20 + 13 * trial, data, old_value + 32'd40);
    end

    phase("occasion after the port resets");
    reg_write(ADDR_ROOT_U2, 32'(case_register(ADDR_ROOT_U2) < 0 ? 1 : case_register(ADDR_ROOT_U2)));
    run_configure();
    queue_occasion(1);
    wait_reports(OCCASION_TIMEOUT);
  endtask

  // Writes while busy

  task automatic test_busy_writes();
    int summaries;
    waiting_for_roots();
    configure_case("root1_last");

    phase("writes during an occasion");
    queue_occasion(0);
    wait_status(ST_ACTIVE, 1'b1, 400);
    reg_write(8'd17, 32'h0000_0000);
    status_expect(32'h0000_0805, 32'h0000_0F0F, "TWIDDLE write during an occasion");

    // Settings written now belong to the next occasion
    reg_write(ADDR_DETECT_FACTOR, 32'h0000_0001);
    reg_write(ADDR_N_CS, 32'd3);
    reg_write(ADDR_PDP_SHIFT, 32'd31);
    reg_write(ADDR_ROOT_COUNT, 32'd3);
    status_expect(32'h0000_0804, 32'h0000_0F0F, "ROOT_COUNT write during an occasion");
    reg_write(ADDR_STATUS, 32'h0000_0800);
    status_expect(32'h0000_0004, 32'h0000_0F0F, "refused cleared during an occasion");
    reg_write(ADDR_CONTROL, 32'd1);
    status_expect(32'h0000_0804, 32'h0000_0F0F, "configure command during an occasion");

    phase("next occasion waits for a configure command");
    queue_occasion(1);
    wait_summaries(1, OCCASION_TIMEOUT);
    wait_stream_idle(20000);
    wait_core(200);
    summaries = summaries_seen;
    status_expect(32'h0000_0808, 32'h0000_0F0F, "occasion waiting");
    wait_core(3000);
    if (summaries_seen != summaries || expected_reports.size() != exp_length[1]) begin
      bench_error("an occasion ran without valid roots");
    end
    write_case_config(1'b0);
    reg_write(ADDR_STATUS, 32'h0000_0800);
    status_expect(32'h0000_0008, 32'h0000_0F0F, "refused cleared");
    run_configure();
    wait_reports(OCCASION_TIMEOUT);
    status_expect(32'h0000_0001, 32'h0000_0F0F, "after the occasion");
  endtask

  // Cases checked against the model

  task automatic test_noise();
    configure_case("noise");
    for (int k = 0; k < 2 && k < case_occasions; k++) begin
      if (exp_length[k] != 1) begin
        bench_error($sformatf("noise case occasion %0d expects %0d words, not the summary alone", k, exp_length[k]));
      end
    end
    run_case_occasions();

    // PDP of a few LSB, where every low bit of the censoring sum moves the level
    configure_case("small_pdp");
    run_case_occasions();
  endtask

  task automatic test_zero_delay();
    configure_case("zero_delay");
    run_case_occasions();
  endtask

  task automatic test_roots();
    configure_case("roots_1_25_138");
    run_case_occasions();

    // Outputs of every lane on a rounding boundary of y
    configure_case("rounding");
    run_case_occasions();

    // Preambles built from the cyclic shift x_u((n + v*N_CS) mod 139) and a delay
    configure_case("cyclic_shift");
    run_case_occasions();
  endtask

  task automatic test_ncs();
    configure_case("ncs15_root3");
    run_case_occasions();
    configure_case("root1_last");
    run_case_occasions();
    configure_case("ncs2_root1");
    run_case_occasions();

    // At N_CS = 2 a root has 69 windows, so roots 1 and 2 lie past preamble
    // 63 and the reports are those of root 0 alone
    phase("ncs2_root1 with three roots");
    reg_write(ADDR_ROOT_COUNT, 32'd3);
    reg_write(ADDR_ROOT_U1, 32'd71);
    reg_write(ADDR_ROOT_U2, 32'd129);
    run_configure();
    queue_occasion(0);
    wait_reports(OCCASION_TIMEOUT);

    // The other N_CS values, an emptied censoring set and a saturated detection level
    configure_case("settings");
    run_case_settings();
  endtask

  // Report back-pressure

  task automatic test_backpressure();
    // The detector keeps PDP half 0 through the stall, so root 2 waits for it
    configure_case("ncs15_root3");
    phase("ncs15_root3: report stall of 60000 cycles in root 0");
    queue_occasion(0);
    report_stall_pending = 60000;
    wait_reports(OCCASION_TIMEOUT + 60000);
    wait_core(20);
    reg_expect(ADDR_OCCASION_CYCLES, 32'd65535, "OCCASION_CYCLES of an occasion held by a stall");

    configure_case("saturate");
    phase("saturate: long report stall with the next occasion queued");
    report_ready_pct = 30;
    for (int k = 0; k < case_occasions; k++) begin
      queue_occasion(k);
    end
    report_stall_pending = 6000;
    wait_summaries(1, 3 * OCCASION_TIMEOUT);
    report_stall_pending = 2500;
    wait_reports(3 * OCCASION_TIMEOUT);
    report_ready_pct = 100;
    configure_case("saturate_table");
    run_case_occasions();
    configure_case("saturate_negative");
    run_case_occasions();

    test_held_settings();
  endtask

  // Occasions and root sets

  // Wait until the input FIFO has filled and s_axis_tready stays low
  task automatic wait_stream_stalled(input int timeout_cycles);
    int quiet;
    int waited;
    int accepted;
    quiet = 0;
    waited = 0;
    accepted = stream_accepted;
    while (quiet < 40) begin
      @(posedge clk_stream);
      waited++;
      quiet = (!s_axis_tready && stream_accepted == accepted) ? quiet + 1 : 0;
      accepted = stream_accepted;
      if (waited > timeout_cycles) begin
        bench_fatal($sformatf("time-out: s_axis_tready did not stay low, %0d beats queued", stream_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_accepted(input int count, input int timeout_cycles);
    int waited;
    waited = 0;
    while (stream_accepted < count) begin
      @(posedge clk_stream);
      waited++;
      if (waited > timeout_cycles) begin
        bench_fatal($sformatf("time-out: %0d beats accepted, waiting for %0d", stream_accepted, count));
        return;
      end
    end
  endtask

  // A complete occasion waits for valid roots and holds the next one in the FIFO
  task automatic waiting_for_roots();
    int accepted;
    int held;
    int summaries;
    load_case("ncs2_root1");

    phase("waiting: occasion streamed before any configure command");
    accepted = stream_accepted;
    queue_occasion_beats(0, 1'b1);
    queue_occasion_beats(1, 1'b1);
    wait_accepted(accepted + OCCASION_BEATS, 20000);
    wait_core(100);
    status_expect(32'h8, 32'h0000_0F0F, "occasion complete before any configure command");
    wait_stream_stalled(4000);
    held = stream_accepted - accepted - OCCASION_BEATS;
    $display("%0.1f ns: %0d beats of the next occasion held in the input FIFO", $realtime, held);
    if (held != 16) begin
      bench_error($sformatf("%0d beats of the next occasion accepted while an occasion waits, expected 16", held));
    end

    // The reset discards the beats held in the FIFO, so the next occasion is sent again
    phase("waiting: stream reset while the occasion waits");
    stream_reset_at(5.3 + 0.41 * real'(seed % 30), 4);
    wait_core(40);
    status_expect(32'h8, 32'h0000_0F0F, "waiting occasion kept through a stream reset");
    queue_occasion_beats(1, 1'b1);
    wait_stream_stalled(4000);
    accepted = stream_accepted;

    phase("waiting: table writes and a configure command while the occasion waits");
    write_case_config(1'b1);
    status_expect(32'h8, 32'h0000_0F0F, "table and root writes while an occasion waits");
    if (stream_accepted != accepted) begin
      bench_error("beats accepted while the occasion waits for a configure command");
    end
    run_configure();
    expect_occasion(0);
    expect_occasion(1);
    wait_reports(2 * OCCASION_TIMEOUT);
    expect_sticky(32'd0, "occasion that waited for roots");

    phase("waiting: ROOT_U write while antenna 2 streams in");
    accepted = stream_accepted;
    queue_occasion_beats(1, 1'b1);
    wait_accepted(accepted + 2 * BLOCK_BEATS + 40, 20000);
    reg_write(ADDR_ROOT_U0, shadow[ADDR_ROOT_U0]);
    if (stream_accepted - accepted >= 3 * BLOCK_BEATS) begin
      bench_error("the ROOT_U write came after the block of antenna 2");
    end
    wait_stream_idle(20000);
    wait_core(100);
    status_expect(32'h8, 32'h0000_0F0F, "occasion complete after a ROOT_U write in antenna 2");
    summaries = summaries_seen;
    wait_core(3000);
    if (summaries_seen != summaries) begin
      bench_error("an occasion ran after its roots were cleared");
    end
    run_configure();
    expect_occasion(1);
    wait_reports(OCCASION_TIMEOUT);
  endtask

  // Root writes during a configure command leave the roots invalid until the next command
  task automatic roots_during_configure();
    load_case("ncs15_root3");

    phase("roots: ROOT_COUNT raised and ROOT_U written during a configure command");
    write_case_config(1'b1);
    reg_write(ADDR_ROOT_COUNT, 32'd1);
    reg_write(ADDR_ROOT_U0, 32'd50);
    reg_write(ADDR_CONTROL, 32'd1);
    reg_write(ADDR_ROOT_COUNT, 32'd3);
    reg_write(ADDR_ROOT_U0, 32'(case_register(ADDR_ROOT_U0)));
    status_expect(32'h2, 32'h0000_0F0F, "ROOT_COUNT and ROOT_U writes during a configure command");
    reg_expect(ADDR_ROOT_COUNT, 32'd3, "ROOT_COUNT written during a configure command");
    reg_expect(ADDR_ROOT_U0, shadow[ADDR_ROOT_U0], "ROOT_U0 written during a configure command");
    wait_status(ST_CONFIGURING, 1'b0, 2000);
    status_expect(32'h0, 32'h0000_0F0F, "configure command with root writes during it");

    // An occasion must wait rather than run on the spectrum of u = 50
    queue_occasion_beats(0, 1'b1);
    wait_stream_idle(20000);
    wait_core(3000);
    status_expect(32'h8, 32'h0000_0F0F, "occasion after a configure command with root writes");

    phase("roots: second configure command with three roots");
    run_configure();
    expect_occasion(0);
    wait_reports(OCCASION_TIMEOUT);
    expect_sticky(32'd0, "roots written during a configure command");
  endtask

  // Stream and core resets against occasions

  task automatic stream_reset_at(input real delay_ns, input int cycles);
    #(delay_ns);
    rst_stream_n = 1'b0;
    stream_queue.delete();
    repeat (cycles) @(posedge clk_stream);
    #(3.1 + 0.29 * (seed % 50));
    rst_stream_n = 1'b1;
    stream_force = 1'b1;
  endtask

  task automatic stream_reset_while_correlating();
    phase("stream resets at several core phases while an occasion correlates");
    queue_occasion(1);
    queue_block(0, 0, 0, 60, -1, -1, 0, 1'b1);
    wait_status(ST_ACTIVE, 1'b1, 400);
    for (int trial = 0; trial < 4; trial++) begin
      wait_core(600);
      @(posedge clk_core);
      stream_reset_at(0.2 + 3.1 * real'(trial), 2 + trial);
      status_expect(32'h5, 32'h0000_0F0F, $sformatf("occasion kept through stream reset %0d", trial));
      if (trial < 3) begin
        queue_block(0, 0, 0, 60 - 10 * trial, -1, -1, 0, 1'b1);
      end
    end
    queue_occasion(0);
    wait_reports(2 * OCCASION_TIMEOUT);
    expect_sticky(32'd0, "stream resets while correlating");
  endtask

  // Stream reset delay_ns after the clk_stream edge that writes an occasion's last beat
  task automatic stream_reset_last_beat(input int trial, input real delay_ns);
    logic [31:0] status;
    int occasion;
    bit kept;
    occasion = trial % 2;
    queue_occasion_beats(occasion, 1'b0);
    do begin
      @(posedge clk_stream);
    end while (!(s_axis_tvalid && s_axis_tready && s_axis_tlast && s_axis_tuser == 2'd3));
    stream_reset_at(delay_ns, 3 + trial % 3);
    wait_core(40);
    reg_read(ADDR_STATUS, status);
    kept = status[ST_ACTIVE] || status[ST_WAITING];
    $display("%0.1f ns: stream reset %0.1f ns after the last beat: occasion %s (STATUS %08h)", $realtime,
             delay_ns, kept ? "kept" : "discarded", status);
    if ((status & 32'h0000_0F00) != 32'd0) begin
      bench_error($sformatf("stream reset %0.1f ns after the last beat: STATUS %08h", delay_ns, status));
    end
    if (kept) begin
      expect_occasion(occasion);
    end
  endtask

  // Core reset while antenna 1 streams in; the rest of the occasion is out of order
  task automatic core_reset_in_block();
    int accepted;
    phase("core reset while antenna 1 streams in");
    accepted = stream_accepted;
    queue_occasion_beats(0, 1'b0);
    wait_accepted(accepted + BLOCK_BEATS + 70, 20000);
    #(1.7 + 0.6 * real'(seed % 13));
    core_reset_assert();
    #100.0;
    rst_core_n = 1'b1;
    wait_stream_idle(20000);
    wait_core(60);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a core reset in mid-block");
    expect_sticky(32'h0000_0400, "blocks after a core reset in mid-block");

    phase("occasion after a core reset in mid-block");
    write_case_config(1'b0);
    run_configure();
    queue_occasion(1);
    wait_reports(OCCASION_TIMEOUT);
  endtask

  // Core reset of 100 ns after the acknowledge of a write whose request stays high
  task automatic core_reset_acknowledged(input logic [7:0] addr, input logic [31:0] value);
    int rises;
    bit fell;
    reg_sync();
    reg_start(1'b1, addr, value);
    reg_wait_ack(1'b1);
    rises = reg_ack_rises;
    #(3.0 + 0.7 * real'(seed % 9));
    core_reset_assert();
    fell = 1'b0;
    for (int step = 0; step < 100 && !fell; step++) begin
      #1.0;
      fell = reg_ack !== 1'b1;
    end
    rst_core_n = 1'b1;
    for (int cycle = 0; cycle < 6 && !fell; cycle++) begin
      @(negedge clk_reg);
      fell = reg_ack !== 1'b1;
    end
    if (fell) begin
      bench_error($sformatf("write to %02h: reg_ack fell across a core reset while reg_req was high", addr));
      reg_wait_ack(1'b1);
    end
    reg_sync();
    reg_release();
    reg_wait_ack(1'b0);
    if (reg_ack_rises != rises) begin
      bench_error($sformatf("write to %02h: %0d more acknowledges after a core reset", addr, reg_ack_rises - rises));
    end
  endtask

  task automatic core_reset_held_request();
    logic [31:0] data;
    int rises;

    phase("core reset after the acknowledge of a write, request held");
    core_reset_acknowledged(ADDR_N_CS, 32'd15);
    reg_expect(ADDR_N_CS, 32'd2, "N_CS after a core reset that followed its acknowledged write");
    core_reset_acknowledged(ADDR_CONTROL, 32'd1);
    wait_core(20);
    status_expect(32'h0, 32'hFFFF_FFFF, "configure command acknowledged before a core reset");

    phase("requests raised during a core reset");
    core_reset_assert();
    wait_core(3);
    rises = reg_ack_rises;
    reg_sync();
    reg_start(1'b1, ADDR_CONTROL, 32'd1);
    #120.0;
    rst_core_n = 1'b1;
    reg_finish(data);
    if (reg_ack_rises != rises + 1) begin
      bench_error($sformatf("configure command raised during a core reset: %0d acknowledges", reg_ack_rises - rises));
    end
    status_expect(32'h2, 32'h0000_0F02, "configure command raised during a core reset");
    wait_status(ST_CONFIGURING, 1'b0, 2000);
    status_expect(32'h1, 32'hFFFF_FFFF, "after the configure command raised during a core reset");

    core_reset_assert();
    wait_core(5);
    rises = reg_ack_rises;
    reg_sync();
    reg_start(1'b1, ADDR_N_CS, 32'd9);
    #90.0;
    rst_core_n = 1'b1;
    reg_finish(data);
    shadow[ADDR_N_CS] = 32'd9;
    if (reg_ack_rises != rises + 1) begin
      bench_error($sformatf("write raised during a core reset: %0d acknowledges", reg_ack_rises - rises));
    end
    reg_expect(ADDR_N_CS, 32'd9, "N_CS written during a core reset");
  endtask

  // Settings of the next occasion written while the reports of the previous one are held
  task automatic held_settings_trial(input int hold_from);
    int words;
    int waited;
    phase($sformatf("held_settings: rpt_ready held from report word %0d of occasion A", hold_from));
    for (int i = 1; i <= occ_count; i++) begin
      if (occ_mem[i][47:40] == 8'd0) begin
        reg_write(occ_mem[i][39:32], occ_mem[i][31:0]);
      end
    end
    words = words_checked;
    report_hold = (hold_from == 0);
    queue_occasion(0);
    while (words_checked < words + hold_from) begin
      @(posedge clk_core);
    end
    report_hold = 1'b1;
    waited = 0;
    while (!(rpt_valid && !rpt_ready)) begin
      @(posedge clk_core);
      waited++;
      if (waited > OCCASION_TIMEOUT) begin
        bench_fatal("held_settings: no report word of occasion A to hold");
        return;
      end
    end

    // Occasion B streams in and its settings are written while A is held
    queue_occasion_beats(1, 1'b1);
    wait_stream_idle(20000);
    for (int i = 1; i <= occ_count; i++) begin
      if (occ_mem[i][47:40] == 8'd1) begin
        reg_write(occ_mem[i][39:32], occ_mem[i][31:0]);
      end
    end
    wait_core(4000);
    status_expect(32'h5, 32'h0000_0F0D, "occasion A held on its reports");
    if (words_checked != words + hold_from) begin
      bench_error("a report word of occasion A passed while rpt_ready was held");
    end
    report_hold = 1'b0;
    expect_occasion(1);
    wait_reports(3 * OCCASION_TIMEOUT);
  endtask

  task automatic test_held_settings();
    configure_case("held_settings");
    load_occasion_settings();
    held_settings_trial(1);
    held_settings_trial(0);
  endtask
