diff -ruN a/rtl/txe_aon.sv b/rtl/txe_aon.sv
--- a/rtl/txe_aon.sv
+++ b/rtl/txe_aon.sv
@@ -117,6 +117,12 @@
   logic        fifo_read_valid;
   logic [39:0] fifo_read_data;
 
+  // DAC test level, clk_reg to clk_dac
+  logic [3:0]  test_transfer_force;
+  logic [9:0]  test_transfer_level;
+  logic        test_transfer_toggle;
+  logic        test_taken_toggle;
+
   // resets, each synchronised to its clock
   assign tx_reset_request_n = rst_n & pmc_tx_rst_n;
 
@@ -176,22 +182,26 @@
 
   // register port
   txe_regif u_regif (
-    .clk_reg           (clk_reg),
-    .rst_reg_n         (rst_reg_n),
-    .clk_core          (clk_core),
-    .rst_core_n        (rst_core_n),
-    .reg_req           (reg_req),
-    .reg_we            (reg_we),
-    .reg_addr          (reg_addr),
-    .reg_wdata         (reg_wdata),
-    .reg_ack           (reg_ack),
-    .reg_rdata         (reg_rdata),
-    .access_valid      (access_valid),
-    .access_write      (access_write),
-    .access_address    (access_address),
-    .access_write_data (access_write_data),
-    .access_done       (access_done),
-    .access_read_data  (access_read_data)
+    .clk_reg              (clk_reg),
+    .rst_reg_n            (rst_reg_n),
+    .clk_core             (clk_core),
+    .rst_core_n           (rst_core_n),
+    .reg_req              (reg_req),
+    .reg_we               (reg_we),
+    .reg_addr             (reg_addr),
+    .reg_wdata            (reg_wdata),
+    .reg_ack              (reg_ack),
+    .reg_rdata            (reg_rdata),
+    .access_valid         (access_valid),
+    .access_write         (access_write),
+    .access_address       (access_address),
+    .access_write_data    (access_write_data),
+    .access_done          (access_done),
+    .access_read_data     (access_read_data),
+    .test_transfer_force  (test_transfer_force),
+    .test_transfer_level  (test_transfer_level),
+    .test_transfer_toggle (test_transfer_toggle),
+    .test_taken_toggle    (test_taken_toggle)
   );
 
   txe_sync u_iso_sync (
@@ -317,12 +327,16 @@
   );
 
   txe_outstage u_outstage (
-    .clk        (clk_dac),
-    .rst_n      (rst_dac_n),
-    .word_valid (fifo_read_valid),
-    .word       (fifo_read_data),
-    .dac_sym    (dac_sym),
-    .echo_sym   (echo_sym)
+    .clk                  (clk_dac),
+    .rst_n                (rst_dac_n),
+    .word_valid           (fifo_read_valid),
+    .word                 (fifo_read_data),
+    .test_transfer_force  (test_transfer_force),
+    .test_transfer_level  (test_transfer_level),
+    .test_transfer_toggle (test_transfer_toggle),
+    .test_taken_toggle    (test_taken_toggle),
+    .dac_sym              (dac_sym),
+    .echo_sym             (echo_sym)
   );
 
 endmodule
diff -ruN a/rtl/txe_outstage.sv b/rtl/txe_outstage.sv
--- a/rtl/txe_outstage.sv
+++ b/rtl/txe_outstage.sv
@@ -1,16 +1,57 @@
-// DAC and echo output registers, loaded from the same FIFO word
+// DAC and echo output registers, loaded from the same FIFO word, with the DAC test level.
+// The DAC_TEST setting arrives from clk_reg as a closed toggle handshake: when the synchronised
+// transfer toggle differs from the last one taken, all 14 setting bits are copied at once and
+// the new toggle is taken and returned. A forced pair's field takes the test level in place
+// of the FIFO's, so both ports keep one next value.
 module txe_outstage (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        word_valid,
   input  logic [39:0] word,
+  input  logic [3:0]  test_transfer_force,
+  input  logic [9:0]  test_transfer_level,
+  input  logic        test_transfer_toggle,
+  output logic        test_taken_toggle,
   output logic [39:0] dac_sym,
   output logic [39:0] echo_sym
 );
 
+  logic        test_toggle_sync;
+  logic [3:0]  test_force;
+  logic [9:0]  test_level;
   logic [39:0] next_symbols;
 
