// Four-state netlist testbench: no control output unknown once the block reset has acted
`timescale 1ns/1ps

module xreset_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h5458_4501;
  localparam int REG_TIMEOUT = 40;

  // Reset held for four clk_reg cycles, one more than the specification's least; outputs judged
  // from the third clk_reg cycle of it, when every domain's synchroniser has asserted
  localparam real RESET_NS = 40.0;
  localparam real JUDGE_FROM_NS = 30.0;
  localparam real RUN_NS = 1200.0;

  logic clk_core = 1'b0;
  logic clk_dac = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic pcs_valid = 1'b0;
  logic [64:0] pcs_data = '0;
  wire pcs_ready;
  wire [39:0] dac_sym;
  wire [39:0] echo_sym;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic pmc_iso = 1'b0;
  logic pmc_tx_rst_n = 1'b1;
  wire pmc_tx_idle;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

  txe dut (
    .clk_core     (clk_core),
    .clk_dac      (clk_dac),
    .clk_reg      (clk_reg),
    .rst_n        (rst_n),
    .pcs_valid    (pcs_valid),
    .pcs_data     (pcs_data),
    .pcs_ready    (pcs_ready),
    .dac_sym      (dac_sym),
    .echo_sym     (echo_sym),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .pmc_iso      (pmc_iso),
    .pmc_tx_rst_n (pmc_tx_rst_n),
    .pmc_tx_idle  (pmc_tx_idle),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clocks as the specification gives them, unrelated in phase
  always #0.5555 clk_core = ~clk_core;

  initial begin
    #0.3;
    forever #0.625 clk_dac = ~clk_dac;
  end

  initial begin
    #0.7;
    forever #5.0 clk_reg = ~clk_reg;
  end

  int errors = 0;
  bit judging = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  // Control outputs
  wire [114:0] control = {pcs_ready, reg_ack, pmc_tx_idle, reg_rdata, dac_sym, echo_sym};
  int reported = 0;

  always @(control or judging) begin
    if (judging && $isunknown(control) && reported < 10) begin
      reported++;
      fail($sformatf("unknown control output: pcs_ready %b reg_ack %b pmc_tx_idle %b reg_rdata %h dac_sym %h echo_sym %h",
                     pcs_ready, reg_ack, pmc_tx_idle, reg_rdata, dac_sym, echo_sym));
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for access of 0x%03h", address));
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
  endtask

  initial begin
    logic [31:0] value;
    #(JUDGE_FROM_NS);
    judging = 1'b1;
    #(RESET_NS - JUDGE_FROM_NS);
    rst_n = 1'b1;

    // accesses after reset, transmitter enabled with no PCS traffic
    reg_access(1'b0, ADDR_ID, 32'h0, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %h", value));
    end
    reg_access(1'b1, ADDR_CTRL, 32'h3, value);
    reg_access(1'b0, ADDR_STATUS, 32'h0, value);
    if (value[0] !== 1'b0 && value[0] !== 1'b1) begin
      fail($sformatf("STATUS reads %h", value));
    end
    #(RUN_NS - $realtime);
    if (pmc_tx_idle !== 1'b0 || pcs_ready !== 1'b1) begin
      fail($sformatf("with TX_ENABLE set, pmc_tx_idle is %b and pcs_ready %b", pmc_tx_idle, pcs_ready));
    end
    if ($isunknown(scan_out)) begin
      $display("note: scan_out %b, chains end on flip-flops without reset", scan_out);
    end
    if (errors == 0) begin
      $display("XRESET PASS");
    end else begin
      $display("XRESET FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(10.0 * RUN_NS);
    $display("XRESET FAIL watchdog");
    $finish;
  end

endmodule
