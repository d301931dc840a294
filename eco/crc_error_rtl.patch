diff -ruN a/rtl/txe.sv b/rtl/txe.sv
--- a/rtl/txe.sv
+++ b/rtl/txe.sv
@@ -36,6 +36,7 @@
   logic                 rst_tx_n;
   logic                 tx_enable;
   logic                 aux_bit;
+  logic                 crc_error;
   logic [4*TAPS*12-1:0] coef;
   logic [9*256-1:0]     gen_rd_data;
   logic                 fifo_full;
@@ -51,6 +52,7 @@
   logic [39:0]          tx_fifo_data;
   logic                 tx_tx_busy;
   logic                 tx_frame_done;
+  logic                 tx_crc_inserted;
   logic                 tx_fb_bist_busy;
   logic                 tx_fb_bist_done;
   logic [1:0]           tx_fb_bist_fail;
@@ -63,6 +65,7 @@
     .rst_n           (rst_tx_n),
     .tx_enable       (tx_enable),
     .aux_bit         (aux_bit),
+    .crc_error       (crc_error),
     .coef            (coef),
     .pcs_valid       (pcs_valid),
     .pcs_data        (pcs_data),
@@ -77,6 +80,7 @@
     .precoder_clear  (precoder_clear),
     .tx_busy         (tx_tx_busy),
     .frame_done      (tx_frame_done),
+    .crc_inserted    (tx_crc_inserted),
     .fb_bist_start   (fb_bist_start),
     .fb_bist_busy    (tx_fb_bist_busy),
     .fb_bist_done    (tx_fb_bist_done),
@@ -112,6 +116,7 @@
     .rst_tx_n        (rst_tx_n),
     .tx_enable       (tx_enable),
     .aux_bit         (aux_bit),
+    .crc_error       (crc_error),
     .coef            (coef),
     .gen_rd_data     (gen_rd_data),
     .fifo_full       (fifo_full),
@@ -125,6 +130,7 @@
     .tx_fifo_data    (tx_fifo_data),
     .tx_tx_busy      (tx_tx_busy),
     .tx_frame_done   (tx_frame_done),
+    .tx_crc_inserted (tx_crc_inserted),
     .tx_fb_bist_busy (tx_fb_bist_busy),
     .tx_fb_bist_done (tx_fb_bist_done),
     .tx_fb_bist_fail (tx_fb_bist_fail),
diff -ruN a/rtl/txe_aon.sv b/rtl/txe_aon.sv
--- a/rtl/txe_aon.sv
+++ b/rtl/txe_aon.sv
@@ -34,6 +34,7 @@
   output logic                 rst_tx_n,
   output logic                 tx_enable,
   output logic                 aux_bit,
+  output logic                 crc_error,
   output logic [4*TAPS*12-1:0] coef,
   output logic [9*256-1:0]     gen_rd_data,
   output logic                 fifo_full,
@@ -48,6 +49,7 @@
   input  logic [39:0]          tx_fifo_data,
   input  logic                 tx_tx_busy,
   input  logic                 tx_frame_done,
+  input  logic                 tx_crc_inserted,
   input  logic                 tx_fb_bist_busy,
   input  logic                 tx_fb_bist_done,
   input  logic [1:0]           tx_fb_bist_fail,
@@ -55,7 +57,7 @@
 );
 
   localparam int BANKS = 9;
-  localparam int CLAMP_WIDTH = 63;
+  localparam int CLAMP_WIDTH = 64;
 
   // resets
   logic rst_core_n;
@@ -71,6 +73,7 @@
   logic [39:0]            clamped_fifo_data;
   logic                   clamped_tx_busy;
   logic                   clamped_frame_done;
+  logic                   clamped_crc_inserted;
   logic                   clamped_fb_bist_busy;
   logic                   clamped_fb_bist_done;
   logic [1:0]             clamped_fb_bist_fail;
