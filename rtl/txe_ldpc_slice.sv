// Parity slice of generator bank BANK: accumulates the parity columns whose first row lies in
// this bank, straight from the bank's read data, and the top rows of the column that starts in
// the bank before (the spill, passed to the slice below when loading). At the swap the sums
// load into this slice's part of the parity chain, which shifts four bits a cycle toward slice 0.
// Chain position q holds p[q-3]; slice 0 also holds the three leading zeros. The chain shifts
// only while parity_busy is 1 and sits behind its own clock gate.
module txe_ldpc_slice #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         parity_busy,
  input  logic [6:0]   info,
  input  logic         load,
  input  logic [255:0] generator_data,
  input  logic         spill_in,
  output logic         spill_out,
  input  logic [3:0]   chain_in,
  output logic [3:0]   chain_out
);

  localparam int BANKS = 9;
  localparam int PARITY = 325;
  localparam int BASE = 256 * BANK;
  localparam int FIRST_COLUMN = (BASE + 6) / 7;
  localparam int LAST_COLUMN = BANK == BANKS - 1 ? PARITY - 1 : (BASE + 256 + 6) / 7 - 1;
  localparam int COLUMNS = LAST_COLUMN - FIRST_COLUMN + 1;
  localparam int SPILL_ROWS = 7 * FIRST_COLUMN - BASE;
  localparam bit LAST_STRADDLES = 7 * LAST_COLUMN + 6 > BASE + 255;
  localparam int CHAIN_LOW = BANK == 0 ? 0 : FIRST_COLUMN + 3;
  localparam int CHAIN_HIGH = LAST_COLUMN + 3;
  localparam int CHAIN_LENGTH = CHAIN_HIGH - CHAIN_LOW + 1;

  logic [6:0]         info_delayed;
  logic [6:0]         info_aligned;
  logic [COLUMNS-1:0] sums;
  logic [COLUMNS-1:0] products;
  logic [COLUMNS-1:0] parity;
  logic [CHAIN_LENGTH-1:0] chain;
  logic [CHAIN_LENGTH-1:0] chain_shifted;
  logic [CHAIN_LENGTH-1:0] chain_load;
  logic [CHAIN_LENGTH-1:0] chain_next;
  logic                    chain_clock_enable;
  logic                    chain_clock;

  // information bits meet the bank data two cycles after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_delayed <= '0;
      info_aligned <= '0;
    end else begin
      info_delayed <= info;
      info_aligned <= info_delayed;
    end
  end

  // column sums: bit 7j+r of the generator word is row r of column j
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [6:0] terms;
    for (genvar r = 0; r < 7; r++) begin : g_row
      localparam int POSITION = 7 * (FIRST_COLUMN + c) + r - BASE;
      if (POSITION <= 255) begin : g_present
        assign terms[r] = info_aligned[r] & generator_data[POSITION];
      end else begin : g_next_bank
        assign terms[r] = 1'b0;
      end
    end
    assign products[c] = ^terms;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || load) begin
      sums <= '0;
    end else begin
      sums <= sums ^ products;
    end
  end

  // spill: top rows of column FIRST_COLUMN-1
  if (SPILL_ROWS > 0) begin : g_spill
    logic       spill;
    logic [6:0] terms;
    for (genvar r = 0; r < 7; r++) begin : g_row
      if (r >= 7 - SPILL_ROWS) begin : g_present
        assign terms[r] = info_aligned[r] & generator_data[r - (7 - SPILL_ROWS)];
      end else begin : g_previous_bank
        assign terms[r] = 1'b0;
      end
    end
    always_ff @(posedge clk) begin
      if (!rst_n || load) begin
        spill <= 1'b0;
      end else begin
        spill <= spill ^ (^terms);
      end
    end
    assign spill_out = spill;
  end else begin : g_no_spill
    assign spill_out = 1'b0;
  end

  // completed columns
  if (LAST_STRADDLES) begin : g_straddle
    assign parity = sums ^ {spill_in, {(COLUMNS - 1){1'b0}}};
  end else begin : g_whole
    assign parity = sums;
  end

  // chain
  if (BANK == 0) begin : g_leading_zeros
    assign chain_load = {parity, 3'b000};
  end else begin : g_no_zeros
    assign chain_load = parity;
  end

  assign chain_shifted = {chain_in, chain[CHAIN_LENGTH-1:4]};

  always_comb begin
    if (load) begin
      chain_next = chain_load;
    end else if (parity_busy) begin
      chain_next = chain_shifted;
    end else begin
      chain_next = chain;
    end
  end

  assign chain_clock_enable = load | parity_busy | !rst_n;

  txe_clkgate u_chain_clock_gate (
    .clk         (clk),
    .enable      (chain_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (chain_clock)
  );

  always_ff @(posedge chain_clock) begin
    chain <= chain_next;
  end

  assign chain_out = chain[3:0];

endmodule
