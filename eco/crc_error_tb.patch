diff -ruN a/tb/models/fakeram7_256x256.sv b/tb/models/fakeram7_256x256.sv
--- a/tb/models/fakeram7_256x256.sv
+++ b/tb/models/fakeram7_256x256.sv
@@ -12,7 +12,9 @@
 // rising clk edge, while the block is held in reset: a run that starts from random flip-flop
 // values may write a bank in the first edges, before the reset synchroniser asserts, and the
 // preload stands in for software loading the banks after reset.
-// +gen_fault=<bank>:<address>:<bit>:<value> makes one cell of one bank read as value.
+// +gen_fault=<bank>:<address>:<bit>:<value> makes one cell of one bank read as value, and
+// +gen_fault<N>=<address>:<bit>:<value> one cell of bank N, so that one run can hold a fault in
+// every bank. A bank takes at most one of each.
 module fakeram7_256x256 (
   output reg [255:0] rd_out,
   input      [7:0]   addr_in,
@@ -30,6 +32,10 @@
   integer fault_bit;
   integer fault_value;
   reg     fault_on;
+  integer own_address;
+  integer own_bit;
+  integer own_value;
+  reg     own_on;
 
   // bank number from the instance name: first digits after "g_bank"
   function automatic integer bank_of(input string name);
@@ -60,6 +66,7 @@
     string name;
     string directory;
     string fault_text;
+    string own_text;
     string path;
     integer fields;
     name = $sformatf("%m");
@@ -72,6 +79,14 @@
       end
       fault_on = fault_bank == bank;
     end
+    own_on = 1'b0;
+    if (bank >= 0 && $value$plusargs($sformatf("gen_fault%0d=%%s", bank), own_text)) begin
+      fields = $sscanf(own_text, "%d:%d:%d", own_address, own_bit, own_value);
+      if (fields != 3) begin
+        $fatal(1, "+gen_fault%0d=%s: expected <address>:<bit>:<value>", bank, own_text);
+      end
+      own_on = 1'b1;
+    end
     if ($test$plusargs("gen_preload")) begin
       if (!$value$plusargs("gen_dir=%s", directory)) begin
         directory = "tests/cases/gen";
@@ -85,12 +100,15 @@
     end
   end
 
-  // stored word as read, with the planted fault
+  // stored word as read, with the planted faults
   function automatic [255:0] read_word(input [7:0] address);
     read_word = mem[address];
     if (fault_on && address == fault_address[7:0]) begin
       read_word[fault_bit] = fault_value[0];
     end
+    if (own_on && address == own_address[7:0]) begin
+      read_word[own_bit] = own_value[0];
+    end
   endfunction
 
   always @(posedge clk) begin
diff -ruN a/tb/txe_tb.sv b/tb/txe_tb.sv
--- a/tb/txe_tb.sv
+++ b/tb/txe_tb.sv
@@ -104,6 +104,27 @@
   localparam logic [9:0] LEVEL_PATTERN = 10'h155;
   localparam logic [9:0] LEVEL_INVERTED = 10'h2AA;
 
+  // CRC error. A CTRL write is performed more than 20 ns before its reg_ack rises.
+  localparam logic [31:0] CRC_ERR = 32'h8;
+  localparam int FRAME_BITS = 3259;
+  localparam int INFO_BITS = 1723;
+  localparam int CODED_BITS = 2048;
+  localparam int UNCODED_BITS = 1536;
+  localparam int PARITY_BITS = 325;
+  localparam int AUX_BIT = 3250;
+  localparam int CRC_LSB = 3258;
+  localparam int GEN_WORDS = 247;
+  localparam int BANKS = 9;
+  localparam logic [64:0] IDLE_BLOCK = 65'h3D;
+  localparam int CRC_FRAME_MAX = 128;
+  localparam int ARM_MAX = 64;
+  localparam int CTRL_READ_MAX = 512;
+  localparam int RESET_MAX = 8;
+  localparam int SWEEP_FIRST = 8;
+  localparam int SWEEP_LAST = 34;
+  localparam real ACK_AFTER_WRITE = 20.0;
+  localparam real NEVER = 1.0e15;
+
   // Clocks
   logic clk_core = 1'b0;
   logic clk_dac = 1'b0;
@@ -238,6 +259,36 @@
     end
   end
 
+  // CRC error: frames as the framer should build them from the blocks it takes. A frame that
+  // TX_ENABLE at 0 completes with idle blocks ends at a clk_core edge that the ports do not show,
+  // so its end is known only between the clearing write and pmc_tx_idle.
+  bit crc_tracking = 1'b0;
+  int crc_frames = 0;
+  int crc_fill = 0;
+  bit crc_fresh = 1'b1;
+  logic [64:0] crc_block [CRC_FRAME_MAX * BLOCKS];
+  bit crc_aux [CRC_FRAME_MAX];
+  bit crc_frame_fresh [CRC_FRAME_MAX];
+  realtime crc_end_min [CRC_FRAME_MAX];
+  realtime crc_end_max [CRC_FRAME_MAX];
+  bit crc_hit [CRC_FRAME_MAX];
+  bit crc_explained [CRC_FRAME_MAX];
+  logic [PARITY_BITS-1:0] parity_row [INFO_BITS];
+
+  // Armings, CTRL reads and block resets as seen at the ports
+  int arm_count = 0;
+  realtime arm_take [ARM_MAX];
+  realtime arm_ack [ARM_MAX];
+  string arm_what [ARM_MAX];
+  int arm_frame [ARM_MAX];
+  int ctrl_read_count = 0;
+  realtime ctrl_read_take [CTRL_READ_MAX];
+  realtime ctrl_read_ack [CTRL_READ_MAX];
+  bit ctrl_read_state [CTRL_READ_MAX];
+  string ctrl_read_what [CTRL_READ_MAX];
+  int block_reset_count = 0;
+  realtime block_reset_time [RESET_MAX];
+
   // PCS source
   int pcs_index = 0;
   int pcs_limit = 0;
@@ -271,6 +322,9 @@
         block_cycle[pcs_index] = core_cycle;
         block_time[pcs_index] = $realtime;
       end
+      if (crc_tracking) begin
+        expect_block(pcs_data, $realtime);
+      end
       pcs_index++;
       accepted_total++;
     end
@@ -1074,10 +1128,11 @@
                    32'hFFFF_FFFF, $sformatf("COEF pair %0d tap %0d read-back", pair, k));
       end
     end
+    // CRC_ERR stays armed from here to the block reset below, since no frame is sent before it
     write_ctrl(32'hFFFF_FFFE);
-    reg_expect(ADDR_CTRL, TX_CLK_EN | AUX, 32'hFFFF_FFFF, "CTRL read-back");
+    reg_expect(ADDR_CTRL, TX_CLK_EN | AUX | CRC_ERR, 32'hFFFF_FFFF, "CTRL read-back");
     write_ctrl(32'h0);
-    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL read-back, TX clock off");
+    reg_expect(ADDR_CTRL, CRC_ERR, 32'hFFFF_FFFF, "CTRL read-back, TX clock off");
     write_ctrl(TX_CLK_EN);
     reg_write(ADDR_UNDERFLOWS, 32'hFFFF_FFFF);
     reg_expect(ADDR_UNDERFLOWS, 32'h0, 32'hFFFF_FFFF, "UNDERFLOWS after a write");
@@ -1097,7 +1152,7 @@
       reg_write(unmapped[i], 32'hFFFF_FFFF);
       reg_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, $sformatf("unmapped address 0x%03h", unmapped[i]));
     end
-    reg_expect(ADDR_CTRL, TX_CLK_EN, 32'hFFFF_FFFF, "CTRL after unmapped writes");
+    reg_expect(ADDR_CTRL, TX_CLK_EN | CRC_ERR, 32'hFFFF_FFFF, "CTRL after unmapped writes");
     for (int i = 0; i < 8; i++) begin
       reg_expect(ADDR_STAGE + 12'(4 * i), ~(32'hA5C3_0F00 ^ (32'h1111_1111 * i)), 32'hFFFF_FFFF,
                  "STAGE after unmapped writes");
@@ -1109,6 +1164,10 @@
       end
     end
 
+    // the block reset clears the armed CRC error
+    apply_block_reset();
+    reg_expect(ADDR_CTRL, TX_CLK_EN, 32'hFFFF_FFFF, "CTRL after the block reset");
+
     // frame-buffer BIST leaves its done bit for the clamp test
     reg_write(ADDR_BIST_CTRL, 32'h2);
     value = 0;
@@ -1285,6 +1344,13 @@
         expected_fail[bank] = 1'b1;
       end
     end
+    for (int b = 0; b < BANKS; b++) begin
+      if ($value$plusargs($sformatf("gen_fault%0d=%%s", b), argument)) begin
+        if ($sscanf(argument, "%d:%d:%d", address, bit_index, stuck) == 3) begin
+          expected_fail[b] = 1'b1;
+        end
+      end
+    end
     if ($value$plusargs("fb_fault=%s", argument)) begin
       if ($sscanf(argument, "%d:%d:%d:%d", buffer, address, bit_index, stuck) == 4) begin
         expected_fail[9 + buffer] = 1'b1;
@@ -2205,6 +2271,710 @@
     end
   endtask
 
+  task automatic expect_block(input logic [64:0] data, input realtime at);
+    if (crc_frames >= CRC_FRAME_MAX) begin
+      fail("too many frames for the CRC check");
+      return;
+    end
+    if (crc_fill == 0) begin
+      crc_frame_fresh[crc_frames] = crc_fresh;
+      crc_fresh = 1'b0;
+    end
+    crc_block[crc_frames * BLOCKS + crc_fill] = data;
+    crc_fill++;
+    if (crc_fill == BLOCKS) begin
+      crc_aux[crc_frames] = ctrl_value[2];
+      crc_end_min[crc_frames] = at;
+      crc_end_max[crc_frames] = at;
+      crc_hit[crc_frames] = 1'b0;
+      crc_frames++;
+      crc_fill = 0;
+    end
+  endtask
+
+  // The request is taken at the first clk_reg edge that samples reg_req at 1 with reg_ack at 0
+  realtime last_take = 0;
+  realtime last_ack_rise = 0;
+  bit request_taken = 1'b0;
+
+  always @(posedge clk_reg) begin
+    if (reg_req && !reg_ack && !request_taken) begin
+      last_take = $realtime;
+      request_taken = 1'b1;
+    end else if (!reg_req) begin
+      request_taken = 1'b0;
+    end
+  end
+
+  always @(posedge reg_ack) begin
+    last_ack_rise = $realtime;
+  end
+
+  // Both resets set the scrambler to all ones, and only an idle transmitter is reset here
+  always @(negedge rst_n) begin
+    if (crc_tracking) begin
+      if (block_reset_count < RESET_MAX) begin
+        block_reset_time[block_reset_count] = $realtime;
+        block_reset_count++;
+      end
+      if (crc_fill != 0) begin
+        fail("block reset with a frame open in the CRC test");
+      end
+      crc_fresh = 1'b1;
+    end
+  end
+
+  always @(negedge pmc_tx_rst_n) begin
+    if (crc_tracking) begin
+      if (crc_fill != 0) begin
+        fail("TX-domain reset with a frame open in the CRC test");
+      end
+      crc_fresh = 1'b1;
+    end
+  end
+
+  task automatic arm_crc(input string what);
+    reg_write(ADDR_CTRL, ctrl_value | CRC_ERR);
+    if (arm_count >= ARM_MAX) begin
+      fail("too many armings");
+      return;
+    end
+    arm_take[arm_count] = last_take;
+    arm_ack[arm_count] = last_ack_rise;
+    arm_what[arm_count] = what;
+    arm_frame[arm_count] = -1;
+    arm_count++;
+  endtask
+
+  // CTRL read; CRC_ERR is judged once the line shows which frames were hit
+  task automatic read_crc_state(input string what, output bit state);
+    logic [31:0] value;
+    reg_read(ADDR_CTRL, value);
+    if ((value & ~CRC_ERR) !== ctrl_value) begin
+      fail($sformatf("%s: CTRL reads %h, expected %h with CRC_ERR either", what, value, ctrl_value));
+    end
+    state = value[3];
+    if (ctrl_read_count < CTRL_READ_MAX) begin
+      ctrl_read_take[ctrl_read_count] = last_take;
+      ctrl_read_ack[ctrl_read_count] = last_ack_rise;
+      ctrl_read_state[ctrl_read_count] = value[3];
+      ctrl_read_what[ctrl_read_count] = what;
+      ctrl_read_count++;
+    end else begin
+      fail("too many CTRL reads");
+    end
+  endtask
+
+  task automatic read_crc_states(input string what, input int count);
+    bit state;
+    for (int i = 0; i < count; i++) begin
+      read_crc_state($sformatf("%s, read %0d", what, i), state);
+    end
+  endtask
+
+  // Clears TX_ENABLE; an open frame is completed with idle blocks
+  task automatic disable_crc(input string what);
+    realtime cleared;
+    int open;
+    write_ctrl(ctrl_value & ~TX_ENABLE);
+    cleared = last_take;
+    open = -1;
+    if (crc_fill > 0) begin
+      open = crc_frames;
+      while (crc_fill > 0) begin
+        expect_block(IDLE_BLOCK, cleared);
+      end
+      crc_end_max[open] = NEVER;
+    end
+    wait_idle(last_request, what);
+    if (open >= 0) begin
+      crc_end_max[open] = $realtime;
+    end
+  endtask
+
+  task automatic wait_frames(input int count, input int timeout_cycles);
+    longint limit;
+    limit = core_cycle + timeout_cycles;
+    while (crc_frames < count && core_cycle < limit) begin
+      @(posedge clk_core);
+    end
+    if (crc_frames < count) begin
+      fail($sformatf("only %0d of %0d frames filled", crc_frames, count));
+    end
+  endtask
+
+  // Generator rows: bit 7j + r of word k is P[7k + r][j]
+  task automatic load_generator();
+    logic [255:0] words [256];
+    string directory;
+    if (!$value$plusargs("gen_dir=%s", directory)) begin
+      directory = "tests/cases/gen";
+    end
+    for (int i = 0; i < INFO_BITS; i++) begin
+      parity_row[i] = '0;
+    end
+    for (int b = 0; b < BANKS; b++) begin
+      $readmemh($sformatf("%s/bank%0d.hex", directory, b), words);
+      for (int k = 0; k < GEN_WORDS; k++) begin
+        for (int w = 0; w < 256; w++) begin
+          int column;
+          int row;
+          column = (256 * b + w) / 7;
+          row = 7 * k + (256 * b + w) % 7;
+          if (column < PARITY_BITS && row < INFO_BITS) begin
+            parity_row[row][column] = words[k][w];
+          end
+        end
+      end
+    end
+  endtask
+
+  function automatic logic [7:0] frame_crc(input logic [FRAME_BITS-1:0] bits);
+    logic [7:0] crc;
+    bit feedback;
+    crc = 8'h00;
+    for (int n = 0; n <= AUX_BIT; n++) begin
+      feedback = crc[7] ^ bits[n];
+      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
+    end
+    return crc;
+  endfunction
+
+  function automatic logic [FRAME_BITS-1:0] expected_frame(input int frame);
+    logic [FRAME_BITS-1:0] bits;
+    logic [7:0] crc;
+    bits = '0;
+    for (int k = 0; k < BLOCKS; k++) begin
+      for (int i = 0; i < 65; i++) begin
+        bits[65 * k + i] = crc_block[frame * BLOCKS + k][i];
+      end
+    end
+    bits[AUX_BIT] = crc_aux[frame];
+    crc = frame_crc(bits);
+    for (int i = 0; i < 8; i++) begin
+      bits[AUX_BIT + 1 + i] = crc[7 - i];
+    end
+    return bits;
+  endfunction
+
+  // The receiver's decision on one pair, with the channel of check_line
+  function automatic bit decide_level(input int position, input int pair, output int level);
+    longint total;
+    logic [19:0] offset;
+    bit found;
+    total = longint'(signed_value(32'(rec_word[position][10*pair +: 10]), 10)) * 1024;
+    for (int k = 1; k <= taps && k <= position; k++) begin
+      total += longint'(coef_start[pair][k-1]) *
+               longint'(signed_value(32'(rec_word[position - k][10*pair +: 10]), 10));
+    end
+    found = 1'b0;
+    level = 0;
+    for (int x = -15; x <= 15; x += 2) begin
+      offset = 20'(longint'(x) * 32768 - total);
+      if (offset < 20'd1024) begin
+        level = x;
+        found = 1'b1;
+      end
+    end
+    return found;
+  endfunction
+
+  // 256 vectors from position back to coded and uncoded bits
+  logic [CODED_BITS-1:0] line_coded;
+  logic [UNCODED_BITS-1:0] line_uncoded;
+
+  function automatic bit demap_frame(input int from);
+    int first [PAIRS];
+    word_report = "";
+    for (int m = 0; m < VECTORS; m++) begin
+      for (int pair = 0; pair < PAIRS; pair++) begin
+        int level;
+        int symbol;
+        int i;
+        int j;
+        int a;
+        int b;
+        if (!decide_level(from + m, pair, level)) begin
+          word_report = $sformatf("no level fits DAC word %h on pair %0d at %0t ps", rec_word[from + m], pair,
+                                  rec_time[from + m]);
+          return 1'b0;
+        end
+        if (m % 2 == 0) begin
+          first[pair] = level;
+          continue;
+        end
+        symbol = 4 * (m / 2) + pair;
+        i = (first[pair] + 15) / 2;
+        j = (level + 15) / 2;
+        if (i % 2 != j % 2) begin
+          word_report = $sformatf("levels %0d and %0d of symbol %0d are no DSQ point (word at %0t ps)", first[pair],
+                                  level, symbol, rec_time[from + m]);
+          return 1'b0;
+        end
+        a = i / 2;
+        b = j / 2;
+        line_coded[4 * symbol] = i[0];
+        line_coded[4 * symbol + 1] = a[0];
+        line_coded[4 * symbol + 2] = b[0];
+        line_coded[4 * symbol + 3] = b[1] ^ a[1];
+        line_uncoded[3 * symbol] = a[1];
+        line_uncoded[3 * symbol + 1] = a[2];
+        line_uncoded[3 * symbol + 2] = b[2];
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // Every frame on the line: levels, DSQ points, parity, descrambler, CRC, and the bits against
+  // the frame the bench sent. Exactly bit 3,258 may differ, and then the frame counts as hit.
+  task automatic receive_frames(input string what);
+    int position;
+    int frame;
+    int hits;
+    logic [57:0] history;
+    position = 0;
+    frame = 0;
+    hits = 0;
+    history = '1;
+    while (position < rec_count) begin
+      int last;
+      if (rec_word[position] == 40'h0) begin
+        position++;
+        continue;
+      end
+      last = position;
+      while (last < rec_count && rec_word[last] != 40'h0) begin
+        last++;
+      end
+      if ((last - position) % VECTORS != 0) begin
+        fail($sformatf("%s: the run from %0t ps has %0d words, not whole frames", what, rec_time[position],
+                       last - position));
+      end
+      for (int from = position; from + VECTORS <= last; from += VECTORS) begin
+        logic [FRAME_BITS-1:0] scrambled;
+        logic [FRAME_BITS-1:0] plain;
+        logic [FRAME_BITS-1:0] difference;
+        logic [PARITY_BITS-1:0] parity;
+        logic [7:0] crc_seen;
+        logic [7:0] crc_computed;
+        int first_difference;
+        if (frame >= crc_frames) begin
+          fail($sformatf("%s: frame %0d from %0t ps was never sent", what, frame, rec_time[from]));
+          return;
+        end
+        if (!demap_frame(from)) begin
+          fail($sformatf("%s: frame %0d: %s", what, frame, word_report));
+          return;
+        end
+        for (int n = 0; n < INFO_BITS; n++) begin
+          scrambled[n] = line_coded[n];
+        end
+        for (int t = 0; t < UNCODED_BITS; t++) begin
+          scrambled[INFO_BITS + t] = line_uncoded[t];
+        end
+
+        // parity from the line's own information bits
+        parity = '0;
+        for (int n = 0; n < INFO_BITS; n++) begin
+          if (scrambled[n]) begin
+            parity ^= parity_row[n];
+          end
+        end
+        for (int p = 0; p < PARITY_BITS; p++) begin
+          if (line_coded[INFO_BITS + p] !== parity[p]) begin
+            fail($sformatf("%s: frame %0d from %0t ps: parity bit %0d is %b, the generator gives %b", what, frame,
+                           rec_time[from], p, line_coded[INFO_BITS + p], parity[p]));
+            break;
+          end
+        end
+
+        // descrambler, d[n] = s[n] ^ s[n-39] ^ s[n-58]
+        if (crc_frame_fresh[frame]) begin
+          history = '1;
+        end
+        for (int n = 0; n < FRAME_BITS; n++) begin
+          plain[n] = scrambled[n] ^ history[38] ^ history[57];
+          history = {history[56:0], scrambled[n]};
+        end
+
+        crc_computed = frame_crc(plain);
+        for (int i = 0; i < 8; i++) begin
+          crc_seen[7 - i] = plain[AUX_BIT + 1 + i];
+        end
+        difference = plain ^ expected_frame(frame);
+        first_difference = -1;
+        for (int n = FRAME_BITS - 1; n >= 0; n--) begin
+          if (difference[n]) begin
+            first_difference = n;
+          end
+        end
+        if (difference == '0) begin
+          if (crc_seen != crc_computed) begin
+            fail($sformatf("%s: frame %0d matches the frame sent but fails its CRC", what, frame));
+          end
+        end else if (first_difference == CRC_LSB) begin
+          crc_hit[frame] = 1'b1;
+          hits++;
+          if ((crc_seen ^ crc_computed) != 8'h01) begin
+            fail($sformatf("%s: frame %0d: CRC %h received, %h computed", what, frame, crc_seen, crc_computed));
+          end
+        end else begin
+          fail($sformatf("%s: frame %0d from %0t ps differs from the frame sent in %0d bits, the first at bit %0d",
+                         what, frame, rec_time[from], $countones(difference), first_difference));
+        end
+        frame++;
+      end
+      position = last;
+    end
+    if (frame != crc_frames) begin
+      fail($sformatf("%s: %0d frames on the line, %0d sent", what, frame, crc_frames));
+    end
+    $display("note: %s: %0d frames descrambled, %0d with the CRC error in bit 3,258", what, frame, hits);
+  endtask
+
+  function automatic bit reset_between(input realtime from, input realtime to);
+    for (int r = 0; r < block_reset_count; r++) begin
+      if (block_reset_time[r] > from && block_reset_time[r] < to) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // Each arming hits the first frame whose CRC cycle starts at or after the edge Ew that performs
+  // the write, and Ew lies after the request is taken and over 20 ns before reg_ack rises. Where
+  // the frame end E falls between the two, either that frame or the next may be the one.
+  task automatic judge_crc_errors(input string what);
+    int first [ARM_MAX];
+    bit sure [ARM_MAX];
+    bit void_arm [ARM_MAX];
+    int either_count;
+    either_count = 0;
+    for (int f = 0; f < crc_frames; f++) begin
+      crc_explained[f] = 1'b0;
+    end
+    for (int a = 0; a < arm_count; a++) begin
+      int f;
+      f = 0;
+      while (f < crc_frames && crc_end_max[f] < arm_take[a]) begin
+        f++;
+      end
+      first[a] = f;
+      void_arm[a] = reset_between(arm_ack[a], f < crc_frames ? crc_end_min[f] : NEVER);
+      sure[a] = f < crc_frames && crc_end_min[f] >= arm_ack[a] - ACK_AFTER_WRITE;
+      if (f + 1 < crc_frames && crc_end_min[f + 1] < arm_ack[a] - ACK_AFTER_WRITE) begin
+        fail($sformatf("%s: two frame ends fall within the arming '%s'", what, arm_what[a]));
+      end
+      if (!void_arm[a] && f == crc_frames) begin
+        fail($sformatf("%s: the arming '%s' has no frame after it", what, arm_what[a]));
+        void_arm[a] = 1'b1;
+      end
+    end
+
+    // sure armings first, then each open one takes a hit frame that no other arming explains
+    for (int a = 0; a < arm_count; a++) begin
+      if (void_arm[a] || !sure[a]) continue;
+      arm_frame[a] = first[a];
+      if (!crc_hit[first[a]]) begin
+        fail($sformatf("%s: the arming '%s' (request taken at %0t ps, reg_ack at %0t ps) does not hit frame %0d",
+                       what, arm_what[a], arm_take[a], arm_ack[a], first[a]));
+      end
+      crc_explained[first[a]] = 1'b1;
+    end
+    for (int a = 0; a < arm_count; a++) begin
+      int f;
+      if (void_arm[a] || sure[a]) continue;
+      either_count++;
+      f = first[a];
+      if (crc_hit[f] && !crc_explained[f]) begin
+        arm_frame[a] = f;
+      end else if (f + 1 < crc_frames && crc_hit[f + 1] && !crc_explained[f + 1]) begin
+        arm_frame[a] = f + 1;
+      end else if (crc_hit[f]) begin
+        arm_frame[a] = f;
+      end else if (f + 1 < crc_frames && crc_hit[f + 1]) begin
+        arm_frame[a] = f + 1;
+      end else begin
+        fail($sformatf("%s: the arming '%s' hits neither frame %0d nor frame %0d", what, arm_what[a], f, f + 1));
+        continue;
+      end
+      crc_explained[arm_frame[a]] = 1'b1;
+    end
+    for (int f = 0; f < crc_frames; f++) begin
+      if (crc_hit[f] && !crc_explained[f]) begin
+        fail($sformatf("%s: frame %0d carries a CRC error that no arming explains", what, f));
+      end
+    end
+    for (int a = 0; a < arm_count; a++) begin
+      string allowed;
+      allowed = sure[a] ? "" : ", either of two allowed";
+      if (void_arm[a]) begin
+        $display("note: %s: arming '%s' cleared by the block reset", what, arm_what[a]);
+      end else if (arm_frame[a] >= 0) begin
+        $display("note: %s: arming '%s' hits frame %0d%s", what, arm_what[a], arm_frame[a], allowed);
+      end
+    end
+
+    // CRC_ERR reads: 1 when the read ends before E of the frame being hit, 0 once it starts after
+    for (int r = 0; r < ctrl_read_count; r++) begin
+      int a;
+      int expected;
+      int f;
+      a = -1;
+      for (int i = 0; i < arm_count; i++) begin
+        if (arm_ack[i] <= ctrl_read_take[r]) begin
+          a = i;
+        end
+      end
+      expected = 0;
+      if (a >= 0 && !reset_between(arm_ack[a], ctrl_read_take[r])) begin
+        f = arm_frame[a];
+        if (f < 0) begin
+          expected = void_arm[a] ? 1 : -1;
+        end else if (ctrl_read_ack[r] <= crc_end_min[f]) begin
+          expected = 1;
+        end else if (ctrl_read_take[r] <= crc_end_max[f]) begin
+          expected = -1;
+        end
+      end
+      if (expected >= 0 && int'(ctrl_read_state[r]) != expected) begin
+        fail($sformatf("%s: %s: CRC_ERR reads %0d, expected %0d (read from %0t ps to %0t ps)", what,
+                       ctrl_read_what[r], ctrl_read_state[r], expected, ctrl_read_take[r], ctrl_read_ack[r]));
+      end
+    end
+    $display("note: %s: %0d armings, %0d of them with the frame end between request and acknowledge; %0d CTRL reads",
+             what, arm_count, either_count, ctrl_read_count);
+  endtask
+
+  // One arming near the end of a frame. The PCS holds block 49 and releases it offset clk_core
+  // cycles after a clk_reg edge; the arming request rises at the next falling clk_reg edge.
+  task automatic sweep_point(input int offset, input int next_limit, output realtime frame_end,
+                             output int frame);
+    frame = crc_frames;
+    @(negedge clk_reg);
+    fork
+      arm_crc($sformatf("sweep, block 49 %0d clk_core cycles after a clk_reg edge", offset));
+      begin
+        repeat (offset) @(posedge clk_core);
+        @(negedge clk_core);
+        pcs_limit = next_limit;
+      end
+    join
+    wait_frames(frame + 1, 400);
+    frame_end = crc_end_min[frame];
+  endtask
+
+  task automatic test_crc_error();
+    logic [11:0] kept_address [9];
+    logic [31:0] kept_value [9];
+    int base;
+    int sweep_frame [SWEEP_LAST + 1];
+    realtime sweep_end [SWEEP_LAST + 1];
+    int sweep_arm [SWEEP_LAST + 1];
+    int this_count;
+    int next_count;
+    bit state;
+    bring_up(1'b1, 0);
+    load_generator();
+    crc_tracking = 1'b1;
+
+    // arming with TX_ENABLE 0 leaves every other register as it was
+    kept_address = '{ADDR_ID, ADDR_STATUS, ADDR_UNDERFLOWS, ADDR_FRAMES, ADDR_BIST_STATUS, ADDR_DAC_TEST,
+                     ADDR_STAGE + 12'h4, coef_address(1, 2), coef_address(3, 1)};
+    for (int i = 0; i < 9; i++) begin
+      reg_read(kept_address[i], kept_value[i]);
+    end
+    if (kept_value[0] !== ID_VALUE) begin
+      fail($sformatf("ID reads %h", kept_value[0]));
+    end
+    arm_crc("TX_ENABLE 0, first");
+    read_crc_state("after the first arming", state);
+    for (int i = 0; i < 9; i++) begin
+      reg_expect(kept_address[i], kept_value[i], 32'hFFFF_FFFF, "register after a CRC_ERR write");
+    end
+
+    // a second arming and writes with bit 3 at 0 before the hit: one bad frame, AUX as written
+    arm_crc("TX_ENABLE 0, second");
+    write_ctrl(TX_CLK_EN);
+    read_crc_state("after a CTRL write with bit 3 at 0", state);
+    write_ctrl(TX_CLK_EN | AUX);
+    read_crc_state("after a second CTRL write with bit 3 at 0", state);
+    $readmemh($sformatf("tests/cases/sym_crcerr_t%0d.hex", taps), symbols_expected);
+    pcs_limit = BLOCKS * 3;
+    enable_tx();
+    read_crc_states("TX_ENABLE set", 3);
+    wait_frames(3, 2000);
+
+    // arming in traffic, just after a frame end
+    pcs_limit = BLOCKS * 12 + 20;
+    wait_frames(4, 2000);
+    arm_crc("traffic");
+    read_crc_states("traffic", 6);
+
+    // double arming in traffic, and AUX written with bit 3 at 0 while armed
+    wait_frames(6, 2000);
+    arm_crc("traffic, double, first");
+    arm_crc("traffic, double, second");
+    write_ctrl(ctrl_value & ~AUX);
+    read_crc_states("traffic, double", 3);
+
+    // a second arming after E of the frame being hit: two frames in a row
+    wait_frames(8, 2000);
+    arm_crc("two in a row, first");
+    wait_frames(9, 2000);
+    arm_crc("two in a row, second");
+    read_crc_states("two in a row", 6);
+
+    // arming in an open frame that TX_ENABLE at 0 completes with idle blocks
+    wait_blocks(BLOCKS * 12 + 20, 2000);
+    arm_crc("open frame, PCS stopped");
+    disable_crc("crcerr, frame completed with idle blocks");
+    read_crc_state("after the idle-completed frame", state);
+
+    // arming with TX_ENABLE 0: the first frame after TX_ENABLE is set
+    arm_crc("TX_ENABLE 0, transmitter idle");
+    read_crc_states("TX_ENABLE 0, idle", 2);
+    pcs_limit = pcs_index + BLOCKS * 2;
+    enable_tx();
+    wait_blocks(pcs_limit, 2000);
+    disable_crc("crcerr, after the idle arming");
+
+    // armed across a TX-domain reset
+    arm_crc("TX-domain reset");
+    @(negedge clk_reg);
+    pmc_tx_rst_n = 1'b0;
+    tx_reset_window = 1'b1;
+    read_crc_state("in the TX-domain reset", state);
+    pmc_tx_rst_n = 1'b1;
+    read_crc_state("after the TX-domain reset", state);
+    pcs_limit = pcs_index + BLOCKS * 2;
+    enable_tx();
+    wait_blocks(pcs_limit, 2000);
+    disable_crc("crcerr, after the TX-domain reset");
+
+    // armed across a power-down and restore
+    arm_crc("power-down");
+    @(negedge clk_reg);
+    pmc_iso = 1'b1;
+    @(negedge clk_reg);
+    pmc_tx_rst_n = 1'b0;
+    tx_reset_window = 1'b1;
+    read_crc_state("in txoff, armed before", state);
+    repeat (RESTORE_RESET_CYCLES) @(posedge clk_core);
+    @(negedge clk_reg);
+    pmc_tx_rst_n = 1'b1;
+    repeat (2) @(negedge clk_reg);
+    pmc_iso = 1'b0;
+    read_crc_state("after restore", state);
+    pcs_limit = pcs_index + BLOCKS * 2;
+    enable_tx();
+    wait_blocks(pcs_limit, 2000);
+    disable_crc("crcerr, after restore");
+
+    // armed in txoff
+    @(negedge clk_reg);
+    pmc_iso = 1'b1;
+    @(negedge clk_reg);
+    pmc_tx_rst_n = 1'b0;
+    tx_reset_window = 1'b1;
+    arm_crc("txoff");
+    read_crc_state("in txoff, armed there", state);
+    repeat (RESTORE_RESET_CYCLES) @(posedge clk_core);
+    @(negedge clk_reg);
+    pmc_tx_rst_n = 1'b1;
+    repeat (2) @(negedge clk_reg);
+    pmc_iso = 1'b0;
+    pcs_limit = pcs_index + BLOCKS * 2;
+    enable_tx();
+    wait_blocks(pcs_limit, 2000);
+    disable_crc("crcerr, after the txoff arming");
+
+    // the block reset clears an armed error
+    arm_crc("before the block reset");
+    read_crc_state("before the block reset", state);
+    bring_up(1'b1, 0);
+    read_crc_state("after the block reset", state);
+    pcs_limit = BLOCKS * 2;
+    enable_tx();
+    wait_blocks(pcs_limit, 2000);
+
+    // the frame end swept across the arming write in clk_core steps, one frame apart
+    base = BLOCKS * 2;
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      int start;
+      int next_limit;
+      start = base + 2 * BLOCKS * (offset - SWEEP_FIRST);
+      next_limit = offset == SWEEP_LAST ? start + 2 * BLOCKS : start + 3 * BLOCKS - 1;
+      pcs_limit = start + BLOCKS - 1;
+      wait_blocks(pcs_limit, 2000);
+      sweep_arm[offset] = arm_count;
+      sweep_point(offset, next_limit, sweep_end[offset], sweep_frame[offset]);
+      state = 1'b1;
+      for (int i = 0; i < 8 && state; i++) begin
+        read_crc_state($sformatf("sweep %0d, read %0d", offset, i), state);
+      end
+    end
+    wait_blocks(pcs_limit, 2000);
+    disable_crc("crcerr, sweep");
+    read_crc_state("at the end", state);
+
+    compare_symbols(VECTORS * 4, rec_count);
+    receive_frames("crcerr");
+    judge_crc_errors("crcerr");
+
+    // The rules at the ports for each sweep point. With the request taken on a quiet port, Ew
+    // is the fourth or fifth clk_core edge after it, so a frame whose E comes by the second is
+    // never hit and one whose E comes from the fourth on always is.
+    this_count = 0;
+    next_count = 0;
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      int a;
+      realtime after_take;
+      realtime before_ack;
+      string rule;
+      string hit;
+      a = sweep_arm[offset];
+      after_take = sweep_end[offset] - arm_take[a];
+      before_ack = arm_ack[a] - sweep_end[offset];
+      rule = after_take < 0 ? "next frame" : before_ack <= ACK_AFTER_WRITE ? "this frame" : "either";
+      if (arm_frame[a] == sweep_frame[offset]) begin
+        this_count++;
+        if (after_take <= 2 * core_period) begin
+          fail($sformatf("sweep %0d: the frame ending %0.3f ns after the request is taken is hit", offset,
+                         after_take));
+        end
+      end else if (arm_frame[a] == sweep_frame[offset] + 1) begin
+        next_count++;
+        if (after_take > 3 * core_period) begin
+          fail($sformatf("sweep %0d: the frame ending %0.3f ns after the request is taken is not hit", offset,
+                         after_take));
+        end
+      end
+      hit = arm_frame[a] == sweep_frame[offset] ? "this frame" :
+            arm_frame[a] == sweep_frame[offset] + 1 ? "next frame" : "none";
+      $display("note: sweep %0d: E %0.3f ns after the take, %0.3f ns before reg_ack, rule: %s, hit: %s", offset,
+               after_take, before_ack, rule, hit);
+    end
+    if (this_count == 0 || next_count == 0) begin
+      fail($sformatf("the sweep hit this frame %0d times and the next %0d times", this_count, next_count));
+    end
+    reg_expect(ADDR_UNDERFLOWS, 32'h0, 32'hFFFF, "UNDERFLOWS after the CRC test");
+  endtask
+
+  // Records of the test before, cleared while the transmitter is idle
+  task automatic clear_records();
+    rec_count = 0;
+    placed_count = 0;
+    seq_count = 0;
+    change_count = 0;
+    segment_ends = 0;
+    gaps_enabled = 0;
+    dac_runs = 0;
+    dac_test_on = 1'b0;
+    last_word = '0;
+    pcs_hold = 1'b0;
+    pcs_duty = 100;
+    pcs_limit = 0;
+  endtask
+
   // Watchdog
   initial begin
     real limit_us;
@@ -2237,20 +3007,41 @@
       void'($urandom(seed));
     end
     $display("note: test %s, clk_core %0.3f ns", test_name, core_period);
-    case (test_name)
-      "workload": test_workload();
-      "range": test_range();
-      "registers": test_registers();
-      "genwrite": test_genwrite();
-      "bist": test_bist();
-      "drain": test_drain();
-      "resets": test_resets();
-      "txoff": test_txoff();
-      "stalls": test_stalls();
-      "dactest": test_dac_test();
-      "dacreset": test_dac_reset();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+
+    // one test, or several separated by commas, each from its own block reset
+    begin
+      string remaining;
+      string name;
+      int cut;
+      remaining = test_name;
+      while (remaining.len() > 0) begin
+        cut = 0;
+        while (cut < remaining.len() && remaining[cut] != ",") begin
+          cut++;
+        end
+        name = remaining.substr(0, cut - 1);
+        remaining = cut < remaining.len() ? remaining.substr(cut + 1, remaining.len() - 1) : "";
+        if (name != test_name) begin
+          $display("note: %0t ps: test %s", $time, name);
+          clear_records();
+        end
+        case (name)
+          "workload": test_workload();
+          "range": test_range();
+          "registers": test_registers();
+          "genwrite": test_genwrite();
+          "bist": test_bist();
+          "drain": test_drain();
+          "resets": test_resets();
+          "txoff": test_txoff();
+          "stalls": test_stalls();
+          "dactest": test_dac_test();
+          "dacreset": test_dac_reset();
+          "crcerr": test_crc_error();
+          default: fail($sformatf("unknown test %s", name));
+        endcase
+      end
+    end
     $display("note: TAPS %0d, %0d PCS blocks accepted, %0d DAC cycles recorded, %0d gaps", taps,
              accepted_total, rec_count, segment_ends);
     if (errors == 0) begin
