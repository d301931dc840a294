// Reset synchroniser: asserts and releases on the clock edge, held inactive in test mode
module txe_rstsync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
  end

  assign reset_out_n = second_stage | scan_mode;

endmodule
