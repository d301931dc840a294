// Always-on part of the transmit encoder: register port, register map, generator banks and
// their BIST, output FIFO and output registers, the TX clock gate, the reset synchronisers
// and the clamps. Every signal from the switched domain enters through a clamp; every signal
// to the switched domain comes from a register here.
module txe_aon #(
  parameter int TAPS = 6
) (
  input  logic                 clk_core,
  input  logic                 clk_dac,
  input  logic                 clk_reg,
  input  logic                 rst_n,

  output logic                 pcs_ready,
  output logic [39:0]          dac_sym,
  output logic [39:0]          echo_sym,

  input  logic                 reg_req,
  input  logic                 reg_we,
  input  logic [11:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,

  input  logic                 pmc_iso,
  input  logic                 pmc_tx_rst_n,
  output logic                 pmc_tx_idle,

  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [11:0]          scan_in,
  output logic [11:0]          scan_out,

  output logic                 clk_tx,
  output logic                 rst_tx_n,
  output logic                 tx_enable,
  output logic                 aux_bit,
  output logic                 crc_error,
  output logic [4*TAPS*12-1:0] coef,
  output logic [9*256-1:0]     gen_rd_data,
  output logic                 fifo_full,
  output logic                 fifo_flush_busy,
  output logic                 precoder_clear,
  output logic                 fb_bist_start,

  input  logic                 tx_pcs_ready,
  input  logic                 tx_gen_rd_en,
  input  logic [7:0]           tx_gen_rd_addr,
  input  logic                 tx_fifo_push,
  input  logic [39:0]          tx_fifo_data,
  input  logic                 tx_tx_busy,
  input  logic                 tx_frame_done,
  input  logic                 tx_crc_inserted,
  input  logic                 tx_fb_bist_busy,
  input  logic                 tx_fb_bist_done,
  input  logic [1:0]           tx_fb_bist_fail,
  input  logic [5:0]           tx_scan_out
);

  localparam int BANKS = 9;
  localparam int PORT_CLAMP_WIDTH = 7;
  localparam int CORE_CLAMP_WIDTH = 57;

  // resets
  logic rst_core_n;
  logic rst_dac_n;
  logic rst_reg_n;
  logic tx_reset_request_n;

  // clamped signals from the switched domain
  logic                   clamped_pcs_ready;
  logic                   clamped_gen_rd_en;
  logic [7:0]             clamped_gen_rd_addr;
  logic                   clamped_fifo_push;
  logic [39:0]            clamped_fifo_data;
  logic                   clamped_tx_busy;
  logic                   clamped_frame_done;
  logic                   clamped_crc_inserted;
  logic                   clamped_fb_bist_busy;
  logic                   clamped_fb_bist_done;
  logic [1:0]             clamped_fb_bist_fail;
  logic [5:0]             clamped_scan_out;

  // register access on clk_core
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;

  // control and status
  logic tx_enable_field;
  logic tx_clock_enable;
  logic tx_clock_run;
  logic tx_idle;
  logic tx_idle_sync;
  logic iso_sync;
  logic fifo_idle;
  logic underflow;

  // staging register and banks
  logic [255:0]     staging;
  logic             staging_load;
  logic             write_pending;
  logic [3:0]       write_bank;
  logic [7:0]       write_address;
  logic [BANKS-1:0] bank_write_done;

  // bank BIST
  logic             gen_bist_request;
  logic             gen_bist_start;
  logic             gen_bist_busy;
  logic             gen_bist_done;
  logic [BANKS-1:0] gen_bist_fail;
  logic             gen_bist_invert;
  logic             bist_active;
  logic             bist_enable;
  logic             bist_write;
  logic [7:0]       bist_address;

  // FIFO read side
  logic        fifo_read_valid;
  logic [39:0] fifo_read_data;

  // DAC test level, clk_reg to clk_dac
  logic [3:0]  test_transfer_force;
  logic [9:0]  test_transfer_level;
  logic        test_transfer_toggle;
  logic        test_taken_toggle;

  // resets, each synchronised to its clock
  assign tx_reset_request_n = rst_n & pmc_tx_rst_n;

  txe_rstsync u_rstsync_core (
    .clk         (clk_core),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (rst_core_n)
  );

  txe_rstsync u_rstsync_tx (
    .clk         (clk_core),
    .reset_in_n  (tx_reset_request_n),
    .scan_mode   (scan_mode),
    .reset_out_n (rst_tx_n)
  );

  txe_rstsync u_rstsync_dac (
    .clk         (clk_dac),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (rst_dac_n)
  );

  txe_rstsync u_rstsync_reg (
    .clk         (clk_reg),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (rst_reg_n)
  );

  // TX clock, running through a TX-domain reset so that the reset takes effect
  assign tx_clock_run = tx_clock_enable | !rst_tx_n;

  txe_clkgate u_tx_clock_gate (
    .clk         (clk_core),
    .enable      (tx_clock_run),
    .test_enable (scan_en),
    .gated_clk   (clk_tx)
  );

  // Clamps. The two port outputs are clamped on pmc_iso itself. Every other signal feeds
  // clk_core registers here, so its clamps take pmc_iso through the synchroniser: an
  // asynchronous edge on them could split a pointer, counter or bank command across an edge.
  txe_sync u_iso_sync (
    .clk      (clk_core),
    .data_in  (pmc_iso),
    .data_out (iso_sync)
  );

  txe_clamp #(
    .WIDTH (PORT_CLAMP_WIDTH)
  ) u_clamp_port (
    .iso      (pmc_iso),
    .data_in  ({tx_scan_out, tx_pcs_ready}),
    .data_out ({clamped_scan_out, clamped_pcs_ready})
  );

  txe_clamp #(
    .WIDTH (CORE_CLAMP_WIDTH)
  ) u_clamp_core (
    .iso      (iso_sync),
    .data_in  ({tx_crc_inserted, tx_fb_bist_fail, tx_fb_bist_done, tx_fb_bist_busy,
                tx_frame_done, tx_tx_busy, tx_fifo_data, tx_fifo_push, tx_gen_rd_addr,
                tx_gen_rd_en}),
    .data_out ({clamped_crc_inserted, clamped_fb_bist_fail, clamped_fb_bist_done,
                clamped_fb_bist_busy, clamped_frame_done, clamped_tx_busy, clamped_fifo_data,
                clamped_fifo_push, clamped_gen_rd_addr, clamped_gen_rd_en})
  );

  assign pcs_ready = clamped_pcs_ready;
  assign scan_out = {6'd0, clamped_scan_out};

  // register port
  txe_regif u_regif (
    .clk_reg              (clk_reg),
    .rst_reg_n            (rst_reg_n),
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .scan_en              (scan_en),
    .reg_req              (reg_req),
    .reg_we               (reg_we),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_write_data    (access_write_data),
    .access_done          (access_done),
    .access_read_data     (access_read_data),
    .test_transfer_force  (test_transfer_force),
    .test_transfer_level  (test_transfer_level),
    .test_transfer_toggle (test_transfer_toggle),
    .test_taken_toggle    (test_taken_toggle)
  );

  txe_csr #(
    .TAPS (TAPS)
  ) u_csr (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .tx_enable         (tx_enable),
    .tx_enable_field   (tx_enable_field),
    .tx_clock_enable   (tx_clock_enable),
    .aux_bit           (aux_bit),
    .crc_error         (crc_error),
    .coef              (coef),
    .tx_idle           (tx_idle),
    .iso               (iso_sync),
    .tx_busy           (clamped_tx_busy),
    .frame_done        (clamped_frame_done),
    .crc_inserted      (clamped_crc_inserted),
    .fifo_idle         (fifo_idle),
    .underflow         (underflow),
    .fb_bist_start     (fb_bist_start),
    .fb_bist_busy      (clamped_fb_bist_busy),
    .fb_bist_done      (clamped_fb_bist_done),
    .fb_bist_fail      (clamped_fb_bist_fail),
    .staging           (staging),
    .staging_load      (staging_load),
    .write_pending     (write_pending),
    .write_bank        (write_bank),
    .write_address     (write_address),
    .write_done        (|bank_write_done),
    .gen_bist_request  (gen_bist_request),
    .gen_bist_start    (gen_bist_start),
    .gen_bist_busy     (gen_bist_busy),
    .gen_bist_done     (gen_bist_done),
    .gen_bist_fail     (gen_bist_fail),
    .gen_bist_invert   (gen_bist_invert)
  );

  // transmitter idle to the power controller
  txe_sync u_tx_idle_sync (
    .clk      (clk_reg),
    .data_in  (tx_idle),
    .data_out (tx_idle_sync)
  );

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      pmc_tx_idle <= 1'b0;
    end else begin
      pmc_tx_idle <= tx_idle_sync;
    end
  end

  // generator banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    txe_gen_bank #(
      .BANK (b)
    ) u_bank (
      .clk           (clk_core),
      .rst_n         (rst_core_n),
      .scan_en       (scan_en),
      .scan_mode     (scan_mode),
      .tx_enable     (tx_enable_field),
      .tx_idle       (tx_idle),
      .read_enable   (clamped_gen_rd_en),
      .read_address  (clamped_gen_rd_addr),
      .write_pending (write_pending),
      .write_bank    (write_bank),
      .write_address (write_address),
      .write_done    (bank_write_done[b]),
      .bist_request  (gen_bist_request),
      .bist_active   (bist_active),
      .bist_enable   (bist_enable),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .staging       (staging),
      .staging_load  (staging_load),
      .read_data     (gen_rd_data[256*b +: 256])
    );
  end

  txe_gen_bist #(
    .BANKS (BANKS)
  ) u_gen_bist (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .start_request  (gen_bist_request),
    .start          (gen_bist_start),
    .staging        (staging),
    .read_data      (gen_rd_data),
    .busy           (gen_bist_busy),
    .done           (gen_bist_done),
    .fail           (gen_bist_fail),
    .staging_invert (gen_bist_invert),
    .bank_active    (bist_active),
    .bank_enable    (bist_enable),
    .bank_write     (bist_write),
    .bank_address   (bist_address)
  );

  // output path
  txe_outfifo u_outfifo (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_tx_n       (rst_tx_n),
    .scan_en        (scan_en),
    .clk_dac        (clk_dac),
    .rst_dac_n      (rst_dac_n),
    .push           (clamped_fifo_push),
    .push_data      (clamped_fifo_data),
    .tx_enable      (tx_enable_field),
    .tx_busy        (clamped_tx_busy),
    .full           (fifo_full),
    .flush_busy     (fifo_flush_busy),
    .precoder_clear (precoder_clear),
    .underflow      (underflow),
    .idle           (fifo_idle),
    .read_valid     (fifo_read_valid),
    .read_data      (fifo_read_data)
  );

  txe_outstage u_outstage (
    .clk                  (clk_dac),
    .rst_n                (rst_dac_n),
    .word_valid           (fifo_read_valid),
    .word                 (fifo_read_data),
    .test_transfer_force  (test_transfer_force),
    .test_transfer_level  (test_transfer_level),
    .test_transfer_toggle (test_transfer_toggle),
    .test_taken_toggle    (test_taken_toggle),
    .dac_sym              (dac_sym),
    .echo_sym             (echo_sym)
  );

endmodule
