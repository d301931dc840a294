// Isolation clamps: every signal leaving the switched domain is forced to 0 while iso is 1
module txe_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             iso,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic pass;

  INVx1_ASAP7_75t_R u_pass (
    .A (iso),
    .Y (pass)
  );

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (data_in[i]),
      .B (pass),
      .Y (data_out[i])
    );
  end

endmodule
