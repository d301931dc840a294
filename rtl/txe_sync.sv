// Synchroniser of a level into the clock of its reader
module txe_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0]             first_stage;
  logic [STAGES-2:0][WIDTH-1:0] later_stage;

  always_ff @(posedge clk) begin
    first_stage <= data_in;
    later_stage[0] <= first_stage;
    for (int i = 1; i < STAGES - 1; i++) begin
      later_stage[i] <= later_stage[i-1];
    end
  end

  assign data_out = later_stage[STAGES-2];

endmodule
