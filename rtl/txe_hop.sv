// Level register between the mapper and the precoders, with a skid register so that the
// ready toward the mapper comes from a flip-flop
module txe_hop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [19:0] in_levels,
  output logic        in_ready,
  output logic        out_valid,
  output logic [19:0] out_levels,
  input  logic        out_ready,
  output logic        busy
);

  logic        skid_valid;
  logic [19:0] skid_levels;

  assign in_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_ready || !out_valid) begin
      out_valid <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((out_ready || !out_valid) && skid_valid) begin
      out_levels <= skid_levels;
    end else if ((out_ready || !out_valid) && in_valid) begin
      out_levels <= in_levels;
    end
    if (!(out_ready || !out_valid) && in_valid && in_ready) begin
      skid_levels <= in_levels;
    end
  end

  assign busy = out_valid || skid_valid;

endmodule
