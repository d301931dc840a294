diff -ruN a/tb/power_state_tb.sv b/tb/power_state_tb.sv
--- a/tb/power_state_tb.sv
+++ b/tb/power_state_tb.sv
@@ -27,6 +27,7 @@
   localparam logic [31:0] TX_ENABLE = 32'h1;
   localparam logic [31:0] TX_CLK_EN = 32'h2;
   localparam logic [31:0] AUX = 32'h4;
+  localparam logic [31:0] CRC_ERR = 32'h8;
 
   // Power-down bound of the specification, and the restore's domain reset in clk_core cycles
   localparam real IDLE_BOUND_NS = 900 * 1.111 + 4 * 10.0;
@@ -233,6 +234,7 @@
   // DAC stream against the model's symbol words, one run from cleared history at a time. While
   // the forced pair is masked its field is left out of the stream and held to the forced level.
   logic [39:0] symbols [MODEL_FRAMES * VECTORS];
+  logic [39:0] symbols_crc_error [FRAMES * VECTORS];
   int run_words = 0;
   int run_errors = 0;
   int runs = 0;
@@ -348,6 +350,7 @@
       taps = 6;
     end
     $readmemh($sformatf("tests/cases/sym_workload_t%0d.hex", taps), symbols);
+    $readmemh($sformatf("tests/cases/sym_crcerr_t%0d.hex", taps), symbols_crc_error, 0, FRAMES * VECTORS - 1);
     $display("note: TAPS %0d, %0d VDD_TX and %0d VDD flip-flops", taps, TX_FLOPS, AON_FLOPS);
 
     // traffic before power-down
@@ -361,6 +364,10 @@
     stream_mask[10*FORCED_PAIR +: 10] = 10'h0;
     reg_write(ADDR_DAC_TEST, FORCED_SETTING);
     forced_held = 1'b1;
+
+    // a CRC error armed before power-down waits for the first frame after restore
+    reg_write(ADDR_CTRL, TX_CLK_EN | AUX | CRC_ERR);
+    reg_expect(ADDR_CTRL, TX_CLK_EN | AUX | CRC_ERR, 32'hF, "CTRL with the CRC error armed");
     @(negedge clk_reg);
     pmc_iso = 1'b1;
     @(negedge clk_reg);
@@ -380,6 +387,7 @@
     reg_expect(ADDR_FRAMES, FRAMES, 32'hFFFF_FFFF, "FRAMES while VDD_TX is off");
     reg_expect(ADDR_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS while VDD_TX is off");
     reg_expect(ADDR_DAC_TEST, FORCED_SETTING, 32'hFFFF_FFFF, "DAC_TEST while VDD_TX is off");
+    reg_expect(ADDR_CTRL, TX_CLK_EN | AUX | CRC_ERR, 32'hF, "CTRL while VDD_TX is off");
     #(OFF_NS);
     clamped = 0;
     for (int i = 0; i < CLAMPS; i++) begin
@@ -416,8 +424,15 @@
     pmc_tx_rst_n = 1'b1;
     repeat (2) @(negedge clk_reg);
     pmc_iso = 1'b0;
+    reg_expect(ADDR_CTRL, TX_CLK_EN | AUX | CRC_ERR, 32'hF, "CTRL after restore");
+
+    // the first frame after restore carries the error, so the model's stream with it applies
+    for (int i = 0; i < FRAMES * VECTORS; i++) begin
+      symbols[i] = symbols_crc_error[i];
+    end
     reg_write(ADDR_CTRL, TX_CLK_EN | AUX | TX_ENABLE);
     send_frames("after restore");
+    reg_expect(ADDR_CTRL, TX_CLK_EN | AUX | TX_ENABLE, 32'hF, "CTRL after the frame with the CRC error");
     if (runs != first_runs + 1) begin
       fail($sformatf("%0d runs after restore, expected 1", runs - first_runs));
     end
