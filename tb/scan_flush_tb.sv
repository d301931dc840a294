// Scan flush testbench of the stitched netlist: a pattern through every chain in shift mode
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 12;
  localparam int EXTRA_CYCLES = 200;
  localparam int MAX_CYCLES = 1000;
  localparam real PERIOD_NS = 10.0;

  // One 100 MHz tester source drives all three clock pins
  logic clk_scan = 1'b0;
  logic rst_n = 1'b1;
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
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

  txe dut (
    .clk_core     (clk_scan),
    .clk_dac      (clk_scan),
    .clk_reg      (clk_scan),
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

  // Bank pins and flip-flops of this netlist
  `include "netlist_probes.svh"

  always #(PERIOD_NS / 2.0) clk_scan = ~clk_scan;

  int errors = 0;
  int chain_length [CHAINS];
  int bank_write_cycles = 0;
  int bank_unknown_cycles = 0;
  bit [8:0] bank_writes_known;

  // Shifting must write no bank
  always @(posedge clk_scan) begin
    bank_writes_known = bank_writes & ~(bank_writes ^ bank_writes);
    if (bank_writes_known != '0) begin
      bank_write_cycles++;
    end else if ($isunknown(bank_writes)) begin
      bank_unknown_cycles++;
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  // Chain lengths from the stitcher's report: "chain N CLOCK SUPPLY LENGTH"
  task automatic read_chains(input string path);
    int file;
    int found;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read the chain report %s", path));
      return;
    end
    found = 0;
    while (!$feof(file)) begin
      int index;
      int length;
      string clock;
      string supply;
      line = "";
      void'($fgets(line, file));
      if (line.len() >= 6 && line.substr(0, 5) == "chain ") begin
        if ($sscanf(line, "chain %d %s %s %d", index, clock, supply, length) != 4 || index < 0 || index >= CHAINS
            || length < 1) begin
          fail($sformatf("unreadable line in %s: %s", path, line));
        end else begin
          chain_length[index] = length;
          found++;
        end
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      fail($sformatf("%s lists %0d chains, expected %0d", path, found, CHAINS));
    end
  endtask

  // Every link is an SDFH, whose QN inverts, so a chain of odd length inverts the pattern.
  // The bit driven before shift edge k leaves at scan_out after edge k + length - 1.
  initial begin
    string path;
    int cycles;
    int longest;
    int seed;
    bit pattern [CHAINS][MAX_CYCLES];
    int mismatches [CHAINS];
    int first_bad [CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      path = "build/flow/reports/asap7/txe/base/scan_chains.txt";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    foreach (chain_length[i]) begin
      chain_length[i] = 0;
    end
    read_chains(path);
    longest = 0;
    foreach (chain_length[i]) begin
      longest = chain_length[i] > longest ? chain_length[i] : longest;
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      fail($sformatf("a chain of %0d flip-flops is beyond this testbench's %0d cycles", longest, MAX_CYCLES));
      cycles = MAX_CYCLES;
    end
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < cycles; k++) begin
        pattern[c][k] = 1'($urandom);
      end
      mismatches[c] = 0;
      first_bad[c] = -1;
    end

    for (int k = 0; k < cycles; k++) begin
      @(negedge clk_scan);
      for (int c = 0; c < CHAINS; c++) begin
        int source;
        source = k - chain_length[c];
        if (errors == 0 && source >= 0) begin
          logic expected;
          expected = pattern[c][source] ^ 1'(chain_length[c] % 2);
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (first_bad[c] < 0) begin
              first_bad[c] = k;
            end
          end
        end
        scan_in[c] = pattern[c][k];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (chain_length[c] == 0) begin
        continue;
      end
      if (mismatches[c] != 0) begin
        fail($sformatf("chain %0d (%0d flip-flops): %0d of %0d bits wrong at scan_out, first at cycle %0d", c,
                       chain_length[c], mismatches[c], cycles - chain_length[c], first_bad[c]));
      end else begin
        $display("note: chain %0d: %0d flip-flops, %0d bits out as shifted in", c, chain_length[c],
                 cycles - chain_length[c]);
      end
    end
    if (bank_write_cycles != 0 || bank_unknown_cycles != 0) begin
      fail($sformatf("of %0d shift edges, %0d write a bank (ce_in and we_in 1) and %0d more may (unknown)", cycles,
                     bank_write_cycles, bank_unknown_cycles));
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * 4000);
    $display("SCAN FAIL watchdog");
    $finish;
  end

endmodule
