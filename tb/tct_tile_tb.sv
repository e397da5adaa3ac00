`timescale 1ns / 1ps

module tct_tile_tb;
  import tct_model_pkg::*;

  // clock
  real clk_half_ns;
  logic clk;
  logic rst_n;

  real period_ns;

  initial begin
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    clk_half_ns = period_ns / 2.0;
    clk = 1'b0;
    forever #(clk_half_ns) clk = ~clk;
  end

  // dut
  logic op_valid;
  logic op_head;
  logic [255:0] op_data;
  wire op_credit_cmd;
  wire [1:0] op_credit_set;
  wire op_busy;
  wire op_eout_error;
  wire res_valid;
  wire [127:0] res_data;
  wire [7:0] res_tag;
  wire res_last;
  logic res_credit;
  logic bist_valid;
  logic [6:0] bist_elem;
  wire bist_done;
  wire [9:0] bist_fail;
  logic mbist_mode;
  logic test_mode;
  logic scan_en;
  logic [5:0] scan_in;
  wire [5:0] scan_out;

  tct_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .op_valid      (op_valid),
    .op_head       (op_head),
    .op_data       (op_data),
    .op_credit_cmd (op_credit_cmd),
    .op_credit_set (op_credit_set),
    .op_busy       (op_busy),
    .op_eout_error (op_eout_error),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_tag       (res_tag),
    .res_last      (res_last),
    .res_credit    (res_credit),
    .bist_valid    (bist_valid),
    .bist_elem     (bist_elem),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .mbist_mode    (mbist_mode),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // bench state; loop bounds are variables so that the simulator does not unroll the loops
  int macro_count = 10;
  int element_count = 6;
  string test_name;
  int failures;
  longint cycle;
  longint cycle_limit;
  cluster_model model;
  stream_builder builder;
  bit in_reset;
  bit driver_gaps;
  int collector_mode;

  function automatic void fail(string message);
    failures++;
    $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  initial begin
    failures = 0;
    cycle = 0;
    cycle_limit = 100000;
    in_reset = 1;
    driver_gaps = 0;
    collector_mode = 0;
    op_valid = 1'b0;
    op_head = 1'b0;
    op_data = '0;
    res_credit = 1'b0;
    bist_valid = 1'b0;
    bist_elem = '0;
    mbist_mode = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    tct_fault_pkg::fault_macro = -1;
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles", cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // router stand-in: command credits, step counts per set and one idle cycle after each header
  int command_credits;
  int step_count[2];
  int eout_pulses;
  longint step_sent_cycle;
  longint set_credit_cycle[2];
  bit bubble;

  task automatic clear_credits();
    command_credits = 4;
    step_count[0] = 0;
    step_count[1] = 0;
    eout_pulses = 0;
    bubble = 0;
  endtask

  initial clear_credits();

  function automatic bit header_ready(line_t header);
    case (int'(header[3:0]))
      OPC_STEP: return command_credits > 0;
      OPC_DRAIN: return command_credits > 0;
      OPC_LOAD: return step_count[header[14]] == 0;
      default: return 1;
    endcase
  endfunction

  always @(posedge clk) begin
    if (rst_n && !in_reset) begin
      if (op_credit_cmd) begin
        command_credits++;
        if (command_credits > 4) fail("command credit returned with no command queued");
      end
      for (int s = 0; s < 2; s++)
        if (op_credit_set[s]) begin
          set_credit_cycle[s] = cycle;
          step_count[s]--;
          if (step_count[s] < 0) fail($sformatf("set %0d credit returned with no step on it", s));
        end
      if (op_eout_error) eout_pulses++;
    end
    if (in_reset || builder == null) begin
      op_valid <= 1'b0;
      op_head <= 1'b0;
    end else if (bubble || builder.lines.size() == 0 || (driver_gaps && $urandom_range(3, 0) == 0) ||
                 (builder.lines[0].head && !header_ready(builder.lines[0].data))) begin
      op_valid <= 1'b0;
      op_head <= 1'b0;
      op_data <= {8{$urandom()}};
      bubble = 0;
    end else begin
      stream_line_t line;
      line = builder.lines.pop_front();
      op_valid <= 1'b1;
      op_head <= line.head;
      op_data <= line.data;
      if (line.head) begin
        bubble = 1;
        case (int'(line.data[3:0]))
          OPC_STEP: begin
            command_credits--;
            step_count[line.data[14]]++;
            step_sent_cycle = cycle;
          end
          OPC_DRAIN: command_credits--;
          default: ;
        endcase
      end
    end
  end

  // control outputs known once reset has acted
  int settled;

  initial settled = 0;

  always @(posedge clk) begin
    settled = rst_n ? settled + 1 : 0;
    if (settled > 4 && $isunknown({op_credit_cmd, op_credit_set, op_busy, op_eout_error, res_valid, bist_done, bist_fail}))
      fail("control output unknown after reset");
    if (settled > 4 && res_valid && $isunknown({res_tag, res_last})) fail("result sideband unknown");
  end

  // collector stand-in: two-word buffer fed by credits
  int buffered;
  longint first_word_cycle[$];
  int words_seen;
  int word_index;

  initial begin
    buffered = 0;
    words_seen = 0;
    word_index = 0;
  end

  always @(posedge clk) begin
    bit release_word;
    if (!rst_n || in_reset) begin
      buffered = 0;
      res_credit <= 1'b0;
    end else begin
      if (res_valid) begin
        result_t expected;
        buffered++;
        words_seen++;
        if (buffered > 2) fail("result word sent without a credit");
        if (model.tiles[0].words.size() == 0) fail("unexpected result word");
        else begin
          expected = model.tiles[0].words.pop_front();
          if (word_index == 0) first_word_cycle.push_back(cycle);
          if (res_tag !== expected.tag || res_last !== expected.last)
            fail($sformatf("word %0d: tag %h last %b, expected %h %b", word_index, res_tag, res_last, expected.tag,
                           expected.last));
          if (expected.known && res_data !== expected.data)
            fail($sformatf("word %0d (tag %h): %h expected %h", word_index, expected.tag, res_data, expected.data));
          word_index = expected.last ? 0 : word_index + 1;
        end
      end
      case (collector_mode)
        0: release_word = buffered > 0;
        1: release_word = 0;
        default: release_word = buffered > 0 && $urandom_range(4, 0) == 0;
      endcase
      if (release_word) buffered--;
      res_credit <= release_word;
    end
  end

  // helpers
  function automatic bit work_pending();
    return builder.lines.size() != 0 || model.tiles[0].words.size() != 0 || command_credits != 4 ||
           step_count[0] != 0 || step_count[1] != 0;
  endfunction

  task automatic wait_idle(longint limit);
    longint start;
    start = cycle;
    while (work_pending() && cycle - start < limit) @(posedge clk);
    if (work_pending())
      fail($sformatf("not idle after %0d cycles: %0d lines, %0d words, %0d credits, steps %0d %0d", limit,
                     builder.lines.size(), model.tiles[0].words.size(), command_credits, step_count[0],
                     step_count[1]));
    repeat (30) @(posedge clk);
    if (op_busy !== 1'b0) fail("op_busy high with nothing to do");
    if (eout_pulses != model.tiles[0].eout_errors)
      fail($sformatf("%0d op_eout_error pulses, expected %0d", eout_pulses, model.tiles[0].eout_errors));
  endtask

  // busy must show while a step runs
  task automatic check_busy_in_step();
    while (step_count[0] + step_count[1] == 0) @(posedge clk);
    repeat (500) @(posedge clk);
    if (op_busy !== 1'b1) fail("op_busy low while a step runs");
  endtask

  task automatic start_up();
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    in_reset = 0;
    repeat (10) @(posedge clk);
  endtask

  // run: steps back to back with the next operands loading and drains in between
  task automatic run_workload();
    int iterations;
    longint step_cycles;
    iterations = 5;
    builder.load_set(8'h01, 0, LAYOUT_K, 0, LAYOUT_O, 0, 1, 3);
    for (int n = 0; n < iterations; n++) begin
      builder.step(8'h01, n % 2, n % 3 == 2, 4);
      builder.drain(8'h01, 8'(8'h40 + n));
      if (n < iterations - 1) builder.load_set(8'h01, (n + 1) % 2, n % 2, (n / 2) % 2, (n + 1) % 2, n % 2, 1, 3);
    end
    wait_idle(100000);
    if (first_word_cycle.size() != iterations) fail($sformatf("%0d drains seen", first_word_cycle.size()));
    else begin
      step_cycles = (first_word_cycle[iterations - 1] - first_word_cycle[1]) / (iterations - 2);
      $display("FIGURE step_cycles %0d", step_cycles);
      $display("FIGURE steady_start_ns %0d", longint'(real'(first_word_cycle[1]) * period_ns));
      $display("FIGURE steady_end_ns %0d", longint'(real'(first_word_cycle[iterations - 1]) * period_ns));
    end
  endtask

  // headers with an opcode other than LOAD, STEP or DRAIN, which the tile must ignore; the other fields are
  // random, so a mask, set or accumulate bit is no excuse
  task automatic ignored_headers();
    for (int opcode = 0; opcode < 16; opcode++) begin
      line_t header;
      if (opcode == OPC_LOAD || opcode == OPC_STEP || opcode == OPC_DRAIN) continue;
      header = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      header[3:0] = 4'(opcode);
      header[4] = 1'b1;
      builder.push(1, header);
    end
  endtask

  // exponents of every row and column of one set, each within 4 of a round's offset, with e_out chosen so
  // that every shift lies within -8 to +8; results then neither saturate nor vanish, and a wrong exponent
  // bit anywhere shows in C
  int exponent_offset_a[4] = '{99, -90, 21, -45};
  int exponent_offset_b[4] = '{-101, 60, 85, -70};

  task automatic exponent_round(int round, int set);
    logic [7:0] exp_a[ROWS];
    logic [7:0] exp_b[ROWS];
    for (int i = 0; i < ROWS; i++) begin
      exp_a[i] = 8'(exponent_offset_a[round] + int'($urandom_range(8, 0)) - 4);
      exp_b[i] = 8'(exponent_offset_b[round] + int'($urandom_range(8, 0)) - 4);
    end
    builder.load_set(8'h01, set, LAYOUT_K, 0, LAYOUT_O, 0, 1, 3);
    builder.load_exponents(8'h01, set, exp_a, exp_b);
    builder.step(8'h01, set, 0, exponent_offset_a[round] + exponent_offset_b[round]);
    builder.drain(8'h01, 8'(8'h70 + round));
  endtask

  // runs: operand paths
  task automatic run_layouts();
    builder.load_set(8'h01, 0, LAYOUT_K, 0, LAYOUT_O, 0, 0, 3);
    builder.load_set(8'h01, 1, LAYOUT_O, 1, LAYOUT_K, 1, 1, 3);
    ignored_headers();
    builder.step(8'h01, 0, 0, 2);
    ignored_headers();
    builder.drain(8'h01, 8'h5a);
    builder.step(8'h01, 1, 0, -3);
    builder.drain(8'h01, 8'ha5);
    ignored_headers();
    check_busy_in_step();
    wait_idle(40000);
    exponent_round(0, 0);
    exponent_round(1, 1);
    wait_idle(40000);
  endtask

  task automatic run_accumulate();
    builder.load_set(8'h01, 0, LAYOUT_K, 1, LAYOUT_O, 1, 1, 24);
    builder.load_set(8'h01, 1, LAYOUT_O, 0, LAYOUT_K, 0, 1, 60);
    builder.step(8'h01, 0, 0, -20);
    builder.step(8'h01, 1, 1, -20);
    builder.step(8'h01, 0, 1, 7);
    builder.drain(8'h01, 8'h3c);
    wait_idle(60000);
    if (model.tiles[0].eout_errors != 1) fail("model missed the e_out mismatch");
    exponent_round(2, 0);
    exponent_round(3, 1);
    wait_idle(40000);
  endtask

  // drain held off by credits while the next steps run, exponents reloaded at the earliest credit
  task automatic run_interlock();
    logic [7:0] exp_a[ROWS];
    logic [7:0] exp_b[ROWS];
    driver_gaps = 1;
    builder.load_set(8'h01, 0, LAYOUT_K, 0, LAYOUT_O, 1, 1, 3);
    builder.load_set(8'h01, 1, LAYOUT_O, 1, LAYOUT_K, 0, 1, 3);
    builder.step(8'h01, 0, 0, 1);
    builder.drain(8'h01, 8'h01);
    builder.step(8'h01, 1, 0, 1);
    builder.drain(8'h01, 8'h02);
    random_exponents(exp_a, exp_b, 3);
    builder.load_exponents(8'h01, 0, exp_a, exp_b);
    builder.step(8'h01, 0, 1, 1);
    builder.drain(8'h01, 8'h03);
    while (words_seen == 0) @(posedge clk);
    collector_mode = 1;
    repeat (4000) @(posedge clk);
    collector_mode = 2;
    repeat (6000) @(posedge clk);
    collector_mode = 0;
    wait_idle(60000);
  endtask

  // march elements against the macro models
  bist_macro_model macros[10];

  task automatic bist_element(logic [6:0] code);
    longint start;
    int operations;
    bist_elem <= code;
    bist_valid <= 1'b1;
    @(posedge clk);
    bist_valid <= 1'b0;
    start = cycle;
    while (!bist_done && cycle - start < 2000) @(posedge clk);
    if (!bist_done) fail($sformatf("element %b not done", code));
    operations = code[4] ? 512 : 256;
    if (cycle - start < operations) fail($sformatf("element %b done after %0d cycles", code, cycle - start));
    for (int m = 0; m < macro_count; m++) macros[m].element(code);
    @(posedge clk);
    if (bist_done) fail("bist_done longer than one cycle");
    for (int m = 0; m < macro_count; m++)
      if (bist_fail[m] !== macros[m].fail)
        fail($sformatf("element %b: macro %0d fail %b, expected %b", code, m, bist_fail[m], macros[m].fail));
  endtask

  task automatic run_bist();
    int faulty;
    for (int m = 0; m < macro_count; m++) macros[m] = new();

    // no element runs outside mbist mode
    bist_elem <= 7'b1001000;
    bist_valid <= 1'b1;
    @(posedge clk);
    bist_valid <= 1'b0;
    repeat (600) begin
      @(posedge clk);
      if (bist_done) fail("element ran with mbist_mode low");
    end
    mbist_mode = 1'b1;
    repeat (5) @(posedge clk);
    for (int e = 0; e < element_count; e++) bist_element(MARCH_C_MINUS[e]);

    // operand bank fault
    faulty = int'($urandom_range(7, 0));
    tct_fault_pkg::fault_macro = faulty;
    tct_fault_pkg::fault_addr = int'($urandom_range(255, 0));
    tct_fault_pkg::fault_bit = int'($urandom_range(63, 0));
    tct_fault_pkg::fault_value = 1'b1;
    macros[faulty].faulty = 1;
    macros[faulty].stuck_value = 1'b1;
    for (int e = 0; e < element_count; e++) bist_element(MARCH_C_MINUS[e]);

    // result bank fault, stuck at 0, with single elements down and up
    macros[faulty].faulty = 0;
    faulty = 8 + int'($urandom_range(1, 0));
    tct_fault_pkg::fault_macro = faulty;
    tct_fault_pkg::fault_addr = 255;
    tct_fault_pkg::fault_bit = int'($urandom_range(127, 0));
    tct_fault_pkg::fault_value = 1'b0;
    macros[faulty].faulty = 1;
    macros[faulty].stuck_value = 1'b0;
    bist_element(7'b1101100);
    bist_element(7'b0000100);
    bist_element(7'b0100100);
    bist_element(7'b1001000);
    bist_element(7'b0011000);
    bist_element(7'b0000000);
    tct_fault_pkg::fault_macro = -1;
    macros[faulty].faulty = 0;
    bist_element(7'b1001111);
    bist_element(7'b0010001);
    bist_element(7'b0100000);
    mbist_mode = 1'b0;
    repeat (5) @(posedge clk);

    // function after the march
    builder.load_set(8'h01, 0, LAYOUT_K, 0, LAYOUT_O, 0, 1, 3);
    builder.step(8'h01, 0, 0, 0);
    builder.drain(8'h01, 8'h44);
    wait_idle(20000);
  endtask

  // reset in mid-step and mid-drain
  task automatic run_reset();
    builder.load_set(8'h01, 0, LAYOUT_K, 0, LAYOUT_O, 0, 1, 3);
    builder.load_set(8'h01, 1, LAYOUT_O, 1, LAYOUT_K, 1, 1, 3);
    builder.step(8'h01, 0, 0, 2);
    builder.drain(8'h01, 8'h11);
    builder.step(8'h01, 1, 0, 2);
    while (words_seen < 100) @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    in_reset = 1;
    builder.lines.delete();
    model.reset();
    clear_credits();
    word_index = 0;
    repeat (2) @(posedge clk);
    for (int c = 0; c < 20; c++) begin
      if (res_valid !== 1'b0 || op_credit_cmd !== 1'b0 || op_credit_set !== 2'b00 || op_eout_error !== 1'b0)
        fail("tile outputs active in reset");
      @(posedge clk);
    end
    builder.load_set(8'h01, 1, LAYOUT_K, 1, LAYOUT_O, 0, 1, 3);
    rst_n <= 1'b1;
    @(posedge clk);
    in_reset = 0;
    builder.load_set(8'h01, 0, LAYOUT_O, 0, LAYOUT_K, 1, 1, 3);
    builder.step(8'h01, 1, 1, 0);
    builder.step(8'h01, 0, 1, 0);
    builder.drain(8'h01, 8'h12);
    builder.step(8'h01, 1, 0, 1);
    builder.drain(8'h01, 8'h13);
    wait_idle(40000);
  endtask

  // exponent load held between its two lines while a step on the other set reads its exponents
  task automatic run_load_stall();
    logic [7:0] exp_a[ROWS];
    logic [7:0] exp_b[ROWS];
    line_t exp_lines[LINES_EXP];
    builder.load_set(8'h01, 0, LAYOUT_K, 0, LAYOUT_O, 1, 1, 3);
    builder.load_set(8'h01, 1, LAYOUT_O, 1, LAYOUT_K, 0, 1, 3);
    builder.step(8'h01, 1, 0, 1);
    builder.drain(8'h01, 8'h51);
    random_exponents(exp_a, exp_b, 3);
    encode_exponents(exp_a, exp_b, exp_lines);
    builder.push(1, exp_header(8'h01, 0));
    builder.push(0, exp_lines[0]);
    while (builder.lines.size() != 0) @(posedge clk);
    if (step_count[1] == 0) fail("step on set 1 done before the exponent load began");
    while (step_count[1] != 0) @(posedge clk);
    repeat (20) @(posedge clk);
    builder.push(0, exp_lines[1]);
    builder.step(8'h01, 0, 0, 1);
    builder.drain(8'h01, 8'h52);
    wait_idle(40000);
  endtask

  // one-cycle reset at the tile pin around the end of a step, which must leave the tile as a longer one
  // does: no credit afterwards, and the next step right
  int short_reset_window = 8;

  task automatic run_short_reset();
    longint step_length;
    builder.load_set(8'h01, 0, LAYOUT_K, 0, LAYOUT_O, 0, 1, 3);
    builder.step(8'h01, 0, 0, 0);
    while (step_count[0] == 0) @(posedge clk);
    while (step_count[0] != 0) @(posedge clk);
    step_length = set_credit_cycle[0] - step_sent_cycle;
    wait_idle(2000);
    for (int shift = 0; shift < short_reset_window; shift++) begin
      builder.load_set(8'h01, 0, LAYOUT_K, 0, LAYOUT_O, 0, 1, 3);
      builder.step(8'h01, 0, 0, 0);
      while (step_count[0] == 0) @(posedge clk);
      while (cycle < step_sent_cycle + step_length - 2 - shift) @(posedge clk);
      rst_n <= 1'b0;
      @(posedge clk);
      rst_n <= 1'b1;
      in_reset = 1;
      builder.lines.delete();
      model.reset();
      clear_credits();
      word_index = 0;
      @(posedge clk);
      in_reset = 0;
      repeat (40) @(posedge clk);
      if (op_busy !== 1'b0) fail($sformatf("op_busy high after a one-cycle reset %0d cycles before the set credit",
                                           2 + shift));
    end
    builder.load_set(8'h01, 0, LAYOUT_O, 1, LAYOUT_K, 0, 1, 3);
    builder.step(8'h01, 0, 0, 2);
    builder.drain(8'h01, 8'h71);
    builder.step(8'h01, 0, 1, 2);
    builder.drain(8'h01, 8'h72);
    wait_idle(40000);
  endtask

  // capture mode (test_mode high, scan_en low) holds every clock gate open, which must change nothing at the
  // ports, also across idle gaps longer than the array gate's 24 cycles
  task automatic run_capture();
    test_mode = 1'b1;
    repeat (10) @(posedge clk);
    builder.load_set(8'h01, 0, LAYOUT_K, 0, LAYOUT_O, 1, 1, 3);
    builder.load_set(8'h01, 1, LAYOUT_O, 1, LAYOUT_K, 0, 1, 3);
    builder.step(8'h01, 1, 0, 1);
    builder.drain(8'h01, 8'h61);
    wait_idle(40000);
    repeat (100) @(posedge clk);
    builder.step(8'h01, 0, 0, 2);
    builder.drain(8'h01, 8'h62);
    wait_idle(40000);
    exponent_round(1, 1);
    wait_idle(40000);

    // back to func mode, accumulating on the result of capture mode
    test_mode = 1'b0;
    repeat (10) @(posedge clk);
    builder.step(8'h01, 0, 1, exponent_offset_a[1] + exponent_offset_b[1]);
    builder.drain(8'h01, 8'h63);
    wait_idle(40000);
  endtask

  // test selection
  initial begin
    int seed;
    model = new();
    model.packing = 0;
    builder = new(model);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    start_up();
    case (test_name)
      "workload": begin
        cycle_limit = 60000;
        run_workload();
      end
      "layouts": begin
        cycle_limit = 60000;
        run_layouts();
      end
      "accumulate": begin
        cycle_limit = 80000;
        run_accumulate();
      end
      "interlock": begin
        cycle_limit = 60000;
        run_interlock();
      end
      "bist": begin
        cycle_limit = 40000;
        run_bist();
      end
      "reset": begin
        cycle_limit = 60000;
        run_reset();
      end
      "load_stall": begin
        cycle_limit = 40000;
        run_load_stall();
      end
      "short_reset": begin
        cycle_limit = 120000;
        run_short_reset();
      end
      "capture": begin
        cycle_limit = 60000;
        run_capture();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s: %0d cycles, %0d words, %0d failures", test_name, cycle, words_seen, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