@@ -169,11 +172,11 @@
     .WIDTH (CLAMP_WIDTH)
   ) u_clamp (
     .iso      (pmc_iso),
-    .data_in  ({tx_scan_out, tx_fb_bist_fail, tx_fb_bist_done, tx_fb_bist_busy,
+    .data_in  ({tx_crc_inserted, tx_scan_out, tx_fb_bist_fail, tx_fb_bist_done, tx_fb_bist_busy,
                 tx_frame_done, tx_tx_busy, tx_fifo_data, tx_fifo_push, tx_gen_rd_addr,
                 tx_gen_rd_en, tx_pcs_ready}),
-    .data_out ({clamped_scan_out, clamped_fb_bist_fail, clamped_fb_bist_done, clamped_fb_bist_busy,
-                clamped_frame_done, clamped_tx_busy, clamped_fifo_data, clamped_fifo_push, clamped_gen_rd_addr,
+    .data_out ({clamped_crc_inserted, clamped_scan_out, clamped_fb_bist_fail, clamped_fb_bist_done,
+                clamped_fb_bist_busy, clamped_frame_done, clamped_tx_busy, clamped_fifo_data, clamped_fifo_push, clamped_gen_rd_addr,
                 clamped_gen_rd_en, clamped_pcs_ready})
   );
 
@@ -225,11 +228,13 @@
     .tx_enable_field   (tx_enable_field),
     .tx_clock_enable   (tx_clock_enable),
     .aux_bit           (aux_bit),
+    .crc_error         (crc_error),
     .coef              (coef),
     .tx_idle           (tx_idle),
     .iso               (iso_sync),
     .tx_busy           (clamped_tx_busy),
     .frame_done        (clamped_frame_done),
+    .crc_inserted      (clamped_crc_inserted),
     .fifo_idle         (fifo_idle),
     .underflow         (underflow),
     .fb_bist_start     (fb_bist_start),
diff -ruN a/rtl/txe_csr.sv b/rtl/txe_csr.sv
--- a/rtl/txe_csr.sv
+++ b/rtl/txe_csr.sv
@@ -24,12 +24,14 @@
   output logic                 tx_enable_field,
   output logic                 tx_clock_enable,
   output logic                 aux_bit,
+  output logic                 crc_error,
   output logic [4*TAPS*12-1:0] coef,
   output logic                 tx_idle,
 
   input  logic                 iso,
   input  logic                 tx_busy,
   input  logic                 frame_done,
+  input  logic                 crc_inserted,
   input  logic                 fifo_idle,
   input  logic                 underflow,
 
@@ -165,6 +167,18 @@
     end
   end
 
+  // One-shot CRC error, armed by a CTRL write and cleared by the next CRC insertion. An arming
+  // in the cycle of an insertion wins over the clear, so it hits the next frame.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      crc_error <= 1'b0;
+    end else if (write_access && select_ctrl && access_write_data[3]) begin
+      crc_error <= 1'b1;
+    end else if (crc_inserted) begin
+      crc_error <= 1'b0;
+    end
+  end
+
   // coefficients, taps above TAPS not implemented
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -276,7 +290,7 @@
   always_comb begin
     case (access_address)
       ADDRESS_ID: status_select = IDENTIFIER;
-      ADDRESS_CTRL: status_select = {29'd0, aux_bit, tx_clock_enable, tx_enable_field};
+      ADDRESS_CTRL: status_select = {28'd0, crc_error, aux_bit, tx_clock_enable, tx_enable_field};
       ADDRESS_STATUS: status_select = {26'd0, bist_refused, fb_bist_busy, gen_bist_busy, write_pending, tx_busy, tx_idle};
       ADDRESS_UNDERFLOWS: status_select = {16'd0, underflow_count};
       ADDRESS_FRAMES: status_select = frame_count;
diff -ruN a/rtl/txe_framer.sv b/rtl/txe_framer.sv
--- a/rtl/txe_framer.sv
+++ b/rtl/txe_framer.sv
@@ -1,5 +1,7 @@
 // Framer: takes fifty 65-bit PCS blocks per frame, appends the auxiliary bit and the CRC-8,
 // scrambles all 3,259 frame bits and writes them as 64-bit words 0 to 50 of the fill buffer.
+// While crc_error is 1 the CRC's least significant bit is sent inverted, and crc_inserted marks
+// the cycle in which a CRC enters the scrambler.
 // Three stages: the block register, CRC and scrambler (65 bits a cycle), and the 65-to-64
 // gearbox whose register drives the buffer's write port. With transmission disabled no frame
 // starts, and an open frame is completed with idle control blocks, even if transmission is
@@ -9,6 +11,7 @@
   input  logic        rst_n,
   input  logic        tx_enable,
   input  logic        aux_bit,
+  input  logic        crc_error,
   input  logic        fifo_flush_busy,
   input  logic        hold,
   input  logic        swap,
@@ -19,6 +22,7 @@
   output logic [6:0]  write_address,
   output logic [63:0] write_data,
   output logic        frame_done,
+  output logic        crc_inserted,
   output logic        busy
 );
 
@@ -62,6 +66,7 @@
   logic [7:0]   crc;
   logic [7:0]   crc_block;
   logic [7:0]   crc_aux;
+  logic [7:0]   crc_sent;
   logic [8:0]   tail_bits;
   logic [64:0]  plain;
   logic [57:0]  history;
@@ -133,11 +138,14 @@
 
   // tail: auxiliary bit, then the CRC from its top bit down
   assign crc_aux = {crc[6:0], 1'b0} ^ ({8{crc[7] ^ aux_bit}} & 8'h07);
+  assign crc_sent = crc_aux ^ {7'd0, crc_error};
 
   for (genvar i = 0; i < 8; i++) begin : g_tail
-    assign tail_bits[1 + i] = crc_aux[7 - i];
+    assign tail_bits[1 + i] = crc_sent[7 - i];
   end
 
+  assign crc_inserted = block_valid & block_tail;
+
   assign tail_bits[0] = aux_bit;
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/txe_tx.sv b/rtl/txe_tx.sv
--- a/rtl/txe_tx.sv
+++ b/rtl/txe_tx.sv
@@ -9,6 +9,7 @@
   input  logic                 rst_n,
   input  logic                 tx_enable,
   input  logic                 aux_bit,
+  input  logic                 crc_error,
   input  logic [4*TAPS*12-1:0] coef,
   input  logic                 pcs_valid,
   input  logic [64:0]          pcs_data,
@@ -23,6 +24,7 @@
   input  logic                 precoder_clear,
   output logic                 tx_busy,
   output logic                 frame_done,
+  output logic                 crc_inserted,
   input  logic                 fb_bist_start,
   output logic                 fb_bist_busy,
   output logic                 fb_bist_done,
@@ -88,6 +90,7 @@
     .rst_n           (rst_n),
     .tx_enable       (tx_enable),
     .aux_bit         (aux_bit),
+    .crc_error       (crc_error),
     .fifo_flush_busy (fifo_flush_busy),
     .hold            (fb_bist_busy),
     .swap            (swap),
@@ -98,6 +101,7 @@
     .write_address   (frame_write_address),
     .write_data      (frame_write_data),
     .frame_done      (frame_done),
+    .crc_inserted    (crc_inserted),
     .busy            (framer_busy)
   );
 
