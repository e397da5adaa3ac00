diff -ru a/model/tct_model_pkg.sv b/model/tct_model_pkg.sv
--- a/model/tct_model_pkg.sv
+++ b/model/tct_model_pkg.sv
@@ -606,6 +606,12 @@
       endcase
     endfunction
 
+    // an A or B load cut by a memory test leaves its set's contents undefined
+    function void load_cut(logic [7:0] mask, int set, int operand);
+      for (int t = 0; t < TILES; t++)
+        if (mask[t]) tiles[t].operand_known[set][operand] = 0;
+    endfunction
+
     function bit router_idle();
       return state != ROUTER_LOAD;
     endfunction
diff -ru a/tb/tct_cluster_tb.sv b/tb/tct_cluster_tb.sv
--- a/tb/tct_cluster_tb.sv
+++ b/tb/tct_cluster_tb.sv
@@ -231,7 +231,11 @@
   longint testing_rise_cycle;
   bit rise_line;
 
+  // with raise_lines set, mbist_mode rises at the take that leaves that many lines in the queue
+  int raise_lines;
+
   initial begin
+    raise_lines = -1;
     mbist_raise = 0;
     mbist_fall = 0;
     rise_early = 0;
@@ -282,6 +286,10 @@
         void'(builder.lines.pop_front());
       end
     end
+    if (raise_lines >= 0 && builder.lines.size() == raise_lines) begin
+      mbist_raise = 1;
+      raise_lines = -1;
+    end
     if (in_reset) begin
       op_valid <= 1'b0;
       test_line_offered = 0;
@@ -356,16 +364,48 @@
         ready_after_fall = 0;
       end
     end
+    // disarmed once checked, so that the next test of the run counts from its own fall
+    if (fall_cycles >= ready_after_fall) fall_cycles = -1;
+  end
+
+  // a header held in a load waits while zero lines fill the load from cycle F + 1. a tile takes one line a
+  // cycle, so op_ready stays low at least to cycle F + fill_after_fall, the number of missing lines.
+  int fill_after_fall;
+  int fill_cycles;
+
+  initial begin
+    fill_after_fall = 0;
+    fill_cycles = -1;
+  end
+
+  always @(posedge clk) begin
+    if (mbist_history[1]) begin
+      fill_cycles = -1;
+    end else if (mbist_history[2]) begin
+      fill_cycles = 0;
+    end else if (fill_cycles >= 0 && fill_cycles < fill_after_fall) begin
+      fill_cycles++;
+      if (op_ready) begin
+        fail($sformatf("op_ready high in cycle F + %0d with a header held in a load, expected low to cycle F + %0d",
+                       fill_cycles, fill_after_fall));
+        fill_after_fall = 0;
+      end else if (fill_cycles == fill_after_fall) begin
+        fill_after_fall = 0;
+      end
+    end
+    if (fill_cycles >= fill_after_fall) fill_cycles = -1;
   end
 
   // result port: ordering, holding and reset gating
   longint first_beat_cycle[TILES][$];
   int beat_index[TILES];
   int beats_seen;
+  int wrong_beats;
 
   initial begin
     for (int t = 0; t < tile_count; t++) beat_index[t] = 0;
     beats_seen = 0;
+    wrong_beats = 0;
   end
 
   // column round robin, checked while the port is slow enough that every buffer refills between turns
@@ -434,6 +474,7 @@
             fail($sformatf("tile %0d beat %0d: tag %h last %b, expected %h %b", t, beat_index[t], res_tag, res_last,
                            expected.tag, expected.last));
           if (expected.known && res_data !== expected.data) begin
+            wrong_beats++;
             fail($sformatf("tile %0d beat %0d (tag %h) data mismatch", t, beat_index[t], expected.tag));
             for (int w = 0; w < 4; w++)
               if (res_data[64*w +: 64] !== expected.data[64*w +: 64])
@@ -1318,6 +1359,312 @@
     expect_quiet();
   endtask
 
