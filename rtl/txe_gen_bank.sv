// One generator bank: the macro and the controller that registers its port. The BIST owns the
// port while it runs. Otherwise an encoder read takes it, and a pending register write waits
// for a cycle without a read and without a staging load. The write data pins take the staging
// register directly as a multicycle path (setup 2, hold 2), which holds because the staging
// register is never loaded at a write edge or the edge before, as the assertion checks. The
// macro clock is gated off only while the transmitter is idle and no write or BIST is under way.
module txe_gen_bank #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,

  input  logic         tx_enable,
  input  logic         tx_idle,

  input  logic         read_enable,
  input  logic [7:0]   read_address,

  input  logic         write_pending,
  input  logic [3:0]   write_bank,
  input  logic [7:0]   write_address,
  output logic         write_done,

  input  logic         bist_request,
  input  logic         bist_active,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,

  input  logic [255:0] staging,
  input  logic         staging_load,
  output logic [255:0] read_data
);

  logic       write_request;
  logic       write_start;
  logic       write_issued;
  logic       register_write;

  logic       sram_enable_next;
  logic       sram_write_next;
  logic [7:0] sram_address_next;
  logic       sram_enable;
  logic       sram_write;
  logic       macro_write;
  logic [7:0] sram_address;

  logic       clock_hold;
  logic       bank_clock_enable;
  logic       bank_clock;

  assign write_request = write_pending & (write_bank == 4'(BANK));
  assign write_start = write_request & !write_issued & !bist_active & !read_enable & !staging_load;

  // port arbitration
  always_comb begin
    if (bist_active) begin
      sram_enable_next = bist_enable;
      sram_write_next = bist_write;
      sram_address_next = bist_address;
    end else if (read_enable) begin
      sram_enable_next = 1'b1;
      sram_write_next = 1'b0;
      sram_address_next = read_address;
    end else if (write_start) begin
      sram_enable_next = 1'b1;
      sram_write_next = 1'b1;
      sram_address_next = write_address;
    end else begin
      sram_enable_next = 1'b0;
      sram_write_next = 1'b0;
      sram_address_next = sram_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= 8'd0;
    end else begin
      sram_enable <= sram_enable_next;
      sram_write <= sram_write_next;
      sram_address <= sram_address_next;
    end
  end

  // register write: one write per command, done after the write edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_issued <= 1'b0;
      register_write <= 1'b0;
      write_done <= 1'b0;
    end else begin
      write_issued <= write_start | (write_issued & write_request);
      register_write <= write_start;
      write_done <= register_write;
    end
  end

  // no bank writes in test mode, in shift or capture cycles, so scan keeps the generator and
  // the staging multicycle path holds in the shift mode too
  assign macro_write = sram_write & !scan_mode;

  // Macro clock: on with the transmitter enabled or busy, a write pending or issued, or the BIST
  // starting or running. The hold term lags its inputs by a cycle, so the registered chip enable
  // is in the enable too, and the macro never sees ce_in at 1 on a removed edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_hold <= 1'b1;
    end else begin
      clock_hold <= tx_enable | !tx_idle | write_request | write_issued | bist_request | bist_active;
    end
  end

  assign bank_clock_enable = sram_enable | clock_hold | !rst_n;

  txe_clkgate u_bank_clock_gate (
    .clk         (clk),
    .enable      (bank_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clock)
  );

  txe_sram_gen u_sram (
    .clk          (bank_clock),
    .chip_enable  (sram_enable),
    .write_enable (macro_write),
    .address      (sram_address),
    .write_data   (staging),
    .read_data    (read_data)
  );

  // staging register stable around every write edge
  always @(posedge clk) begin
    if (rst_n && staging_load) begin
      assert (!(sram_enable && sram_write) && !(sram_enable_next && sram_write_next))
        else $error("bank %0d: staging register loaded at a write edge or the edge before", BANK);
    end
  end

endmodule
