// Transmit datapath on the switched supply: framer, frame buffers, LDPC encoder control and
// its nine parity slices, mapper, the hop to the precoders, four precoders and the frame-buffer
// BIST. Blocks enter from the PCS, generator words come from the always-on banks, and precoded
// symbol words leave toward the output FIFO.
module txe_tx #(
  parameter int TAPS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 tx_enable,
  input  logic                 aux_bit,
  input  logic                 crc_error,
  input  logic [4*TAPS*12-1:0] coef,
  input  logic                 pcs_valid,
  input  logic [64:0]          pcs_data,
  output logic                 pcs_ready,
  output logic                 gen_rd_en,
  output logic [7:0]           gen_rd_addr,
  input  logic [9*256-1:0]     gen_rd_data,
  output logic                 fifo_push,
  output logic [39:0]          fifo_data,
  input  logic                 fifo_full,
  input  logic                 fifo_flush_busy,
  input  logic                 precoder_clear,
  output logic                 tx_busy,
  output logic                 frame_done,
  output logic                 crc_inserted,
  input  logic                 fb_bist_start,
  output logic                 fb_bist_busy,
  output logic                 fb_bist_done,
  output logic [1:0]           fb_bist_fail,
  input  logic [5:0]           scan_in,
  output logic [5:0]           scan_out
);

  localparam int BANKS = 9;
  localparam int PAIRS = 4;

  logic        swap;
  logic        drain_busy;
  logic [5:0]  fill_words;

  logic        frame_write_enable;
  logic [6:0]  frame_write_address;
  logic [63:0] frame_write_data;
  logic        framer_busy;

  logic        encode_read_enable;
  logic [6:0]  encode_read_address;
  logic [63:0] encode_read_data;
  logic        encode_done;
  logic [6:0]  info;

  logic [3:0]  chain_link [BANKS+1];
  logic        spill_link [BANKS+1];
  logic        parity_write_enable;
  logic [6:0]  parity_write_address;
  logic [63:0] parity_write_data;
  logic [2:0]  parity_words;
  logic        parity_busy;

  logic        map_read_enable;
  logic [6:0]  map_read_address;
  logic [63:0] map_read_data;
  logic        frame_mapped;
  logic        mapper_busy;
  logic        level_valid;
  logic [19:0] levels;
  logic        level_ready;

  logic        hop_valid;
  logic [19:0] hop_levels;
  logic        hop_ready;
  logic        hop_busy;
  logic        advance;

  logic        bist_write_enable;
  logic [6:0]  bist_write_address;
  logic [63:0] bist_write_data;
  logic        bist_read_enable;
  logic [6:0]  bist_read_address;
  logic [63:0] bist_read_data0;
  logic [63:0] bist_read_data1;

  logic        busy;

  // framer
  txe_framer u_framer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tx_enable       (tx_enable),
    .aux_bit         (aux_bit),
    .crc_error       (crc_error),
    .fifo_flush_busy (fifo_flush_busy),
    .hold            (fb_bist_busy),
    .swap            (swap),
    .pcs_valid       (pcs_valid),
    .pcs_data        (pcs_data),
    .pcs_ready       (pcs_ready),
    .write_enable    (frame_write_enable),
    .write_address   (frame_write_address),
    .write_data      (frame_write_data),
    .frame_done      (frame_done),
    .crc_inserted    (crc_inserted),
    .busy            (framer_busy)
  );

  // frame buffers
  txe_fbuf_ctrl u_fbuf_ctrl (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .frame_write_enable   (frame_write_enable),
    .frame_write_address  (frame_write_address),
    .frame_write_data     (frame_write_data),
    .fill_words           (fill_words),
    .encode_read_enable   (encode_read_enable),
    .encode_read_address  (encode_read_address),
    .encode_read_data     (encode_read_data),
    .encode_done          (encode_done),
    .parity_write_enable  (parity_write_enable),
    .parity_write_address (parity_write_address),
    .parity_write_data    (parity_write_data),
    .parity_busy          (parity_busy),
    .map_read_enable      (map_read_enable),
    .map_read_address     (map_read_address),
    .map_read_data        (map_read_data),
    .frame_mapped         (frame_mapped),
    .bist_busy            (fb_bist_busy),
    .bist_write_enable    (bist_write_enable),
    .bist_write_address   (bist_write_address),
    .bist_write_data      (bist_write_data),
    .bist_read_enable     (bist_read_enable),
    .bist_read_address    (bist_read_address),
    .bist_read_data0      (bist_read_data0),
    .bist_read_data1      (bist_read_data1),
    .swap                 (swap),
    .drain_busy           (drain_busy)
  );

  // encoder control
  txe_ldpc_ctrl u_ldpc_ctrl (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .swap                 (swap),
    .fill_words           (fill_words),
    .read_enable          (encode_read_enable),
    .read_address         (encode_read_address),
    .read_data            (encode_read_data),
    .gen_rd_en            (gen_rd_en),
    .gen_rd_addr          (gen_rd_addr),
    .info                 (info),
    .encode_done          (encode_done),
    .chain_head           (chain_link[0]),
    .parity_write_enable  (parity_write_enable),
    .parity_write_address (parity_write_address),
    .parity_write_data    (parity_write_data),
    .parity_words         (parity_words),
    .parity_busy          (parity_busy)
  );

  // parity slices, one under each bank; the chain and the spills run toward slice 0
  assign chain_link[BANKS] = 4'd0;
  assign spill_link[BANKS] = 1'b0;

  for (genvar b = 0; b < BANKS; b++) begin : g_slice
    txe_ldpc_slice #(
      .BANK (b)
    ) u_slice (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .parity_busy    (parity_busy),
      .info           (info),
      .load           (swap),
      .generator_data (gen_rd_data[256*b +: 256]),
      .spill_in       (spill_link[b+1]),
      .spill_out      (spill_link[b]),
      .chain_in       (chain_link[b+1]),
      .chain_out      (chain_link[b])
    );
  end

  // mapper
  txe_mapper u_mapper (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (swap),
    .parity_words (parity_words),
    .read_enable  (map_read_enable),
    .read_address (map_read_address),
    .read_data    (map_read_data),
    .frame_mapped (frame_mapped),
    .busy         (mapper_busy),
    .level_valid  (level_valid),
    .levels       (levels),
    .level_ready  (level_ready)
  );

  // mapper to precoders
  txe_hop u_hop (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (level_valid),
    .in_levels  (levels),
    .in_ready   (level_ready),
    .out_valid  (hop_valid),
    .out_levels (hop_levels),
    .out_ready  (hop_ready),
    .busy       (hop_busy)
  );

  // precoders advance together, never with a clear
  assign hop_ready = !fifo_full && !precoder_clear;
  assign advance = hop_valid && hop_ready;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    txe_precoder #(
      .TAPS (TAPS)
    ) u_precoder (
      .clk     (clk),
      .rst_n   (rst_n),
      .clear   (precoder_clear),
      .advance (advance),
      .level   (hop_levels[5*p +: 5]),
      .coef    (coef[p*TAPS*12 +: TAPS*12]),
      .symbol  (fifo_data[10*p +: 10])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_push <= 1'b0;
    end else begin
      fifo_push <= advance;
    end
  end

  // frame-buffer BIST
  txe_fb_bist u_fb_bist (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (fb_bist_start),
    .tx_enable     (tx_enable),
    .pipeline_idle (!busy && !tx_busy && !pcs_ready),
    .write_enable  (bist_write_enable),
    .write_address (bist_write_address),
    .write_data    (bist_write_data),
    .read_enable   (bist_read_enable),
    .read_address  (bist_read_address),
    .read_data0    (bist_read_data0),
    .read_data1    (bist_read_data1),
    .busy          (fb_bist_busy),
    .done          (fb_bist_done),
    .fail          (fb_bist_fail)
  );

  // open frame or anything in flight
  assign busy = framer_busy || fill_words != 6'd0 || drain_busy || parity_busy
                || mapper_busy || hop_busy || fifo_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_busy <= 1'b0;
    end else begin
      tx_busy <= busy;
    end
  end

  // scan chains are stitched after synthesis
  assign scan_out = 6'd0;

endmodule
