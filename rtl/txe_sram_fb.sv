// Frame buffer: one fakeregfile_128x64, full-word writes, one read and one write port on clk
module txe_sram_fb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_port_clock_enable;
  logic read_port_clock;
  logic write_port_clock_enable;
  logic write_port_clock;

  // Each port is clocked only when it is used. The gates also run through the TX-domain reset,
  // so that their latches are known soon after VDD_TX comes up.
  assign read_port_clock_enable = read_enable | !rst_n;

  txe_clkgate u_read_port_clock_gate (
    .clk         (clk),
    .enable      (read_port_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (read_port_clock)
  );

  assign write_port_clock_enable = write_enable | !rst_n;

  txe_clkgate u_write_port_clock_gate (
    .clk         (clk),
    .enable      (write_port_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (write_port_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_port_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_port_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
