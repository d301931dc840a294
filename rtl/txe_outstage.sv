// DAC and echo output registers, loaded from the same FIFO word, with the DAC test level.
// The DAC_TEST setting arrives from clk_reg as a closed toggle handshake: when the synchronised
// transfer toggle differs from the last one taken, all 14 setting bits are copied at once and
// the new toggle is taken and returned. A forced pair's field takes the test level in place
// of the FIFO's, so both ports keep one next value.
module txe_outstage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [39:0] word,
  input  logic [3:0]  test_transfer_force,
  input  logic [9:0]  test_transfer_level,
  input  logic        test_transfer_toggle,
  output logic        test_taken_toggle,
  output logic [39:0] dac_sym,
  output logic [39:0] echo_sym
);

  logic        test_toggle_sync;
  logic [3:0]  test_force;
  logic [9:0]  test_level;
  logic [39:0] next_symbols;

  // DAC_TEST setting from clk_reg
  txe_sync u_test_toggle_sync (
    .clk      (clk),
    .data_in  (test_transfer_toggle),
    .data_out (test_toggle_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_taken_toggle <= 1'b0;
      test_force <= 4'd0;
      test_level <= 10'd0;
    end else if (test_toggle_sync != test_taken_toggle) begin
      test_taken_toggle <= test_toggle_sync;
      test_force <= test_transfer_force;
      test_level <= test_transfer_level;
    end
  end

  // next symbol per pair
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (test_force[p]) begin
        next_symbols[10*p +: 10] = test_level;
      end else if (word_valid) begin
        next_symbols[10*p +: 10] = word[10*p +: 10];
      end else begin
        next_symbols[10*p +: 10] = 10'd0;
      end
    end
  end

  // one register at each edge, kept apart in synthesis
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dac_sym <= 40'd0;
    end else begin
      dac_sym <= next_symbols;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      echo_sym <= 40'd0;
    end else begin
      echo_sym <= next_symbols;
    end
  end

endmodule
