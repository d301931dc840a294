--- a/tb/power_state_tb.sv
+++ b/tb/power_state_tb.sv
@@ -22,6 +22,7 @@
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_FRAMES = 12'h010;
   localparam logic [11:0] ADDR_BIST_STATUS = 12'h024;
+  localparam logic [11:0] ADDR_DAC_TEST = 12'h030;
   localparam logic [11:0] ADDR_COEF = 12'h200;
   localparam logic [31:0] TX_ENABLE = 32'h1;
   localparam logic [31:0] TX_CLK_EN = 32'h2;
@@ -32,6 +33,12 @@
   localparam int RESTORE_RESET_CYCLES = 20;
   localparam real OFF_NS = 400.0;
 
+  // Pair D is held through power-down and restore at a level whose neighbouring bits differ. A
+  // DAC_TEST write reaches the ports within 6 clk_dac cycles of its acknowledge.
+  localparam int FORCED_PAIR = 3;
+  localparam logic [9:0] FORCED_LEVEL = 10'h155;
+  localparam logic [31:0] FORCED_SETTING = {6'h0, FORCED_LEVEL, 12'h0, 4'(1 << FORCED_PAIR)};
+
   logic clk_core = 1'b0;
   logic clk_dac = 1'b0;
   logic clk_reg = 1'b0;
@@ -223,19 +230,31 @@
     pcs_data <= pcs_blocks[pcs_index < STREAM_BLOCKS ? pcs_index : 0];
   end
 
-  // DAC stream against the model's symbol words, one run from cleared history at a time
+  // DAC stream against the model's symbol words, one run from cleared history at a time. While
+  // the forced pair is masked its field is left out of the stream and held to the forced level.
   logic [39:0] symbols [MODEL_FRAMES * VECTORS];
   int run_words = 0;
   int run_errors = 0;
   int runs = 0;
   logic [39:0] last_word = '0;
+  logic [39:0] stream_mask = '1;
+  bit forced_held = 1'b0;
+  int forced_cycles = 0;
+  wire [39:0] stream_word = dac_sym & stream_mask;
 
   always @(posedge clk_dac) begin
     if (watching) begin
       if (echo_sym !== dac_sym) begin
         fail($sformatf("echo_sym %h differs from dac_sym %h", echo_sym, dac_sym));
       end
-      if (dac_sym !== 40'h0) begin
+      if (forced_held) begin
+        forced_cycles++;
+        if (dac_sym[10*FORCED_PAIR +: 10] !== FORCED_LEVEL) begin
+          fail($sformatf("forced pair %0d carries %h, not the level %h", FORCED_PAIR, dac_sym[10*FORCED_PAIR +: 10],
+                         FORCED_LEVEL));
+        end
+      end
+      if (stream_word !== 40'h0) begin
         if (last_word === 40'h0) begin
           runs++;
           run_words = 0;
@@ -243,13 +262,13 @@
         end
         if (run_words >= FRAMES * VECTORS) begin
           fail($sformatf("DAC word %h beyond the %0d frames of run %0d", dac_sym, FRAMES, runs));
-        end else if (dac_sym !== symbols[run_words] && run_errors < 5) begin
+        end else if (stream_word !== (symbols[run_words] & stream_mask) && run_errors < 5) begin
           run_errors++;
           fail($sformatf("DAC word %0d of run %0d is %h, model %h", run_words, runs, dac_sym, symbols[run_words]));
         end
         run_words++;
       end
-      last_word = dac_sym;
+      last_word = stream_word;
     end
   end
 
@@ -261,7 +280,7 @@
     pcs_limit = BLOCKS * FRAMES;
     started = $realtime;
     while (!(runs == runs_before + 1 && pcs_index == pcs_limit && run_words == FRAMES * VECTORS
-             && dac_sym === 40'h0) && $realtime - started < 4000.0) begin
+             && stream_word === 40'h0) && $realtime - started < 4000.0) begin
       @(posedge clk_dac);
     end
     if (runs != runs_before + 1 || run_words != FRAMES * VECTORS || run_errors != 0) begin
@@ -336,9 +355,12 @@
     send_frames("before power-down");
     first_runs = runs;
 
-    // power-down
+    // power-down, with one pair forced from here to the end of the traffic after restore
     reg_write(ADDR_CTRL, TX_CLK_EN | AUX);
     wait_idle("power-down");
+    stream_mask[10*FORCED_PAIR +: 10] = 10'h0;
+    reg_write(ADDR_DAC_TEST, FORCED_SETTING);
+    forced_held = 1'b1;
     @(negedge clk_reg);
     pmc_iso = 1'b1;
     @(negedge clk_reg);
@@ -357,6 +379,7 @@
     reg_expect(ADDR_STATUS, 32'h1, 32'h3F, "STATUS while VDD_TX is off");
     reg_expect(ADDR_FRAMES, FRAMES, 32'hFFFF_FFFF, "FRAMES while VDD_TX is off");
     reg_expect(ADDR_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS while VDD_TX is off");
+    reg_expect(ADDR_DAC_TEST, FORCED_SETTING, 32'hFFFF_FFFF, "DAC_TEST while VDD_TX is off");
     #(OFF_NS);
     clamped = 0;
     for (int i = 0; i < CLAMPS; i++) begin
@@ -402,6 +425,18 @@
     wait_idle("after restore");
     reg_expect(ADDR_FRAMES, 2 * FRAMES, 32'hFFFF_FFFF, "FRAMES after restore");
 
+    // the forced pair returns to the idle symbol once DAC_TEST is cleared
+    reg_expect(ADDR_DAC_TEST, FORCED_SETTING, 32'hFFFF_FFFF, "DAC_TEST after restore");
+    forced_held = 1'b0;
+    reg_write(ADDR_DAC_TEST, 32'h0);
+    stream_mask = '1;
+    @(posedge clk_dac);
+    if (dac_sym !== 40'h0) begin
+      fail($sformatf("dac_sym %h after DAC_TEST is cleared", dac_sym));
+    end
+    $display("note: pair %0d held at level %h for %0d clk_dac cycles through power-down and restore", FORCED_PAIR,
+             FORCED_LEVEL, forced_cycles);
+
     if (errors == 0) begin
       $display("POWER PASS");
     end else begin
--- a/tb/txe_tb.sv
+++ b/tb/txe_tb.sv
@@ -37,6 +37,7 @@
   localparam logic [11:0] ADDR_FRAMES = 12'h010;
   localparam logic [11:0] ADDR_BIST_CTRL = 12'h020;
   localparam logic [11:0] ADDR_BIST_STATUS = 12'h024;
+  localparam logic [11:0] ADDR_DAC_TEST = 12'h030;
   localparam logic [11:0] ADDR_STAGE = 12'h100;
   localparam logic [11:0] ADDR_BANK_CMD = 12'h120;
   localparam logic [11:0] ADDR_COEF = 12'h200;
@@ -51,6 +52,7 @@
   localparam logic [31:0] STATUS_BIST_REFUSED = 32'h20;
   localparam logic [31:0] BIST_GEN_DONE = 32'h1_0000;
   localparam logic [31:0] BIST_FB_DONE = 32'h2_0000;
+  localparam logic [31:0] DAC_TEST_FIELDS = 32'h03FF_000F;
 
   // Expected level sources
   localparam int SOURCE_PLAIN1 = 0;
@@ -80,6 +82,28 @@
   localparam int IDLE_CORE_CYCLES = 900;
   localparam int IDLE_REG_CYCLES = 4;
 
+  // DAC_TEST. The output registers load a new setting at one clk_dac edge from the third to the
+  // sixth after the acknowledge, or by the 40th after clk_dac restarts, and the monitor sees a
+  // register's value at the edge after the one that loads it. Levels 0x155 and 0x2AA differ in
+  // every bit, so a word that mixes them shows.
+  localparam int DAC_TEST_LOAD_FIRST = 3;
+  localparam int DAC_TEST_LOAD_LAST = 6;
+  localparam int DAC_RESTART_CYCLES = 40;
+  localparam int DAC_TEST_FRAMES = 12;
+  localparam int DAC_TEST_RESTORE_FRAMES = 2;
+  localparam int DAC_TEST_RUNS_MAX = 8;
+  localparam int DAC_TEST_MATCH = 16;
+  localparam int DAC_RESET_UNJUDGED = 3;
+  localparam int ACK_SPACING_CYCLES = 5;
+  localparam int RESTORE_RESET_CYCLES = 16;
+  localparam int STEADY_FRAME = 4;
+  localparam int FRAME_CYCLES = 288;
+  localparam logic [9:0] LEVEL_MIN = 10'h200;
+  localparam logic [9:0] LEVEL_MAX = 10'h1FF;
+  localparam logic [9:0] LEVEL_ZERO = 10'h000;
+  localparam logic [9:0] LEVEL_PATTERN = 10'h155;
+  localparam logic [9:0] LEVEL_INVERTED = 10'h2AA;
+
   // Clocks
   logic clk_core = 1'b0;
   logic clk_dac = 1'b0;
@@ -280,9 +304,29 @@
   int segment_ends = 0;
   int gaps_enabled = 0;
 
+  // DAC_TEST as the ports should show it: the settings before and after the last write, the
+  // clk_dac edges since its acknowledge, and for each recorded word the earlier and the later
+  // setting allowed there. Words in the first cycles of a block reset are not judged.
+  bit dac_test_on = 1'b0;
+  bit dac_clock_stopped = 1'b0;
+  logic [13:0] dac_setting_before = '0;
+  logic [13:0] dac_setting_after = '0;
+  int dac_edges = 1000;
+  int dac_unjudged = 0;
+  logic [13:0] rec_setting_early [REC_MAX];
+  logic [13:0] rec_setting_late [REC_MAX];
+  int rec_dac_edge [REC_MAX];
+  bit rec_judged [REC_MAX];
+  int dac_runs = 0;
+  int dac_run_from [DAC_TEST_RUNS_MAX];
+  int dac_run_length [DAC_TEST_RUNS_MAX];
+
   always @(posedge clk_dac) begin
     dac_reset_run = rst_n ? 0 : (dac_reset_run < 8 ? dac_reset_run + 1 : 8);
     if (armed) begin
+      if (dac_edges < 1000) begin
+        dac_edges++;
+      end
       if (echo_sym !== dac_sym) begin
         fail($sformatf("echo_sym %h differs from dac_sym %h", echo_sym, dac_sym));
       end
@@ -292,6 +336,10 @@
       if (rec_count < REC_MAX) begin
         rec_word[rec_count] = dac_sym;
         rec_time[rec_count] = $realtime;
+        rec_setting_early[rec_count] = dac_edges > DAC_TEST_LOAD_LAST ? dac_setting_after : dac_setting_before;
+        rec_setting_late[rec_count] = dac_edges > DAC_TEST_LOAD_FIRST ? dac_setting_after : dac_setting_before;
+        rec_judged[rec_count] = dac_unjudged == 0;
+        rec_dac_edge[rec_count] = dac_edges;
         rec_count++;
       end else begin
         fail("DAC recording is full");
@@ -306,6 +354,9 @@
         tx_reset_window = 1'b0;
       end
       last_word = dac_sym;
+      if (dac_unjudged > 0) begin
+        dac_unjudged--;
+      end
     end
   end
 
@@ -325,6 +376,36 @@
     end
   end
 
+  // DAC_TEST takes a write at the clk_reg edge that raises reg_ack
+  realtime last_ack = 0;
+
+  always @(posedge reg_ack) begin
+    if (armed && dac_test_on && rst_n) begin
+      if (last_ack > 0 && $realtime - last_ack < ACK_SPACING_CYCLES * 2.0 * reg_half) begin
+        fail($sformatf("reg_ack rises %0.1f ns after the last acknowledge", $realtime - last_ack));
+      end
+      last_ack = $realtime;
+      if (reg_req && reg_we && reg_addr[11:2] == ADDR_DAC_TEST[11:2]) begin
+        if (dac_edges <= DAC_TEST_LOAD_LAST && !dac_clock_stopped) begin
+          fail("a DAC_TEST write is acknowledged before the last one has reached the ports");
+        end
+        dac_setting_before = dac_setting_after;
+        dac_setting_after = {reg_wdata[25:16], reg_wdata[3:0]};
+        dac_edges = 0;
+      end
+    end
+  end
+
+  always @(negedge rst_n) begin
+    if (armed) begin
+      dac_setting_before = '0;
+      dac_setting_after = '0;
+      dac_edges = 1000;
+      dac_unjudged = DAC_RESET_UNJUDGED;
+      last_ack = 0;
+    end
+  end
+
   // Register and power-controller inputs change at falling clk_reg edges, half a cycle from the
   // block's sampling edges. An access that does not wait is acknowledged at the third or fourth
   // rising edge after the one that first samples the request, up to three cycles later after a
@@ -1710,6 +1791,420 @@
     $display("note: %0d DAC clock pauses, %0d underflows", dac_pauses, gaps_enabled);
   endtask
 
+  // DAC test level
+  function automatic logic [31:0] dac_test_value(input logic [3:0] force_mask, input logic [9:0] level);
+    return {6'h0, level, 12'h0, force_mask};
+  endfunction
+
+  // The read straight after the write finds the new value while its clk_dac copy is on its way
+  task automatic write_dac_test(input logic [3:0] force_mask, input logic [9:0] level);
+    reg_write(ADDR_DAC_TEST, dac_test_value(force_mask, level));
+    reg_expect(ADDR_DAC_TEST, dac_test_value(force_mask, level), 32'hFFFF_FFFF, "DAC_TEST read after a write");
+  endtask
+
+  function automatic logic [39:0] forced_word(input logic [39:0] stream, input logic [13:0] setting);
+    logic [39:0] word;
+    word = stream;
+    for (int pair = 0; pair < PAIRS; pair++) begin
+      if (setting[pair]) begin
+        word[10*pair +: 10] = setting[13:4];
+      end
+    end
+    return word;
+  endfunction
+
+  // 1 if the recorded word fits the earlier setting allowed there, 2 the later one, 3 both
+  function automatic int setting_fits(input int position, input logic [39:0] stream);
+    int fits;
+    fits = 0;
+    if (rec_word[position] === forced_word(stream, rec_setting_early[position])) begin
+      fits += 1;
+    end
+    if (rec_word[position] === forced_word(stream, rec_setting_late[position])) begin
+      fits += 2;
+    end
+    return fits;
+  endfunction
+
+  function automatic bit run_starts_at(input int position);
+    for (int i = 0; i < DAC_TEST_MATCH; i++) begin
+      if (position + i >= rec_count || !rec_judged[position + i]) return 1'b0;
+      if (setting_fits(position + i, symbols_expected[i]) == 0) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic bit unforced_quiet(input logic [13:0] setting);
+    for (int pair = 0; pair < PAIRS; pair++) begin
+      if (!setting[pair] && dac_sym[10*pair +: 10] != 10'h0) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Waits for clk_dac cycles in which a pair that is not forced carries a level
+  task automatic wait_stream(input int count, input int timeout_cycles);
+    int seen;
+    int timeout;
+    seen = 0;
+    timeout = 0;
+    while (seen < count && timeout < timeout_cycles) begin
+      @(posedge clk_dac);
+      if (!unforced_quiet(dac_setting_after)) begin
+        seen++;
+      end
+      timeout++;
+    end
+    if (seen < count) begin
+      fail($sformatf("only %0d of %0d DAC words arrived on the pairs not forced", seen, count));
+    end
+  endtask
+
+  task automatic wait_stream_end(input int quiet, input int timeout_cycles);
+    int run;
+    int timeout;
+    run = 0;
+    timeout = 0;
+    while (run < quiet && timeout < timeout_cycles) begin
+      @(posedge clk_dac);
+      run = unforced_quiet(dac_setting_after) ? run + 1 : 0;
+      timeout++;
+    end
+    if (run < quiet) begin
+      fail("the pairs not forced do not fall idle");
+    end
+  endtask
+
+  // Every judged word against DAC_TEST and the model: forced pairs at LEVEL, the others idle or
+  // in a run of the model's symbol words from cleared history. A run ends at the first word that
+  // is not its next one, and that word must then be idle or start another run.
+  task automatic check_dac_test(input string what);
+    int level;
+    int loaded_at [DAC_TEST_LOAD_LAST + 1];
+    bit in_run;
+    bit switched;
+    bit still_old;
+    dac_runs = 0;
+    in_run = 1'b0;
+    level = 0;
+    switched = 1'b0;
+    still_old = 1'b0;
+    loaded_at = '{default: 0};
+    for (int position = 0; position < rec_count; position++) begin
+      int fits;
+      if (rec_setting_early[position] == rec_setting_late[position]) begin
+        if (still_old && !switched) begin
+          loaded_at[DAC_TEST_LOAD_LAST]++;
+        end
+        switched = 1'b0;
+        still_old = 1'b0;
+      end
+      if (!rec_judged[position]) begin
+        in_run = 1'b0;
+        continue;
+      end
+      fits = 0;
+      if (in_run && level < WORKLOAD_FRAMES * VECTORS) begin
+        fits = setting_fits(position, symbols_expected[level]);
+      end
+      if (fits != 0) begin
+        level++;
+        dac_run_length[dac_runs - 1] = level;
+      end else begin
+        in_run = 1'b0;
+        fits = setting_fits(position, 40'h0);
+        if (fits == 0 && run_starts_at(position)) begin
+          if (dac_runs == DAC_TEST_RUNS_MAX) begin
+            fail($sformatf("%s: more than %0d runs", what, DAC_TEST_RUNS_MAX));
+            return;
+          end
+          fits = setting_fits(position, symbols_expected[0]);
+          in_run = 1'b1;
+          level = 1;
+          dac_run_from[dac_runs] = position;
+          dac_run_length[dac_runs] = 1;
+          dac_runs++;
+        end
+      end
+      if (fits == 0) begin
+        fail($sformatf("%s: DAC word %h at %0t ps is neither idle nor a run's next symbol under DAC_TEST %h or %h (idle %h, level %0d %h)",
+                       what, rec_word[position], rec_time[position], rec_setting_early[position],
+                       rec_setting_late[position], forced_word(40'h0, rec_setting_late[position]), level,
+                       forced_word(symbols_expected[level], rec_setting_late[position])));
+        return;
+      end else if (fits == 1 && switched) begin
+        fail($sformatf("%s: DAC word %h at %0t ps returns to DAC_TEST %h after showing %h", what, rec_word[position],
+                       rec_time[position], rec_setting_early[position], rec_setting_late[position]));
+        return;
+      end else if (fits == 1) begin
+        still_old = 1'b1;
+      end else if (fits == 2 && !switched) begin
+        loaded_at[rec_dac_edge[position] - 1]++;
+        switched = 1'b1;
+      end
+    end
+    $display("note: %s: %0d runs; new DAC_TEST settings seen loaded at clk_dac edges 3 to 6: %0d, %0d, %0d, %0d",
+             what, dac_runs, loaded_at[3], loaded_at[4], loaded_at[5], loaded_at[6]);
+  endtask
+
+  // Words after clk_dac restarts: each shows one of the settings whole, never returns to one it
+  // has left, and shows the last written setting from the 40th edge on
+  task automatic check_dac_restart(input int from, input logic [13:0] settings [3]);
+    int shown;
+    int changes;
+    int reached;
+    shown = 0;
+    changes = 0;
+    reached = 0;
+    for (int position = from; position <= from + DAC_RESTART_CYCLES + DAC_TEST_MATCH; position++) begin
+      int fits;
+      fits = -1;
+      for (int s = 0; s < 3; s++) begin
+        if (rec_word[position] === forced_word(40'h0, settings[s])) begin
+          fits = s;
+        end
+      end
+      if (fits < shown) begin
+        fail($sformatf("DAC word %h at %0t ps, %0d clk_dac cycles after the restart, is not DAC_TEST %h or a later setting",
+                       rec_word[position], rec_time[position], position - from + 1, settings[shown]));
+        return;
+      end else if (fits > shown) begin
+        shown = fits;
+        changes++;
+        reached = position - from + 1;
+      end
+      if (position - from >= DAC_RESTART_CYCLES && shown != 2) begin
+        fail($sformatf("DAC_TEST %h is not on the ports %0d clk_dac cycles after the restart", settings[2],
+                       DAC_RESTART_CYCLES));
+        return;
+      end
+    end
+    $display("note: after the clk_dac restart the ports change setting %0d times and show the last one from edge %0d",
+             changes, reached);
+  endtask
+
+  task automatic test_dac_test();
+    logic [13:0] stopped_settings [3];
+    int restart;
+    int last_write;
+    longint span;
+    bring_up(1'b1, 0);
+    $readmemh($sformatf("tests/cases/sym_workload_t%0d.hex", taps), symbols_expected);
+    dac_test_on = 1'b1;
+
+    // reset value, fields, bits outside them, low address bits
+    reg_expect(ADDR_DAC_TEST, 32'h0, 32'hFFFF_FFFF, "DAC_TEST reset value");
+    reg_write(ADDR_DAC_TEST, 32'hFFFF_FFFF);
+    reg_expect(ADDR_DAC_TEST, DAC_TEST_FIELDS, 32'hFFFF_FFFF, "DAC_TEST after writing ones");
+    reg_write(ADDR_DAC_TEST + 12'h3, ~DAC_TEST_FIELDS | dac_test_value(4'b1001, LEVEL_MIN));
+    reg_expect(ADDR_DAC_TEST + 12'h2, dac_test_value(4'b1001, LEVEL_MIN), 32'hFFFF_FFFF,
+               "DAC_TEST after writing ones outside its fields");
+
+    // each pair alone and all four, TX_ENABLE 0
+    write_dac_test(4'b0001, LEVEL_MIN);
+    write_dac_test(4'b0010, LEVEL_MAX);
+    write_dac_test(4'b0100, LEVEL_PATTERN);
+    write_dac_test(4'b1000, LEVEL_INVERTED);
+    write_dac_test(4'b1111, LEVEL_MAX);
+
+    // two writes while clk_dac is stopped; the words after its restart are checked apart
+    stopped_settings = '{{LEVEL_MAX, 4'b1111}, {LEVEL_PATTERN, 4'b0011}, {LEVEL_INVERTED, 4'b1110}};
+    repeat (DAC_TEST_MATCH) @(posedge clk_dac);
+    dac_clock_stopped = 1'b1;
+    dac_pause = 1'b1;
+    write_dac_test(4'b0011, LEVEL_PATTERN);
+    write_dac_test(4'b1110, LEVEL_INVERTED);
+    restart = rec_count;
+    dac_unjudged = DAC_RESTART_CYCLES + DAC_TEST_MATCH + 1;
+    dac_edges = 1000;
+    dac_setting_before = dac_setting_after;
+    dac_pause = 1'b0;
+    dac_clock_stopped = 1'b0;
+    repeat (DAC_RESTART_CYCLES + 2 * DAC_TEST_MATCH) @(posedge clk_dac);
+    check_dac_restart(restart, stopped_settings);
+
+    if (pmc_tx_idle !== 1'b1) begin
+      fail("pmc_tx_idle is not 1 with every pair forced");
+    end
+    reg_expect(ADDR_STATUS, STATUS_TX_IDLE, 32'h3F, "STATUS with every pair forced");
+    reg_expect(ADDR_UNDERFLOWS, 32'h0, 32'hFFFF, "UNDERFLOWS with every pair forced");
+
+    // full-rate traffic; pair A is forced as the run starts and released in it
+    write_dac_test(4'b0001, LEVEL_MIN);
+    start_sequence(SOURCE_PLAIN1);
+    pcs_limit = BLOCKS * DAC_TEST_FRAMES;
+    enable_tx();
+    wait_stream(VECTORS / 2, 4000);
+    if (pmc_tx_idle !== 1'b0) begin
+      fail("pmc_tx_idle is 1 in traffic with a pair forced");
+    end
+    reg_expect(ADDR_STATUS, STATUS_TX_BUSY, STATUS_TX_BUSY | STATUS_TX_IDLE, "STATUS in traffic with a pair forced");
+    write_dac_test(4'b0000, LEVEL_MIN);
+
+    // each pair alone and all four amid the run, at both ends of the range and at 0
+    for (int step = 0; step < 7; step++) begin
+      logic [3:0] force_mask;
+      logic [9:0] level;
+      force_mask = (step < 4) ? 4'(1 << step) : 4'b1111;
+      level = (step % 3 == 0) ? LEVEL_MAX : (step % 3 == 1) ? LEVEL_ZERO : LEVEL_MIN;
+      repeat (8 + $urandom_range(24)) @(posedge clk_dac);
+      write_dac_test(force_mask, level);
+    end
+
+    // two writes in a row, the second changing LEVEL and FORCE together, then LEVEL alone
+    reg_write(ADDR_DAC_TEST, dac_test_value(4'b0011, LEVEL_PATTERN));
+    reg_write(ADDR_DAC_TEST, dac_test_value(4'b0110, LEVEL_INVERTED));
+    reg_expect(ADDR_DAC_TEST, dac_test_value(4'b0110, LEVEL_INVERTED), 32'hFFFF_FFFF, "DAC_TEST after two writes");
+    write_dac_test(4'b0110, LEVEL_PATTERN);
+    write_dac_test(4'b0101, LEVEL_MAX);
+    last_write = rec_count;
+
+    // the PCS stops with TX_ENABLE 1, so the run ends in one counted underflow
+    wait_blocks(pcs_limit, 400 * DAC_TEST_FRAMES);
+    wait_stream_end(20, 4000);
+    write_dac_test(4'b1100, LEVEL_PATTERN);
+    reg_expect(ADDR_UNDERFLOWS, 32'h1, 32'hFFFF, "UNDERFLOWS after the run with pairs forced");
+    reg_expect(ADDR_FRAMES, DAC_TEST_FRAMES, 32'hFFFF_FFFF, "FRAMES after the run with pairs forced");
+    reg_expect(ADDR_STATUS, 32'h0, 32'h3F, "STATUS after the run, TX_ENABLE 1");
+    if (pmc_tx_idle !== 1'b0) begin
+      fail("pmc_tx_idle is 1 with TX_ENABLE 1");
+    end
+    disable_and_wait_idle("dactest");
+    reg_expect(ADDR_STATUS, STATUS_TX_IDLE, 32'h3F, "STATUS after TX_ENABLE is cleared, pairs forced");
+    span = block_cycle[BLOCKS * (DAC_TEST_FRAMES - 1)] - block_cycle[BLOCKS * STEADY_FRAME];
+    span = (span + (DAC_TEST_FRAMES - 1 - STEADY_FRAME) / 2) / (DAC_TEST_FRAMES - 1 - STEADY_FRAME);
+    $display("note: dactest: %0d clk_core cycles per frame with pairs forced", span);
+    if (span != FRAME_CYCLES) begin
+      fail($sformatf("%0d clk_core cycles per frame with pairs forced, expected %0d", span, FRAME_CYCLES));
+    end
+
+    // power-down, forcing in txoff
+    @(negedge clk_reg);
+    pmc_iso = 1'b1;
+    @(negedge clk_reg);
+    pmc_tx_rst_n = 1'b0;
+    tx_reset_window = 1'b1;
+    pcs_restart = 1'b1;
+    pcs_limit = BLOCKS * DAC_TEST_RESTORE_FRAMES;
+    write_dac_test(4'b1010, LEVEL_MIN);
+    reg_expect(ADDR_STATUS, STATUS_TX_IDLE, 32'h3F, "STATUS in txoff with pairs forced");
+    reg_expect(ADDR_UNDERFLOWS, 32'h1, 32'hFFFF, "UNDERFLOWS in txoff with pairs forced");
+    write_dac_test(4'b1011, LEVEL_MAX);
+    if (pmc_tx_idle !== 1'b1 || pcs_index != 0) begin
+      fail($sformatf("in txoff with pairs forced: pmc_tx_idle %b, %0d PCS blocks taken", pmc_tx_idle, pcs_index));
+    end
+
+    // restore, with a DAC_TEST write raised at the edge at which pmc_iso falls
+    repeat (RESTORE_RESET_CYCLES) @(posedge clk_core);
+    @(negedge clk_reg);
+    pmc_tx_rst_n = 1'b1;
+    @(negedge clk_reg);
+    fork
+      begin
+        @(negedge clk_reg);
+        pmc_iso = 1'b0;
+      end
+      reg_write(ADDR_DAC_TEST, dac_test_value(4'b0100, LEVEL_PATTERN));
+    join
+    reg_expect(ADDR_DAC_TEST, dac_test_value(4'b0100, LEVEL_PATTERN), 32'hFFFF_FFFF, "DAC_TEST written as pmc_iso falls");
+
+    // frames from cleared history after restore, pair C forced
+    start_sequence(SOURCE_PLAIN1);
+    enable_tx();
+    wait_blocks(pcs_limit, 2000);
+    disable_and_wait_idle("dactest, after restore");
+    reg_expect(ADDR_UNDERFLOWS, 32'h1, 32'hFFFF, "UNDERFLOWS after restore with a pair forced");
+    reg_expect(ADDR_FRAMES, DAC_TEST_FRAMES + DAC_TEST_RESTORE_FRAMES, 32'hFFFF_FFFF,
+               "FRAMES after restore with a pair forced");
+    write_dac_test(4'b0000, LEVEL_PATTERN);
+    repeat (DAC_TEST_MATCH) @(posedge clk_dac);
+
+    check_dac_test("dactest");
+    if (dac_runs != 2 || dac_run_length[0] != VECTORS * DAC_TEST_FRAMES ||
+        dac_run_length[1] != VECTORS * DAC_TEST_RESTORE_FRAMES) begin
+      fail($sformatf("dactest: %0d runs of %0d and %0d words, expected %0d and %0d", dac_runs, dac_run_length[0],
+                     dac_run_length[1], VECTORS * DAC_TEST_FRAMES, VECTORS * DAC_TEST_RESTORE_FRAMES));
+    end else if (last_write >= dac_run_from[0] + dac_run_length[0]) begin
+      fail("dactest: the writes meant for the run came after its end");
+    end
+  endtask
+
+  task automatic test_dac_reset();
+    int reset_position;
+    int flush_end;
+    bring_up(1'b1, 0);
+    $readmemh($sformatf("tests/cases/sym_workload_t%0d.hex", taps), symbols_expected);
+    dac_test_on = 1'b1;
+
+    // traffic with pair C forced
+    write_dac_test(4'b0100, LEVEL_MAX);
+    start_sequence(SOURCE_PLAIN1);
+    pcs_limit = BLOCKS * 8;
+    enable_tx();
+    wait_blocks(BLOCKS * 2 + 17, 2000);
+    wait_stream(VECTORS / 2, 4000);
+
+    // TX-domain reset alone; DAC_TEST keeps its value, takes a write in the reset and another in
+    // the first cycle after it
+    @(negedge clk_reg);
+    pmc_tx_rst_n = 1'b0;
+    tx_reset_window = 1'b1;
+    reset_position = rec_count;
+    reg_expect(ADDR_DAC_TEST, dac_test_value(4'b0100, LEVEL_MAX), 32'hFFFF_FFFF, "DAC_TEST in the TX-domain reset");
+    write_dac_test(4'b0100, LEVEL_MIN);
+    pmc_tx_rst_n = 1'b1;
+    pcs_restart = 1'b1;
+    write_dac_test(4'b0101, LEVEL_MAX);
+    wait_blocks(BLOCKS + 9, 2000);
+    wait_stream(VECTORS, 4000);
+    reg_expect(ADDR_UNDERFLOWS, 32'h0, 32'hFFFF, "UNDERFLOWS after the TX-domain reset with a pair forced");
+
+    // block reset alone amid the run; DAC_TEST read at the release
+    #1.3;
+    rst_n = 1'b0;
+    ctrl_value = TX_CLK_EN;
+    tx_enable_state = 0;
+    tx_reset_window = 1'b1;
+    pcs_limit = 0;
+    repeat (4) @(negedge clk_reg);
+    fork
+      begin
+        @(negedge clk_reg);
+        rst_n = 1'b1;
+        pcs_restart = 1'b1;
+      end
+      reg_expect(ADDR_DAC_TEST, 32'h0, 32'hFFFF_FFFF, "DAC_TEST read at the release of the block reset", 1'b1);
+    join
+    repeat (DAC_TEST_MATCH) @(posedge clk_dac);
+
+    // a second block reset with pairs forced, and a DAC_TEST write raised at its release
+    write_dac_test(4'b1001, LEVEL_PATTERN);
+    repeat (DAC_TEST_MATCH) @(posedge clk_dac);
+    #0.9;
+    rst_n = 1'b0;
+    repeat (4) @(negedge clk_reg);
+    fork
+      begin
+        @(negedge clk_reg);
+        rst_n = 1'b1;
+      end
+      reg_write(ADDR_DAC_TEST, dac_test_value(4'b0010, LEVEL_INVERTED), 1'b1);
+    join
+    reg_expect(ADDR_DAC_TEST, dac_test_value(4'b0010, LEVEL_INVERTED), 32'hFFFF_FFFF,
+               "DAC_TEST written at the release of the block reset");
+    reg_expect(ADDR_CTRL, TX_CLK_EN, 32'hFFFF_FFFF, "CTRL after the block reset");
+    repeat (DAC_TEST_MATCH) @(posedge clk_dac);
+
+    check_dac_test("dacreset");
+    flush_end = reset_position + FLUSH_DAC_CYCLES;
+    if (dac_runs != 2) begin
+      fail($sformatf("dacreset: %0d runs, expected one before and one after the TX-domain reset", dac_runs));
+    end else if (dac_run_from[0] + dac_run_length[0] > flush_end || dac_run_from[1] < flush_end) begin
+      fail($sformatf("dacreset: the first run ends at %0t ps, after the flush", rec_time[dac_run_from[0] + dac_run_length[0]]));
+    end else if (dac_run_length[1] < VECTORS) begin
+      fail($sformatf("dacreset: the run after the TX-domain reset has %0d words before the block reset", dac_run_length[1]));
+    end
+  endtask
+
   // Watchdog
   initial begin
     real limit_us;
@@ -1752,6 +2247,8 @@
       "resets": test_resets();
       "txoff": test_txoff();
       "stalls": test_stalls();
+      "dactest": test_dac_test();
+      "dacreset": test_dac_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("note: TAPS %0d, %0d PCS blocks accepted, %0d DAC cycles recorded, %0d gaps", taps,
