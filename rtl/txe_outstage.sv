// DAC and echo output registers, loaded from the same FIFO word
module txe_outstage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [39:0] word,
  output logic [39:0] dac_sym,
  output logic [39:0] echo_sym
);

  logic [39:0] next_symbols;

  assign next_symbols = word_valid ? word : 40'd0;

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
