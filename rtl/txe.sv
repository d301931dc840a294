// 10GBASE-T transmit encoder: switched transmit path u_tx and always-on part u_aon
module txe #(
  parameter int TAPS = 6
) (
  input  logic        clk_core,
  input  logic        clk_dac,
  input  logic        clk_reg,
  input  logic        rst_n,

  input  logic        pcs_valid,
  input  logic [64:0] pcs_data,
  output logic        pcs_ready,

  output logic [39:0] dac_sym,
  output logic [39:0] echo_sym,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        pmc_iso,
  input  logic        pmc_tx_rst_n,
  output logic        pmc_tx_idle,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // always-on to switched
  logic                 clk_tx;
  logic                 rst_tx_n;
  logic                 tx_enable;
  logic                 aux_bit;
  logic                 crc_error;
  logic [4*TAPS*12-1:0] coef;
  logic [9*256-1:0]     gen_rd_data;
  logic                 fifo_full;
  logic                 fifo_flush_busy;
  logic                 precoder_clear;
  logic                 fb_bist_start;

  // switched to always-on, before the clamps
  logic                 tx_pcs_ready;
  logic                 tx_gen_rd_en;
  logic [7:0]           tx_gen_rd_addr;
  logic                 tx_fifo_push;
  logic [39:0]          tx_fifo_data;
  logic                 tx_tx_busy;
  logic                 tx_frame_done;
  logic                 tx_crc_inserted;
  logic                 tx_fb_bist_busy;
  logic                 tx_fb_bist_done;
  logic [1:0]           tx_fb_bist_fail;
  logic [5:0]           tx_scan_out;

  txe_tx #(
    .TAPS (TAPS)
  ) u_tx (
    .clk             (clk_tx),
    .rst_n           (rst_tx_n),
    .scan_en         (scan_en),
    .tx_enable       (tx_enable),
    .aux_bit         (aux_bit),
    .crc_error       (crc_error),
    .coef            (coef),
    .pcs_valid       (pcs_valid),
    .pcs_data        (pcs_data),
    .pcs_ready       (tx_pcs_ready),
    .gen_rd_en       (tx_gen_rd_en),
    .gen_rd_addr     (tx_gen_rd_addr),
    .gen_rd_data     (gen_rd_data),
    .fifo_push       (tx_fifo_push),
    .fifo_data       (tx_fifo_data),
    .fifo_full       (fifo_full),
    .fifo_flush_busy (fifo_flush_busy),
    .precoder_clear  (precoder_clear),
    .tx_busy         (tx_tx_busy),
    .frame_done      (tx_frame_done),
    .crc_inserted    (tx_crc_inserted),
    .fb_bist_start   (fb_bist_start),
    .fb_bist_busy    (tx_fb_bist_busy),
    .fb_bist_done    (tx_fb_bist_done),
    .fb_bist_fail    (tx_fb_bist_fail),
    .scan_in         (scan_in[5:0]),
    .scan_out        (tx_scan_out)
  );

  txe_aon #(
    .TAPS (TAPS)
  ) u_aon (
    .clk_core        (clk_core),
    .clk_dac         (clk_dac),
    .clk_reg         (clk_reg),
    .rst_n           (rst_n),
    .pcs_ready       (pcs_ready),
    .dac_sym         (dac_sym),
    .echo_sym        (echo_sym),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .pmc_iso         (pmc_iso),
    .pmc_tx_rst_n    (pmc_tx_rst_n),
    .pmc_tx_idle     (pmc_tx_idle),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .clk_tx          (clk_tx),
    .rst_tx_n        (rst_tx_n),
    .tx_enable       (tx_enable),
    .aux_bit         (aux_bit),
    .crc_error       (crc_error),
    .coef            (coef),
    .gen_rd_data     (gen_rd_data),
    .fifo_full       (fifo_full),
    .fifo_flush_busy (fifo_flush_busy),
    .precoder_clear  (precoder_clear),
    .fb_bist_start   (fb_bist_start),
    .tx_pcs_ready    (tx_pcs_ready),
    .tx_gen_rd_en    (tx_gen_rd_en),
    .tx_gen_rd_addr  (tx_gen_rd_addr),
    .tx_fifo_push    (tx_fifo_push),
    .tx_fifo_data    (tx_fifo_data),
    .tx_tx_busy      (tx_tx_busy),
    .tx_frame_done   (tx_frame_done),
    .tx_crc_inserted (tx_crc_inserted),
    .tx_fb_bist_busy (tx_fb_bist_busy),
    .tx_fb_bist_done (tx_fb_bist_done),
    .tx_fb_bist_fail (tx_fb_bist_fail),
    .tx_scan_out     (tx_scan_out)
  );

endmodule
