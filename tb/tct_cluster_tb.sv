`timescale 1ns / 1ps

module tct_cluster_tb;
  import tct_model_pkg::*;

  // clocks and resets
  real clk_half_ns;
  real pclk_half_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  real period_ns;

  initial begin
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    clk_half_ns = period_ns / 2.0;
    pclk_half_ns = 5.015;
    clk = 1'b0;
    pclk = 1'b0;
    forever #(clk_half_ns) clk = ~clk;
  end

  bit pclk_stopped = 0;

  // pclk drifts against clk, so the crossing sees every phase
  initial begin
    #0.237;
    forever #(pclk_half_ns) pclk = pclk_stopped ? 1'b0 : ~pclk;
  end

  // dut
  logic op_valid;
  logic op_head;
  logic [255:0] op_data;
  wire op_ready;
  wire res_valid;
  logic res_ready;
  wire [255:0] res_data;
  wire [2:0] res_tile;
  wire [7:0] res_tag;
  wire res_last;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic test_mode;
  logic scan_en;
  logic mbist_mode;
  logic [51:0] scan_in;
  wire [51:0] scan_out;

  tct_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .op_valid    (op_valid),
    .op_ready    (op_ready),
    .op_head     (op_head),
    .op_data     (op_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_tile    (res_tile),
    .res_tag     (res_tag),
    .res_last    (res_last),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .mbist_mode  (mbist_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // bench state; loop bounds are variables so that the simulator does not unroll the loops
  int tile_count = TILES;
  int poll_count = 20;
  int short_lines = 50;
  int cut_attempts = 4;
  bit columns_shown = 0;
  string test_name;
  int failures;
  longint cycle;
  longint cycle_limit;
  int columns;
  int step_min_cycles;
  cluster_model model;
  stream_builder builder;
  bit driver_gaps;
  int ready_mode;
  int ready_percent;
  bit in_reset;

  function automatic void fail(string message);
    failures++;
    $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  initial begin
    failures = 0;
    cycle = 0;
    cycle_limit = 200000;
    columns = 4;
    step_min_cycles = 8192;
    driver_gaps = 0;
    ready_mode = 0;
    ready_percent = 100;
    in_reset = 1;
    op_valid = 1'b0;
    op_head = 1'b0;
    op_data = '0;
    res_ready = 1'b1;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    mbist_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    tct_fault_pkg::fault_macro = -1;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // watchdog
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles", cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // operand port driver and port-side credit bounds
  longint read_start_bound[TILES];
  longint set_free_bound[TILES][2];
  longint load_bound;
  bit load_first_pending;
  int load_payload_left;
  longint lines_taken;

  task automatic clear_bounds();
    for (int t = 0; t < tile_count; t++) begin
      read_start_bound[t] = 0;
      set_free_bound[t][0] = 0;
      set_free_bound[t][1] = 0;
    end
    load_bound = 0;
    load_first_pending = 0;
    load_payload_left = 0;
  endtask

  initial begin
    clear_bounds();
    lines_taken = 0;
  end

  function automatic bit header_is_wellformed(line_t header);
    return !model.malformed(header);
  endfunction

  task automatic note_taken(bit head, line_t data);
    lines_taken++;
    if (head) begin
      load_payload_left = 0;
      load_first_pending = 0;
      if (header_is_wellformed(data)) begin
        case (int'(data[3:0]))
          OPC_STEP: begin
            for (int t = 0; t < tile_count; t++)
              if (data[4+t]) begin
                longint start;
                start = (cycle > read_start_bound[t] + step_min_cycles) ? cycle : read_start_bound[t] + step_min_cycles;
                if (read_start_bound[t] == 0) start = cycle;
                read_start_bound[t] = start;
                if (start + step_min_cycles > set_free_bound[t][data[14]])
                  set_free_bound[t][data[14]] = start + step_min_cycles;
              end
          end
          OPC_LOAD: begin
            load_bound = 0;
            for (int t = 0; t < tile_count; t++)
              if (data[4+t] && set_free_bound[t][data[14]] > load_bound) load_bound = set_free_bound[t][data[14]];
            load_first_pending = 1;
            load_payload_left = (data[13:12] == 2'd2) ? LINES_EXP : LINES_AB;
          end
          default: ;
        endcase
      end
    end else if (load_payload_left > 0) begin
      if (load_first_pending && cycle < load_bound)
        fail($sformatf("load payload taken at cycle %0d, before the set can be free (cycle %0d)", cycle, load_bound));
      load_first_pending = 0;
      load_payload_left--;
    end
  endtask

  always @(posedge clk) begin
    bit taken;
    taken = op_valid && op_ready;
    if (taken) begin
      if (builder.lines.size() == 0) fail("line taken with an empty queue");
      else begin
        note_taken(op_head, op_data);
        void'(builder.lines.pop_front());
      end
    end
    if (in_reset) begin
      op_valid <= 1'b0;
    end else if (op_valid && !taken) begin
      op_valid <= 1'b1;
    end else if (builder.lines.size() > 0 && !(driver_gaps && $urandom_range(3, 0) == 0)) begin
      op_valid <= 1'b1;
      op_head <= builder.lines[0].head;
      op_data <= builder.lines[0].data;
    end else begin
      op_valid <= 1'b0;
      op_head <= 1'b0;
      op_data <= {8{$urandom()}};
    end
  end

  // result port: ordering, holding and reset gating
  longint first_beat_cycle[TILES][$];
  int beat_index[TILES];
  int beats_seen;

  initial begin
    for (int t = 0; t < tile_count; t++) beat_index[t] = 0;
    beats_seen = 0;
  end

  // column round robin, checked while the port is slow enough that every buffer refills between turns
  localparam int RESULT_COLUMNS = 3;
  int slow_ready_interval = 12;
  bit rotation_check;
  longint rotation_beats;
  longint column_turn[TILES];

  task automatic start_rotation_check();
    rotation_beats = 0;
    for (int t = 0; t < tile_count; t++) column_turn[t] = -1;
    rotation_check = 1;
  endtask

  initial rotation_check = 0;

  function automatic void check_rotation(int t);
    if (column_turn[t] >= 0)
      for (int u = t % RESULT_COLUMNS; u < tile_count; u += RESULT_COLUMNS)
        if (u != t && model.tiles[u].beats.size() != 0 && column_turn[u] < column_turn[t])
          fail($sformatf("tile %0d served twice while tile %0d of its column waited", t, u));
    column_turn[t] = rotation_beats++;
  endfunction

  // control outputs known once reset has acted
  int core_settled;
  int apb_settled;

  initial begin
    core_settled = 0;
    apb_settled = 0;
  end

  always @(posedge clk) begin
    core_settled = rst_n ? core_settled + 1 : 0;
    if (core_settled > 10) begin
      if ($isunknown({op_ready, res_valid})) fail("op_ready or res_valid unknown");
      else if (res_valid && $isunknown({res_tile, res_tag, res_last})) fail("result sideband unknown");
    end
  end

  always @(posedge pclk) begin
    apb_settled = presetn ? apb_settled + 1 : 0;
    if (apb_settled > 10 && core_settled > 10) begin
      if ($isunknown(apb_pready)) fail("apb_pready unknown");
      else if (apb_pready && $isunknown(apb_pslverr)) fail("apb_pslverr unknown");
      else if (apb_pready && !apb_pwrite && $isunknown(apb_prdata)) fail("apb_prdata unknown");
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (res_valid && res_ready) begin
        int t;
        t = int'(res_tile);
        beats_seen++;
        if ($isunknown(res_tile)) fail("res_tile unknown");
        else if (model.tiles[t].beats.size() == 0) fail($sformatf("unexpected beat from tile %0d", t));
        else begin
          beat_t expected;
          expected = model.tiles[t].beats.pop_front();
          if (rotation_check) check_rotation(t);
          if (beat_index[t] == 0) first_beat_cycle[t].push_back(cycle);
          if (res_tag !== expected.tag || res_last !== expected.last)
            fail($sformatf("tile %0d beat %0d: tag %h last %b, expected %h %b", t, beat_index[t], res_tag, res_last,
                           expected.tag, expected.last));
          if (expected.known && res_data !== expected.data) begin
            fail($sformatf("tile %0d beat %0d (tag %h) data mismatch", t, beat_index[t], expected.tag));
            for (int w = 0; w < 4; w++)
              if (res_data[64*w +: 64] !== expected.data[64*w +: 64])
                $display("  element %0d: got %h expected %h", w, res_data[64*w +: 64], expected.data[64*w +: 64]);
          end
          beat_index[t] = expected.last ? 0 : beat_index[t] + 1;
        end
      end
    end
    case (ready_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= ($urandom_range(99, 0) < ready_percent);
      2: res_ready <= 1'b0;
      4: res_ready <= (cycle % slow_ready_interval == 0);
      default: res_ready <= ($urandom_range(15, 0) != 0);
    endcase
  end

  // handshake rules at the ports
  assert property (@(posedge clk) !rst_n |-> !op_ready && !res_valid)
    else fail("op_ready or res_valid high while rst_n is asserted");

  assert property (@(posedge clk) disable iff (!rst_n) op_valid && op_ready && op_head |=> !op_ready)
    else fail("op_ready high in the cycle after a header was taken");

  assert property (@(posedge clk) disable iff (!rst_n)
                   res_valid && !res_ready |=> res_valid && $stable(res_data) && $stable(res_tile) && $stable(res_tag)
                                               && $stable(res_last))
    else fail("result beat dropped or changed before it was taken");

  assert property (@(posedge pclk) !presetn |-> !apb_pready)
    else fail("apb_pready high while presetn is asserted");

  // in test mode the slave runs on clk, and so does the bench's access
  assert property (@(posedge pclk) disable iff (!presetn || test_mode) apb_psel && apb_penable && !apb_pready |=> apb_psel)
    else fail("apb access dropped by the bench");

  assert property (@(posedge clk) disable iff (!presetn || !test_mode) apb_psel && apb_penable && !apb_pready |=> apb_psel)
    else fail("apb access dropped by the bench in test mode");

  // stream helpers
  line_t lines_scratch[LINES_AB];

  function automatic bit results_pending();
    for (int t = 0; t < tile_count; t++)
      if (model.tiles[t].beats.size() != 0) return 1;
    return 0;
  endfunction

  task automatic wait_idle(longint limit);
    longint start;
    start = cycle;
    while ((builder.lines.size() != 0 || results_pending()) && cycle - start < limit) @(posedge clk);
    if (builder.lines.size() != 0 || results_pending()) begin
      fail($sformatf("not idle after %0d cycles: %0d lines waiting", limit, builder.lines.size()));
      for (int t = 0; t < tile_count; t++)
        if (model.tiles[t].beats.size() != 0) $display("  tile %0d: %0d beats missing", t, model.tiles[t].beats.size());
    end
    repeat (40) @(posedge clk);
  endtask

  // apb master: one access at a time, requested by the tasks below
  bit apb_abandon;
  bit apb_pending;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_reply_data;
  bit apb_reply_error;
  bit apb_reply_done;
  int apb_phase;
  int apb_waited;
  int apb_longest_wait;
  int apb_select_cycles;
  int apb_reply_cycles;
  int apb_idle_cycles;
  int apb_start_idle;
  int apb_reply_idle;

  // an access with the core out of reset keeps apb_psel high for the setup cycle and four access cycles
  localparam int APB_ACCESS_CYCLES = 5;

  initial begin
    apb_abandon = 0;
    apb_pending = 0;
    apb_phase = 0;
    apb_waited = 0;
    apb_longest_wait = 0;
    apb_select_cycles = 0;
    apb_reply_cycles = 0;
    apb_idle_cycles = 100;
    apb_start_idle = 100;
    apb_reply_idle = 100;
  end

  always @(posedge pclk) begin
    if (apb_psel) apb_select_cycles++;
    else if (apb_idle_cycles < 100) apb_idle_cycles++;
    case (apb_phase)
      0: begin
        if (apb_pending && presetn) begin
          apb_select_cycles = 0;
          apb_start_idle = (apb_settled > 10) ? apb_idle_cycles : 0;
          apb_psel <= 1'b1;
          apb_penable <= 1'b0;
          apb_pwrite <= apb_request_write;
          apb_paddr <= apb_request_address;
          apb_pwdata <= apb_request_data;
          apb_phase = 1;
        end
      end
      1: begin
        apb_penable <= 1'b1;
        apb_waited = 0;
        apb_phase = 2;
      end
      default: begin
        if (apb_pready) begin
          if (apb_waited > apb_longest_wait) apb_longest_wait = apb_waited;
          apb_reply_done = 1;
          apb_reply_cycles = apb_select_cycles;
          apb_reply_idle = apb_start_idle;
          apb_idle_cycles = 0;
          apb_reply_data = apb_prdata;
          apb_reply_error = apb_pslverr;
        end else if (apb_abandon || !presetn) begin
          apb_reply_done = 0;
        end else if (++apb_waited > 100) begin
          fail($sformatf("apb access to %h not answered in 100 cycles", apb_request_address));
          apb_reply_done = 0;
        end
        if (apb_pready || apb_abandon || !presetn || apb_waited > 100) begin
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          apb_pwdata <= {$urandom()};
          apb_pending = 0;
          apb_phase = 0;
        end
      end
    endcase
  end

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                            output bit error, output bit done);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_reply_done = 0;
    apb_reply_error = 0;
    apb_reply_data = '0;
    apb_pending = 1;
    wait (apb_pending == 0);
    read_data = apb_reply_data;
    error = apb_reply_error;
    done = apb_reply_done;
  endtask

  // never shorter than the crossing, and exactly that long once the slave has been idle for two cycles and out
  // of reset for ten
  function automatic bit apb_length_expected();
    if (apb_reply_cycles < APB_ACCESS_CYCLES) return 0;
    return apb_reply_idle < 2 || apb_reply_cycles == APB_ACCESS_CYCLES;
  endfunction

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    bit done;
    apb_access(1, address, data, ignored, error, done);
    if (done && error) fail($sformatf("apb write to %h ended with pslverr", address));
    else if (done && !apb_length_expected())
      fail($sformatf("apb write to %h took %0d pclk cycles", address, apb_reply_cycles));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit done;
    apb_access(0, address, 0, data, error, done);
    if (done && error) fail($sformatf("apb read of %h ended with pslverr", address));
    else if (done && !apb_length_expected())
      fail($sformatf("apb read of %h took %0d pclk cycles", address, apb_reply_cycles));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] care);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & care) !== (expected & care))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, care));
  endtask

  task automatic check_errors();
    expect_register(ADDR_ERROR, model.error_register(), 32'h0000_ff07);
  endtask

  task automatic clear_errors(logic [31:0] value);
    apb_write(ADDR_ERROR, value);
    model.clear_errors(value);
  endtask

  task automatic expect_quiet();
    expect_register(ADDR_STATUS, 32'h0000_0100, 32'h0000_01ff);
    for (int t = 0; t < tile_count; t++)
      expect_register(ADDR_TILE_STATE + 12'(4 * t), 32'h0000_0004, 32'h0000_03ff);
  endtask

  // reset sequences
  task automatic start_up();
    repeat (5) @(posedge pclk);
    #(0.31);
    presetn = 1'b1;
    repeat (3) @(posedge clk);
    #(0.4 * clk_half_ns);
    rst_n = 1'b1;
    in_reset = 0;
    repeat (20) @(posedge clk);
  endtask

  task automatic read_id();
    logic [31:0] id;
    apb_read(ADDR_ID, id);
    if (id[31:8] !== 24'h7C7A01 || id[7:4] !== 4'd8 || id[3:0] < 4'd3 || id[3:0] > 4'd5)
      fail($sformatf("ID reads %h", id));
    columns = int'(id[3:0]);
    if (columns < 3 || columns > 5) columns = 4;
    step_min_cycles = 16 * ((32 + columns - 1) / columns) * 64;
    if (!columns_shown) $display("FIGURE array_columns %0d", columns);
    columns_shown = 1;
  endtask

  // core reset between clock edges; nothing may be taken or offered from that instant
  task automatic assert_core_reset();
    @(posedge clk);
    #(0.6 * clk_half_ns);
    rst_n = 1'b0;
    #(0.05);
    if (op_ready !== 1'b0) fail("op_ready not low at once after rst_n fell");
    if (res_valid !== 1'b0) fail("res_valid not low at once after rst_n fell");
    in_reset = 1;
    builder.lines.delete();
    model.reset();
    clear_bounds();
    for (int t = 0; t < tile_count; t++) beat_index[t] = 0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(0.3 * clk_half_ns);
    rst_n = 1'b1;
    in_reset = 0;
  endtask

  // run: sustained workload
  task automatic run_workload();
    int iterations;
    longint step_cycles;
    longint worst;
    longint limit;
    iterations = 5;
    read_id();
    for (int t = 0; t < tile_count; t++) builder.load_set(8'(1 << t), 0, LAYOUT_K, 0, LAYOUT_O, 0, t > 0, 3);
    for (int n = 0; n < iterations; n++) begin
      builder.step(8'hff, n % 2, n % 3 == 2, 4);
      builder.drain(8'hff, 8'(8'h40 + n));
      if (n < iterations - 1)
        for (int t = 0; t < tile_count; t++)
          builder.load_set(8'(1 << t), (n + 1) % 2, (t + n) % 2, n % 2, (t + n + 1) % 2, t % 2, 1, 3);
    end
    while (beats_seen == 0) @(posedge clk);
    expect_register(ADDR_STATUS, 32'h0000_00ff, 32'h0000_00ff);
    for (int t = 0; t < tile_count; t++) begin
      logic [31:0] state;
      apb_read(ADDR_TILE_STATE + 12'(4 * t), state);
      if (!state[9] || state[2:0] > 3'd4 || state[5:3] > 3'd4 || state[8:6] > 3'd4)
        fail($sformatf("tile %0d state %h while it steps", t, state));
    end
    wait_idle(100000);
    worst = 0;
    for (int t = 0; t < tile_count; t++) begin
      if (first_beat_cycle[t].size() != iterations) begin
        fail($sformatf("tile %0d: %0d drains seen", t, first_beat_cycle[t].size()));
        continue;
      end
      step_cycles = (first_beat_cycle[t][iterations - 1] - first_beat_cycle[t][1]) / (iterations - 2);
      if (step_cycles > worst) worst = step_cycles;
    end
    $display("FIGURE step_cycles %0d", worst);
    if (first_beat_cycle[0].size() == iterations) begin
      $display("FIGURE steady_start_ns %0d", longint'(real'(first_beat_cycle[0][1]) * period_ns));
      $display("FIGURE steady_end_ns %0d", longint'(real'(first_beat_cycle[0][iterations - 1]) * period_ns));
    end
    limit = 9000 * 4 / columns;
    if (worst > limit) fail($sformatf("step takes %0d cycles, limit %0d", worst, limit));
    check_errors();
    expect_quiet();
  endtask

  // run: set hazards, layouts, permutations and directions
  task automatic run_hazards();
    operand_t x;
    perm_t perm;
    logic [7:0] exp_a[ROWS];
    logic [7:0] exp_b[ROWS];
    read_id();
    driver_gaps = 1;
    ready_mode = 1;
    ready_percent = 70;
    for (int t = 0; t < tile_count; t++) begin
      builder.load_set(8'(1 << t), 0, t % 2, (t / 2) % 2, (t / 4) % 2, ((t / 2) + t) % 2, t > 0, 2);
      builder.load_set(8'(1 << t), 1, 1 - t % 2, 1 - (t / 2) % 2, 1 - (t / 4) % 2, t % 2, 1, 2);
    end
    builder.step(8'hff, 0, 0, 3);
    builder.drain(8'hff, 8'h01);
    builder.step(8'hff, 1, 1, 3);
    builder.drain(8'hff, 8'h02);
    builder.step(8'hff, 0, 1, 3);
    builder.drain(8'hff, 8'h03);

    // the exponent load must wait for both steps on set 0
    for (int t = 0; t < tile_count; t++) begin
      random_exponents(exp_a, exp_b, 2);
      builder.load_exponents(8'(1 << t), 0, exp_a, exp_b);
    end
    for (int t = 0; t < tile_count; t++) begin
      random_operand(x, 128);
      random_perm(perm);
      builder.load_operand(8'(1 << t), OPERAND_A, 0, (t + 1) % 2, t % 2, perm, x);
    end
    builder.step(8'hff, 0, 1, 3);
    builder.drain(8'hff, 8'h04);
    wait_idle(100000);
    check_errors();
    expect_quiet();
  endtask

  // run: router error handling, e_out mismatch and registers
  task automatic run_errors();
    operand_t x;
    perm_t perm;
    logic [7:0] exp_a[ROWS];
    logic [7:0] exp_b[ROWS];
    line_t header;
    line_t exp_lines[LINES_EXP];
    logic [31:0] value;
    bit error;
    bit done;
    identity_perm(perm);
    read_id();

    // registers
    expect_register(ADDR_CONTROL, 32'h1, 32'hffff_ffff);
    expect_register(ADDR_ERROR, 32'h0, 32'hffff_ffff);
    expect_register(ADDR_MBIST, 32'h0, 32'h7);
    expect_quiet();
    apb_access(1, ADDR_ID, 32'h0, value, error, done);
    read_id();
    apb_access(0, 12'h040, 0, value, error, done);
    if (!done || !error || value !== 32'h0) fail($sformatf("unmapped read: %h pslverr %b", value, error));
    apb_access(0, 12'hffc, 0, value, error, done);
    if (!done || !error || value !== 32'h0) fail($sformatf("unmapped read: %h pslverr %b", value, error));

    // enable low holds the port
    apb_write(ADDR_CONTROL, 32'h0);
    expect_register(ADDR_CONTROL, 32'h0, 32'h1);
    builder.push(1, nop_header(8'h00));
    repeat (200) @(posedge clk);
    if (builder.lines.size() != 1) fail("a line was taken with CONTROL.enable low");
    apb_write(ADDR_CONTROL, 32'h1);
    wait_idle(1000);

    // shared set 0, tile-specific set 1
    builder.load_set(8'hff, 0, LAYOUT_K, 0, LAYOUT_O, 0, 1, 3);
    check_errors();

    // malformed headers and their payload
    header = step_header(8'hff, 1, 0, 0);
    header[3:0] = 4'd9;
    builder.push(1, header);
    builder.push(0, step_header(8'hff, 0, 0, 0));
    builder.push(0, drain_header(8'hff, 8'hee));
    builder.push(0, '1);
    builder.push(1, step_header(8'h00, 0, 0, 0));
    builder.push(0, drain_header(8'hff, 8'hed));
    header = load_header(8'h01, OPERAND_A, 0, 0, 0, perm);
    header[13:12] = 2'd3;
    builder.push(1, header);
    builder.random_lines(LINES_AB);
    random_operand(x, 128);
    identity_perm(perm);
    encode_operand(x, LAYOUT_K, 0, perm, lines_scratch);
    header = load_header(8'h02, OPERAND_A, 0, LAYOUT_K, 0, perm);
    header[19 +: 3] = 3'd1;
    builder.push(1, header);
    builder.push_lines(lines_scratch, LINES_AB);
    header = load_header(8'h08, OPERAND_B, 0, LAYOUT_O, 0, perm);
    header[19+3*6 +: 3] = 3'd7;
    builder.push(1, header);
    builder.push_lines(lines_scratch, LINES_AB);
    builder.push(1, nop_header(8'h00));
    wait_idle(2000);
    if (!model.bad_header || model.stray_line || model.short_load) fail("model error bits after malformed headers");
    check_errors();
    clear_errors(32'h1);
    check_errors();

    // set 1: short loads on tile 2, full loads elsewhere
    builder.load_set(8'hfb, 1, LAYOUT_O, 1, LAYOUT_K, 1, 1, 3);
    random_operand(x, 128);
    random_perm(perm);
    encode_operand(x, LAYOUT_K, 1, perm, lines_scratch);
    builder.push(1, load_header(8'h04, OPERAND_A, 1, LAYOUT_K, 1, perm));
    builder.push_lines(lines_scratch, LINES_AB);
    builder.push(1, load_header(8'h04, OPERAND_B, 1, LAYOUT_O, 0, perm));
    builder.push_lines(lines_scratch, short_lines);
    random_exponents(exp_a, exp_b, 3);
    encode_exponents(exp_a, exp_b, exp_lines);
    builder.push(1, exp_header(8'h04, 1));
    builder.push(0, exp_lines[0]);
    builder.push(1, nop_header(8'h04));
    wait_idle(2000);
    check_errors();
    clear_errors(32'h2);

    // stray lines after a step, a nop and a complete load
    builder.step(8'hff, 0, 0, 2);
    builder.push(0, '0);
    builder.push(1, nop_header(8'hff));
    builder.push(0, '1);
    builder.load_exponents(8'h10, 1, exp_a, exp_b);
    builder.push(0, '0);

    // e_out mismatch on tile 5 only
    builder.step(8'hdf, 1, 1, 2);
    builder.step(8'h20, 1, 1, 4);
    builder.drain(8'hff, 8'h77);

    // one step per set counted on every tile while the first runs
    while (builder.lines.size() != 0) @(posedge clk);
    repeat (500) @(posedge clk);
    expect_register(ADDR_STATUS, 32'h0000_01ff, 32'h0000_01ff);
    for (int t = 0; t < tile_count; t++)
      expect_register(ADDR_TILE_STATE + 12'(4 * t), 32'h0000_0248, 32'h0000_03f8);
    wait_idle(40000);
    if (model.eout_mismatch !== 8'h20 || !model.stray_line) fail("model error bits after the mismatch");
    check_errors();
    clear_errors(32'h0000_0004);
    check_errors();
    clear_errors(32'h0000_ff07);
    check_errors();
    expect_quiet();
  endtask

  // run: result port backpressure with stalls of one cycle and of thousands
  task automatic run_backpressure();
    bit ready_pattern_done;
    ready_pattern_done = 0;
    read_id();
    for (int t = 0; t < tile_count; t++) begin
      builder.load_set(8'(1 << t), 0, LAYOUT_K, 1, LAYOUT_O, 1, 1, 3);
      builder.load_set(8'(1 << t), 1, LAYOUT_O, 0, LAYOUT_K, 0, 1, 3);
    end
    builder.step(8'hff, 0, 0, 3);
    builder.drain(8'hff, 8'ha0);
    builder.step(8'hff, 1, 0, 5);
    builder.drain(8'hff, 8'ha1);
    fork
      begin
        while (beats_seen == 0) @(posedge clk);
        ready_mode = 2;
        repeat (3000) @(posedge clk);
        ready_mode = 3;
        repeat (2000) @(posedge clk);
        ready_mode = 1;
        ready_percent = 30;
        repeat (4000) @(posedge clk);
        ready_mode = 3;
        ready_pattern_done = 1;
      end
    join_none
    wait_idle(100000);
    check_errors();
    expect_quiet();

    // two more drains through a slow port, first so that the column heads always choose among full buffers,
    // then so that the last pair of each tile's first drain waits at the column head while its second starts
    wait (ready_pattern_done);
    ready_mode = 4;
    start_rotation_check();
    builder.drain(8'hff, 8'ha2);
    builder.drain(8'hff, 8'ha3);
    while (rotation_beats < 60) @(posedge clk);
    rotation_check = 0;
    ready_mode = 0;
    while (!drain_boundary_near()) @(posedge clk);
    ready_mode = 4;
    while (!second_drain_started()) @(posedge clk);
    ready_mode = 0;
    wait_idle(20000);
    check_errors();
    expect_quiet();
  endtask

  function automatic bit drain_boundary_near();
    for (int t = 0; t < tile_count; t++)
      if (model.tiles[t].beats.size() <= DRAIN_BEATS + 24) return 1;
    return 0;
  endfunction

  function automatic bit second_drain_started();
    for (int t = 0; t < tile_count; t++)
      if (model.tiles[t].beats.size() >= DRAIN_BEATS) return 0;
    return 1;
  endfunction

  // run: core reset alone in mid-traffic and mid-access
  task automatic run_reset_core();
    logic [31:0] value;
    bit error;
    bit done;
    read_id();
    ready_mode = 1;
    ready_percent = 60;
    driver_gaps = 1;
    builder.drain(8'hff, 8'h10);
    builder.load_set(8'hff, 0, LAYOUT_K, 0, LAYOUT_O, 0, 1, 3);
    builder.step(8'hff, 0, 0, 3);
    builder.load_set(8'hff, 1, LAYOUT_O, 1, LAYOUT_K, 1, 1, 3);
    while (beats_seen < 20) @(posedge clk);

    // apb read in flight when the core reset falls
    fork
      begin
        apb_access(0, ADDR_ID, 0, value, error, done);
        if (!done) fail("apb access lost in the core reset");
        else if (!error && value[31:8] !== 24'h7C7A01) fail($sformatf("ID reads %h around the core reset", value));
      end
      begin
        while (apb_phase != 2) @(posedge clk);
        if (builder.lines.size() == 0) fail("operand stream idle at the reset");
        assert_core_reset();
      end
    join
    repeat (30) @(posedge clk);

    // line waiting and apb access in the first cycle after release
    builder.load_set(8'hff, 0, LAYOUT_O, 0, LAYOUT_O, 1, 1, 3);
    fork
      release_core_reset();
      begin
        @(posedge clk);
        apb_access(0, ADDR_ID, 0, value, error, done);
        if (!done) fail("apb access after the core reset not answered");
        else if (!error && value[31:8] !== 24'h7C7A01) fail($sformatf("ID reads %h after the core reset", value));
      end
    join
    builder.load_set(8'hff, 1, LAYOUT_K, 1, LAYOUT_K, 0, 1, 3);
    builder.step(8'hff, 0, 0, 2);
    builder.step(8'hff, 1, 1, 2);
    builder.drain(8'hff, 8'h11);
    wait_idle(40000);
    check_errors();
    expect_quiet();

    // mbist start cut by the core reset must not run later
    ready_mode = 0;
    mbist_mode = 1'b1;
    repeat (10) @(posedge clk);
    fork
      begin
        apb_access(1, ADDR_MBIST, 32'h1, value, error, done);
      end
      begin
        while (apb_phase != 2) @(posedge clk);
        repeat (3) @(posedge clk);
        assert_core_reset();
      end
    join
    repeat (20) @(posedge clk);
    release_core_reset();
    repeat (30) @(posedge clk);
    for (int poll = 0; poll < poll_count; poll++) begin
      apb_read(ADDR_MBIST, value);
      if (value[0]) fail("mbist runs after the core reset cut its start");
    end
    mbist_mode = 1'b0;
    repeat (10) @(posedge clk);
  endtask

  // run: apb reset alone in mid-traffic and mid-access
  task automatic run_reset_apb();
    logic [31:0] value;
    bit error;
    bit done;
    read_id();
    ready_mode = 1;
    ready_percent = 80;
    for (int t = 0; t < tile_count; t++) builder.load_set(8'(1 << t), 0, t % 2, 0, 1 - t % 2, 1, 1, 3);
    builder.step(8'hff, 0, 0, 3);
    builder.drain(8'hff, 8'h20);
    builder.load_set(8'hff, 1, LAYOUT_K, 0, LAYOUT_O, 0, 1, 3);
    builder.step(8'hff, 1, 0, 4);
    builder.drain(8'hff, 8'h21);
    while (builder.lines.size() > 200) @(posedge clk);
    fork
      begin
        apb_access(0, ADDR_ID, 0, value, error, done);
        if (done && (error || value[31:8] !== 24'h7C7A01)) fail($sformatf("ID reads %h around the apb reset", value));
      end
      begin
        while (apb_phase != 2) @(posedge pclk);
        #(0.4 * pclk_half_ns);
        presetn = 1'b0;
        #(0.05);
        if (apb_pready !== 1'b0) fail("apb_pready not low at once after presetn fell");
      end
    join
    repeat (5) @(posedge pclk);

    // access in the first pclk cycle after release
    #(0.5 * pclk_half_ns);
    presetn = 1'b1;
    apb_access(0, ADDR_ID, 0, value, error, done);
    if (!done || error || value[31:8] !== 24'h7C7A01) fail($sformatf("first access after apb reset: %h pslverr %b", value, error));
    expect_register(ADDR_CONTROL, 32'h1, 32'h1);
    while (beats_seen < 256 * 8 + 10) @(posedge clk);

    // apb reset while the second drain streams
    @(posedge pclk);
    #(0.3 * pclk_half_ns);
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #(0.3 * pclk_half_ns);
    presetn = 1'b1;
    wait_idle(40000);
    check_errors();
    expect_quiet();
  endtask

  // march runs
  task automatic run_march(output longint cycles, output logic [79:0] fails, output bit any_fail);
    logic [31:0] value;
    longint start;
    bit running_seen;
    bit error;
    bit done;
    @(posedge pclk);
    start = cycle;
    apb_access(1, ADDR_MBIST, 32'h1, value, error, done);
    if (!done || error) fail("mbist start write failed");
    running_seen = 0;
    value = '0;
    while (!value[1] && cycle - start < 20000) begin
      apb_read(ADDR_MBIST, value);
      if (value[0]) running_seen = 1;
    end
    cycles = cycle - start;
    if (!value[1]) fail("mbist not done in 20000 cycles");
    if (value[0]) fail("mbist done and running together");
    any_fail = value[2];
    apb_read(ADDR_MBIST_FAIL0, value);
    fails[31:0] = value;
    apb_read(ADDR_MBIST_FAIL1, value);
    fails[63:32] = value;
    apb_read(ADDR_MBIST_FAIL2, value);
    fails[79:64] = value[15:0];
    if (value[31:16] !== 16'h0) fail($sformatf("MBIST_FAIL2 upper bits %h", value[31:16]));
    if (!running_seen && cycles > 200) fail("mbist never read as running");
  endtask

  task automatic run_mbist();
    logic [31:0] value;
    longint cycles;
    logic [79:0] fails;
    bit any_fail;
    read_id();

    // start is ignored outside mbist mode
    apb_write(ADDR_MBIST, 32'h1);
    repeat (100) @(posedge clk);
    expect_register(ADDR_MBIST, 32'h0, 32'h7);

    mbist_mode = 1'b1;
    repeat (10) @(posedge clk);
    run_march(cycles, fails, any_fail);
    $display("FIGURE mbist_cycles %0d", cycles);
    $display("march over %0d macros: fail bits %h", 10 * tile_count, fails);
    if (cycles > 12000) fail($sformatf("march takes %0d cycles", cycles));
    if (fails !== 80'h0 || any_fail) fail($sformatf("march fails on good macros: %h", fails));
    expect_register(ADDR_MBIST, 32'h2, 32'h7);
    mbist_mode = 1'b0;
    repeat (10) @(posedge clk);

    // function still works after the march
    builder.load_set(8'hff, 0, LAYOUT_K, 0, LAYOUT_O, 0, 1, 3);
    builder.step(8'h81, 0, 0, 3);
    builder.drain(8'h81, 8'h30);
    wait_idle(20000);
    check_errors();
  endtask

  task automatic expect_failures(int macro);
    logic [31:0] value;
    logic [79:0] fails;
    logic [79:0] expected;
    apb_read(ADDR_MBIST_FAIL0, value);
    fails[31:0] = value;
    apb_read(ADDR_MBIST_FAIL1, value);
    fails[63:32] = value;
    apb_read(ADDR_MBIST_FAIL2, value);
    fails[79:64] = value[15:0];
    expected = '0;
    expected[macro] = 1'b1;
    if (fails !== expected) fail($sformatf("fault in macro %0d, fail bits %h", macro, fails));
  endtask

  function automatic void report_fault(int macro, logic [79:0] fails);
    $display("stuck cell in macro %0d (address %0d, bit %0d, stuck at %0d): fail bits %h", macro,
             tct_fault_pkg::fault_addr, tct_fault_pkg::fault_bit, tct_fault_pkg::fault_value, fails);
  endfunction

  task automatic run_mbist_fault();
    logic [31:0] value;
    longint cycles;
    logic [79:0] fails;
    logic [79:0] expected;
    bit any_fail;
    bit error;
    bit done;
    int first_macro;
    int second_macro;
    read_id();
    mbist_mode = 1'b1;
    repeat (10) @(posedge clk);

    // operand bank fault
    first_macro = 10 * int'($urandom_range(7, 0)) + int'($urandom_range(7, 0));
    tct_fault_pkg::fault_macro = first_macro;
    tct_fault_pkg::fault_addr = int'($urandom_range(255, 0));
    tct_fault_pkg::fault_bit = int'($urandom_range(63, 0));
    tct_fault_pkg::fault_value = 1'($urandom());
    run_march(cycles, fails, any_fail);
    report_fault(first_macro, fails);
    expected = '0;
    expected[first_macro] = 1'b1;
    if (fails !== expected || !any_fail) fail($sformatf("fault in macro %0d, fail bits %h", first_macro, fails));

    // the march runs on through an apb reset
    apb_write(ADDR_MBIST, 32'h1);
    repeat (300) @(posedge clk);
    #(0.3 * pclk_half_ns);
    presetn = 1'b0;
    repeat (5) @(posedge pclk);
    #(0.5 * pclk_half_ns);
    presetn = 1'b1;
    value = '0;
    for (int poll = 0; poll < 100 && !value[1]; poll++) apb_read(ADDR_MBIST, value);
    if (value !== 32'h6) fail($sformatf("march through an apb reset ends with status %h", value));

    // result bank fault, with the apb reset falling during the start write
    second_macro = 10 * ((first_macro / 10 + 3) % 8) + 8 + int'($urandom_range(1, 0));
    tct_fault_pkg::fault_macro = second_macro;
    tct_fault_pkg::fault_addr = int'($urandom_range(255, 0));
    tct_fault_pkg::fault_bit = int'($urandom_range(127, 0));
    tct_fault_pkg::fault_value = 1'($urandom());
    // apb reset at several points of the start write: a start that the core saw runs exactly once
    for (int attempt = 0; attempt < cut_attempts; attempt++) begin
      fork
        apb_access(1, ADDR_MBIST, 32'h1, value, error, done);
        begin
          while (apb_phase != 2) @(posedge clk);
          repeat (8 + 10 * attempt) @(posedge clk);
          #(0.3);
          presetn = 1'b0;
        end
      join
      repeat (4) @(posedge pclk);
      #(0.5 * pclk_half_ns);
      presetn = 1'b1;
      apb_read(ADDR_MBIST, value);
      $display("apb reset %0d clk cycles into the start write: write done %b, status %h", 8 + 10 * attempt, done,
               value);
      if (done && !value[0]) fail("start write answered but the march is not running");
      if (value[0]) begin
        for (int poll = 0; poll < 100 && !value[1]; poll++) apb_read(ADDR_MBIST, value);
        if (value[1:0] !== 2'b10) fail("march not done after the apb reset");
        expect_failures(second_macro);
        for (int poll = 0; poll < poll_count; poll++) begin
          apb_read(ADDR_MBIST, value);
          if (value[1:0] !== 2'b10) begin
            fail($sformatf("march started again after the apb reset: %h", value));
            break;
          end
        end
      end else begin
        for (int poll = 0; poll < poll_count; poll++) begin
          apb_read(ADDR_MBIST, value);
          if (value[0]) fail("march started late after the apb reset");
        end
      end
    end

    // a clean run clears the first flags
    run_march(cycles, fails, any_fail);
    report_fault(second_macro, fails);
    expected = '0;
    expected[second_macro] = 1'b1;
    if (fails !== expected || !any_fail) fail($sformatf("fault in macro %0d, fail bits %h", second_macro, fails));
    tct_fault_pkg::fault_macro = -1;
    mbist_mode = 1'b0;
  endtask

  // apb access driven on clk for test mode, with cycles counting the clk cycles of apb_psel high
  task automatic apb_clock_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                                  output bit error, output int cycles);
    longint start;
    @(posedge clk);
    start = cycle;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge clk);
    apb_penable <= 1'b1;
    do @(negedge clk); while (apb_pready !== 1'b1 && cycle - start < 100);
    if (apb_pready !== 1'b1) fail($sformatf("apb access to %h in test mode not answered in 100 cycles", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge clk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    cycles = int'(cycle - start);
  endtask

  // run: test mode, where the test clock mux gives the apb slave clk. pclk stopped and pclk running must give
  // the same answers in the same number of clk cycles
  task automatic run_test_mode();
    logic [11:0] addresses[3];
    logic [31:0] reference_data[3];
    int reference_cycles[3];
    logic [31:0] value;
    bit error;
    int cycles;
    addresses = '{ADDR_ID, ADDR_CONTROL, ADDR_ERROR};
    read_id();
    expect_register(ADDR_CONTROL, 32'h1, 32'hffff_ffff);
    repeat (5) @(posedge pclk);

    // capture mode with pclk stopped
    pclk_stopped = 1;
    #(3 * pclk_half_ns);
    test_mode = 1'b1;
    repeat (10) @(posedge clk);
    for (int a = 0; a < 3; a++) begin
      apb_clock_access(0, addresses[a], 0, reference_data[a], error, reference_cycles[a]);
      if (error) fail($sformatf("read of %h in test mode ended with pslverr", addresses[a]));
      repeat (5) @(posedge clk);
    end
    $display("test mode reads with pclk stopped: %0d, %0d and %0d clk cycles", reference_cycles[0],
             reference_cycles[1], reference_cycles[2]);
    if (reference_data[0][31:8] !== 24'h7C7A01 || reference_data[1] !== 32'h1 || reference_data[2] !== 32'h0)
      fail($sformatf("test mode reads %h %h %h", reference_data[0], reference_data[1], reference_data[2]));

    // pclk running at every phase against clk
    pclk_stopped = 0;
    for (int n = 0; n < 15; n++) begin
      int a;
      a = n % 3;
      repeat ($urandom_range(12, 5)) @(posedge clk);
      apb_clock_access(0, addresses[a], 0, value, error, cycles);
      if (error || value !== reference_data[a] || cycles != reference_cycles[a])
        fail($sformatf("read of %h in test mode with pclk running: %h pslverr %b in %0d cycles, expected %h in %0d",
                       addresses[a], value, error, cycles, reference_data[a], reference_cycles[a]));
    end

    // a write and its read back on the same clock
    apb_clock_access(1, ADDR_CONTROL, 32'h0, value, error, cycles);
    apb_clock_access(0, ADDR_CONTROL, 0, value, error, cycles);
    if (error || value !== 32'h0) fail($sformatf("CONTROL reads %h after a write of 0 in test mode", value));
    apb_clock_access(1, ADDR_CONTROL, 32'h1, value, error, cycles);
    apb_clock_access(0, ADDR_CONTROL, 0, value, error, cycles);
    if (error || value !== 32'h1) fail($sformatf("CONTROL reads %h after a write of 1 in test mode", value));

    // back to func mode
    repeat (10) @(posedge clk);
    test_mode = 1'b0;
    repeat (10) @(posedge pclk);
    read_id();
    expect_register(ADDR_CONTROL, 32'h1, 32'hffff_ffff);
    check_errors();
    expect_quiet();
  endtask

  // test selection
  initial begin
    int seed;
    model = new();
    builder = new(model);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    start_up();
    case (test_name)
      "workload": begin
        cycle_limit = 120000;
        run_workload();
      end
      "hazards": begin
        cycle_limit = 120000;
        run_hazards();
      end
      "errors": begin
        cycle_limit = 80000;
        run_errors();
      end
      "backpressure": begin
        cycle_limit = 100000;
        run_backpressure();
      end
      "reset_core": begin
        cycle_limit = 80000;
        run_reset_core();
      end
      "reset_apb": begin
        cycle_limit = 80000;
        run_reset_apb();
      end
      "mbist": begin
        cycle_limit = 40000;
        run_mbist();
      end
      "mbist_fault": begin
        cycle_limit = 40000;
        run_mbist_fault();
      end
      "test_mode": begin
        cycle_limit = 20000;
        run_test_mode();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s: %0d cycles, %0d lines, %0d beats, longest apb wait %0d, %0d failures", test_name, cycle,
             lines_taken, beats_seen, apb_longest_wait, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