+  // registers while the memory test holds a load: its tiles busy, no error bit, credit or step count changed
+  task automatic expect_held(string what, logic [31:0] error, logic [7:0] busy);
+    logic [31:0] value;
+    apb_read(ADDR_ERROR, value);
+    if ((value & 32'h0000_ff07) !== error)
+      fail($sformatf("ERROR reads %h while the memory test holds %s, expected %h", value, what, error));
+    apb_read(ADDR_STATUS, value);
+    if (value[8:0] !== {1'b0, busy})
+      fail($sformatf("STATUS reads %h while the memory test holds %s, expected %h", value, what, {1'b0, busy}));
+    for (int t = 0; t < tile_count; t++) begin
+      apb_read(ADDR_TILE_STATE + 12'(4 * t), value);
+      if (value[9:0] !== {busy[t], 9'h004})
+        fail($sformatf("TILE_STATE %0d reads %h while the memory test holds %s, expected %h", t, value, what,
+                       {busy[t], 9'h004}));
+    end
+  endtask
+
+  // registers once the held load has ended after the test
+  task automatic expect_after(string what);
+    logic [31:0] value;
+    apb_read(ADDR_ERROR, value);
+    if ((value & 32'h0000_ff07) !== model.error_register())
+      fail($sformatf("ERROR reads %h after %s, expected %h", value, what, model.error_register()));
+    apb_read(ADDR_STATUS, value);
+    if (value[8:0] !== 9'h100) fail($sformatf("STATUS reads %h after %s, expected 100", value, what));
+  endtask
+
+  task automatic clean_march();
+    longint cycles;
+    logic [79:0] fails;
+    bit any_fail;
+    run_march(cycles, fails, any_fail);
+    if (fails !== 80'h0 || any_fail) fail($sformatf("march fails on good macros: %h", fails));
+  endtask
+
+  task automatic read_fail_bits(output logic [79:0] fails);
+    logic [31:0] value;
+    apb_read(ADDR_MBIST_FAIL0, value);
+    fails[31:0] = value;
+    apb_read(ADDR_MBIST_FAIL1, value);
+    fails[63:32] = value;
+    apb_read(ADDR_MBIST_FAIL2, value);
+    fails[79:64] = value[15:0];
+  endtask
+
+  // memory test cases that follow the mbist runs, each from an idle cluster
+
+  // an A load cut by a memory test after a random number of payload lines. with an even seed the stream runs
+  // on through cycles R - 2 to R, so a payload line is in the port in cycle R and goes out in that cycle
+  task automatic cut_load();
+    operand_t x;
+    perm_t perm;
+    logic [7:0] exp_a[ROWS];
+    logic [7:0] exp_b[ROWS];
+    logic [31:0] error_value;
+    int seed;
+    int sent;
+    read_id();
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    rise_early = (seed % 2 == 0);
+    sent = int'($urandom_range(120, 8));
+    error_value = model.error_register();
+    test_lines = 1;
+    ready_after_fall = 1;
+    raise_lines = LINES_AB - sent;
+    random_operand(x, 128);
+    random_perm(perm);
+    builder.load_operand(8'hff, OPERAND_A, 1, LAYOUT_K, 0, perm, x);
+    while (!mbist_mode) @(posedge clk);
+    $display("mbist_mode rises after %0d payload lines of the load", sent);
+    repeat (10) @(posedge clk);
+    expect_held("a load", error_value, 8'hff);
+    clean_march();
+    expect_held("a load", error_value, 8'hff);
+    lower_mbist_mode();
+    while (builder.lines.size() != 0) @(posedge clk);
+    repeat (20) @(posedge clk);
+    test_lines = 0;
+    rise_early = 0;
+    expect_after("a load cut by the memory test");
+
+    // the set's other operands and a step of undefined C, then A again for a step that is checked
+    model.load_cut(8'hff, 1, OPERAND_A);
+    random_operand(x, 128);
+    builder.load_operand(8'hff, OPERAND_B, 1, LAYOUT_O, 1, perm, x);
+    random_exponents(exp_a, exp_b, 3);
+    builder.load_exponents(8'hff, 1, exp_a, exp_b);
+    builder.step(8'hff, 1, 0, 2);
+    builder.drain(8'hff, 8'h50);
+    random_operand(x, 128);
+    random_perm(perm);
+    builder.load_operand(8'hff, OPERAND_A, 1, LAYOUT_O, 0, perm, x);
+    builder.step(8'hff, 1, 0, 2);
+    builder.drain(8'hff, 8'h51);
+    wait_idle(40000);
+    check_errors();
+    expect_quiet();
+  endtask
+
+  // an exponent load across a memory test, its first line on its way to the tiles as mbist_mode rises and its
+  // second held in the port
+  task automatic held_exponent_load();
+    operand_t x;
+    perm_t perm;
+    logic [7:0] exp_a[ROWS];
+    logic [7:0] exp_b[ROWS];
+    logic [31:0] error_value;
+    int wrong;
+    read_id();
+    error_value = model.error_register();
+    test_lines = 1;
+    ready_after_fall = 1;
+    raise_lines = 1;
+    random_exponents(exp_a, exp_b, 3);
+    builder.load_exponents(8'hff, 1, exp_a, exp_b);
+    while (!mbist_mode) @(posedge clk);
+    repeat (10) @(posedge clk);
+    expect_held("an exponent load", error_value, 8'hff);
+    clean_march();
+    expect_held("an exponent load", error_value, 8'hff);
+    lower_mbist_mode();
+    while (builder.lines.size() != 0) @(posedge clk);
+    repeat (20) @(posedge clk);
+    test_lines = 0;
+    expect_after("an exponent load across the memory test");
+
+    // operands loaded after the test
+    wrong = wrong_beats;
+    random_operand(x, 128);
+    random_perm(perm);
+    builder.load_operand(8'hff, OPERAND_A, 1, LAYOUT_K, 1, perm, x);
+    random_operand(x, 128);
+    builder.load_operand(8'hff, OPERAND_B, 1, LAYOUT_K, 0, perm, x);
+    builder.step(8'hff, 1, 0, 3);
+    builder.drain(8'hff, 8'h52);
+    wait_idle(40000);
+    if (wrong_beats != wrong)
+      fail($sformatf("%0d beats wrong after an exponent load across the memory test", wrong_beats - wrong));
+    check_errors();
+    expect_quiet();
+  endtask
+
+  // an exponent load header ends a short A load in cycle R and is held through the test
+  task automatic held_header();
+    operand_t x;
+    perm_t perm;
+    logic [7:0] exp_a[ROWS];
+    logic [7:0] exp_b[ROWS];
+    logic [31:0] error_value;
+    int sent;
+    int wrong;
+    read_id();
+    sent = int'($urandom_range(120, 8));
+    error_value = model.error_register();
+    test_lines = 1;
+    ready_after_fall = 0;
+    fill_after_fall = LINES_AB - sent;
+    raise_lines = 1 + LINES_EXP;
+    random_operand(x, 128);
+    random_perm(perm);
+    encode_operand(x, LAYOUT_K, 0, perm, lines_scratch);
+    builder.push(1, load_header(8'hff, OPERAND_A, 1, LAYOUT_K, 0, perm));
+    builder.push_lines(lines_scratch, sent);
+    random_exponents(exp_a, exp_b, 3);
+    builder.load_exponents(8'hff, 1, exp_a, exp_b);
+    while (!mbist_mode) @(posedge clk);
+    $display("mbist_mode rises after %0d payload lines of the load", sent);
+    repeat (10) @(posedge clk);
+    expect_held("a header in a load", error_value, 8'hff);
+    clean_march();
+    expect_held("a header in a load", error_value, 8'hff);
+    lower_mbist_mode();
+    while (builder.lines.size() != 0) @(posedge clk);
+    repeat (20) @(posedge clk);
+    test_lines = 0;
+    expect_after("a header ended a load held by the memory test");
+    clear_errors(model.error_register());
+
+    // operands loaded after the test, with the exponents of the held header
+    wrong = wrong_beats;
+    random_operand(x, 128);
+    builder.load_operand(8'hff, OPERAND_A, 1, LAYOUT_O, 0, perm, x);
+    random_operand(x, 128);
+    random_perm(perm);
+    builder.load_operand(8'hff, OPERAND_B, 1, LAYOUT_K, 1, perm, x);
+    builder.step(8'hff, 1, 0, 3);
+    builder.drain(8'hff, 8'h53);
+    wait_idle(40000);
+    if (wrong_beats != wrong)
+      fail($sformatf("%0d beats wrong with the exponents of a header held by the memory test", wrong_beats - wrong));
+    check_errors();
+    expect_quiet();
+  endtask
+
+  // credits returned during a memory test. under the host's rules every credit is back before the last beat of
+  // the final drain, so two steps run into the test here, one running and one queued, and their C is not defined
+  task automatic credits_in_test();
+    logic [31:0] value;
+    longint start;
+    read_id();
+    builder.load_set(8'hff, 0, LAYOUT_K, 0, LAYOUT_O, 0, 1, 3);
+    builder.load_set(8'hff, 1, LAYOUT_O, 1, LAYOUT_K, 1, 1, 3);
+    builder.step(8'hff, 0, 0, 3);
+    builder.step(8'hff, 1, 0, 3);
+    while (builder.lines.size() != 0) @(posedge clk);
+    repeat (20) @(posedge clk);
+    @(negedge clk);
+    mbist_mode = 1'b1;
+    ready_after_fall = 1;
+    repeat (10) @(posedge clk);
+    apb_read(ADDR_TILE_STATE, value);
+    if (value[8:6] == 3'd0)
+      fail($sformatf("TILE_STATE 0 reads %h as the memory test starts, expected a step on set 1", value));
+
+    // the steps end and every credit and step count comes back while mbist_mode is high
+    start = cycle;
+    do apb_read(ADDR_STATUS, value); while (value[7:0] != 8'h00 && cycle - start < 4 * step_min_cycles);
+    if (value[7:0] != 8'h00) fail($sformatf("STATUS reads %h %0d cycles into the memory test", value, cycle - start));
+    for (int t = 0; t < tile_count; t++) begin
+      apb_read(ADDR_TILE_STATE + 12'(4 * t), value);
+      if (value[8:0] !== 9'h004)
+        fail($sformatf("TILE_STATE %0d reads %h after credits returned during the memory test, expected 004", t,
+                       value));
+    end
+    lower_mbist_mode();
+    repeat (10) @(posedge clk);
+
+    // set 0 again, and a step and drain that are checked
+    builder.load_set(8'hff, 0, LAYOUT_O, 1, LAYOUT_K, 0, 1, 3);
+    builder.step(8'hff, 0, 0, 2);
+    builder.drain(8'hff, 8'h54);
+    wait_idle(40000);
+    check_errors();
+    expect_quiet();
+  endtask
+
+  // an MBIST start that reaches the controller before mbist_mode does, then the start written again
+  task automatic early_start();
+    logic [31:0] value;
+    logic [79:0] fails;
+    logic [79:0] expected;
+    longint cycles;
+    bit any_fail;
+    int first_macro;
+    int second_macro;
+    read_id();
+    @(negedge clk);
+    mbist_mode = 1'b1;
+    repeat (10) @(posedge clk);
+    first_macro = 10 * int'($urandom_range(7, 0)) + int'($urandom_range(9, 0));
+    tct_fault_pkg::fault_macro = first_macro;
+    tct_fault_pkg::fault_addr = int'($urandom_range(255, 0));
+    tct_fault_pkg::fault_bit = int'($urandom_range(63, 0));
+    tct_fault_pkg::fault_value = 1'($urandom());
+    run_march(cycles, fails, any_fail);
+    report_fault(first_macro, fails);
+    expected = '0;
+    expected[first_macro] = 1'b1;
+    if (fails !== expected || !any_fail) fail($sformatf("fault in macro %0d, fail bits %h", first_macro, fails));
+    tct_fault_pkg::fault_macro = -1;
+    ready_after_fall = 1;
+    lower_mbist_mode();
+    repeat (10) @(posedge clk);
+
+    // start written, then mbist_mode raised
+    apb_write(ADDR_MBIST, 32'h1);
+    @(negedge clk);
+    mbist_mode = 1'b1;
+    repeat (10) @(posedge clk);
+    for (int poll = 0; poll < poll_count; poll++) begin
+      apb_read(ADDR_MBIST, value);
+      if (value[2:0] !== 3'b110) begin
+        fail($sformatf("MBIST reads %h after a start written before mbist_mode, expected 00000006", value));
+        break;
+      end
+    end
+    read_fail_bits(fails);
+    if (fails !== expected)
+      fail($sformatf("fail bits %h after a start written before mbist_mode, expected %h", fails, expected));
+
+    // the second start runs, with a fault in another macro
+    second_macro = (first_macro + 1 + 10 * int'($urandom_range(6, 0))) % 80;
+    tct_fault_pkg::fault_macro = second_macro;
+    tct_fault_pkg::fault_addr = int'($urandom_range(255, 0));
+    tct_fault_pkg::fault_bit = int'($urandom_range(63, 0));
+    tct_fault_pkg::fault_value = 1'($urandom());
+    apb_write(ADDR_MBIST, 32'h1);
+    apb_read(ADDR_MBIST, value);
+    if (value[1:0] !== 2'b01)
+      fail($sformatf("MBIST reads %h after start was written again, expected running", value));
+    for (int poll = 0; poll < 200 && !value[1]; poll++) apb_read(ADDR_MBIST, value);
+    read_fail_bits(fails);
+    report_fault(second_macro, fails);
+    expected = '0;
+    expected[second_macro] = 1'b1;
+    if (value[2:0] !== 3'b110 || fails !== expected)
+      fail($sformatf("run started again ends with MBIST %h and fail bits %h, expected 00000006 and %h", value, fails,
+                     expected));
+    tct_fault_pkg::fault_macro = -1;
+    ready_after_fall = 1;
+    lower_mbist_mode();
+    repeat (10) @(posedge clk);
+    check_errors();
+    expect_quiet();
+  endtask
+
   // apb access driven on clk for test mode, with cycles counting the clk cycles of apb_psel high
   task automatic apb_clock_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                                   output bit error, output int cycles);
@@ -1436,12 +1783,17 @@
         run_reset_apb();
       end
       "mbist": begin
-        cycle_limit = 40000;
+        cycle_limit = 80000;
         run_mbist();
+        held_exponent_load();
+        held_header();
       end
       "mbist_fault": begin
-        cycle_limit = 60000;
+        cycle_limit = 160000;
         run_mbist_fault();
+        cut_load();
+        credits_in_test();
+        early_start();
       end
       "test_mode": begin
         cycle_limit = 20000;