-  assign next_symbols = word_valid ? word : 40'd0;
+  // DAC_TEST setting from clk_reg
+  txe_sync u_test_toggle_sync (
+    .clk      (clk),
+    .data_in  (test_transfer_toggle),
+    .data_out (test_toggle_sync)
+  );
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      test_taken_toggle <= 1'b0;
+      test_force <= 4'd0;
+      test_level <= 10'd0;
+    end else if (test_toggle_sync != test_taken_toggle) begin
+      test_taken_toggle <= test_toggle_sync;
+      test_force <= test_transfer_force;
+      test_level <= test_transfer_level;
+    end
+  end
+
+  // next symbol per pair
+  always_comb begin
+    for (int p = 0; p < 4; p++) begin
+      if (test_force[p]) begin
+        next_symbols[10*p +: 10] = test_level;
+      end else if (word_valid) begin
+        next_symbols[10*p +: 10] = word[10*p +: 10];
+      end else begin
+        next_symbols[10*p +: 10] = 10'd0;
+      end
+    end
+  end
 
   // one register at each edge, kept apart in synthesis
   (* keep *)
diff -ruN a/rtl/txe_regif.sv b/rtl/txe_regif.sv
--- a/rtl/txe_regif.sv
+++ b/rtl/txe_regif.sv
@@ -3,6 +3,8 @@
 // synchronises before it copies the held access and runs it against the register map.
 // The clk_core side raises its acknowledge level with the read data held beside it; clk_reg
 // synchronises it, copies the read data to reg_rdata and raises reg_ack until reg_req drops.
+// DAC_TEST lives on this clk_reg side, written at the acknowledge edge, and a transfer copy
+// of it is handed to clk_dac by a toggle whose taken value comes back through a synchroniser.
 module txe_regif (
   input  logic        clk_reg,
   input  logic        rst_reg_n,
@@ -21,9 +23,16 @@
   output logic [9:0]  access_address,
   output logic [31:0] access_write_data,
   input  logic        access_done,
-  input  logic [31:0] access_read_data
+  input  logic [31:0] access_read_data,
+
+  output logic [3:0]  test_transfer_force,
+  output logic [9:0]  test_transfer_level,
+  output logic        test_transfer_toggle,
+  input  logic        test_taken_toggle
 );
 
+  localparam logic [9:0] ADDRESS_DAC_TEST = 10'h00C;
+
   // clk_reg side
   logic        request_level;
   logic        hold_write;
@@ -32,6 +41,17 @@
   logic        acknowledge;
   logic        core_acknowledge_sync;
 
+  // DAC_TEST on clk_reg
+  logic        test_select;
+  logic        test_write;
+  logic [3:0]  test_force;
+  logic [9:0]  test_level;
+  logic [3:0]  test_force_next;
+  logic [9:0]  test_level_next;
+  logic [31:0] test_read_data;
+  logic        test_taken_sync;
+  logic        test_pending;
+
   // clk_core side
   logic        request_sync;
   logic        core_busy;
@@ -66,7 +86,7 @@
     end else if (!acknowledge) begin
       if (core_acknowledge_sync) begin
         acknowledge <= 1'b1;
-        reg_rdata <= core_read_data;
+        reg_rdata <= test_select ? test_read_data : core_read_data;
       end
     end else if (!reg_req) begin
       request_level <= 1'b0;
@@ -77,6 +97,45 @@
   // no acknowledge in a reset cycle
   assign reg_ack = acknowledge & rst_reg_n;
 
+  // DAC_TEST, written at the acknowledge edge
+  assign test_select = hold_address == ADDRESS_DAC_TEST;
+  assign test_write = request_level & !acknowledge & core_acknowledge_sync & hold_write & test_select;
+  assign test_read_data = {6'd0, test_level, 12'd0, test_force};
+
+  always_ff @(posedge clk_reg) begin
+    if (!rst_reg_n) begin
+      test_force <= 4'd0;
+      test_level <= 10'd0;
+    end else if (test_write) begin
+      test_force <= hold_write_data[3:0];
+      test_level <= hold_write_data[25:16];
+    end
+  end
+
+  // Transfer copy to clk_dac. It changes only while no transfer is pending, so clk_dac
+  // never copies it mid-change, even when clk_dac stops and restarts.
+  assign test_force_next = test_write ? hold_write_data[3:0] : test_force;
+  assign test_level_next = test_write ? hold_write_data[25:16] : test_level;
+  assign test_pending = test_taken_sync != test_transfer_toggle;
+
+  txe_sync u_test_taken_sync (
+    .clk      (clk_reg),
+    .data_in  (test_taken_toggle),
+    .data_out (test_taken_sync)
+  );
+
+  always_ff @(posedge clk_reg) begin
+    if (!rst_reg_n) begin
+      test_transfer_force <= 4'd0;
+      test_transfer_level <= 10'd0;
+      test_transfer_toggle <= 1'b0;
+    end else if (!test_pending && {test_force_next, test_level_next} != {test_transfer_force, test_transfer_level}) begin
+      test_transfer_force <= test_force_next;
+      test_transfer_level <= test_level_next;
+      test_transfer_toggle <= !test_transfer_toggle;
+    end
+  end
+
   txe_sync u_request_sync (
     .clk      (clk_core),
     .data_in  (request_level),
