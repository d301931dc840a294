// Bank BIST of txe run again after a failure, with one faulty bank cell planted by +gen_fault

module txe_gen_bist_restart_tb;

  localparam int BANKS = 9;
  localparam int GEN_BIST_CYCLES = 10 * 256 + 6 * 4;
  localparam int FIRST_COMPARE_CYCLES = 256;
  localparam int REPEAT_START_CYCLES = 1800;
  localparam real BIST_END_SLACK = 200.0;
  localparam int REG_TIMEOUT = 400;
  localparam int POLL_LIMIT = 100;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h020;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h024;
  localparam logic [11:0] ADDR_STAGE = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h5458_4501;
  localparam logic [31:0] TX_ENABLE = 32'h1;
  localparam logic [31:0] TX_CLK_EN = 32'h2;
  localparam logic [31:0] GEN_START = 32'h1;
  localparam logic [31:0] STATUS_TX_IDLE = 32'h01;
  localparam logic [31:0] STATUS_TX_BUSY = 32'h02;
  localparam logic [31:0] STATUS_GEN_BIST_BUSY = 32'h08;
  localparam logic [31:0] STATUS_BIST_REFUSED = 32'h20;
  localparam logic [31:0] STATUS_MASK = 32'h3F;
  localparam logic [31:0] GEN_DONE = 32'h1_0000;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_dac = 1'b0;
  logic clk_reg = 1'b0;
  real core_period = 1.111;
  real core_high;
  real core_low;

  // Ports
  logic rst_n = 1'b0;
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
  wire [11:0] scan_out;

  txe dut (
    .clk_core     (clk_core),
    .clk_dac      (clk_dac),
    .clk_reg      (clk_reg),
    .rst_n        (rst_n),
    .pcs_valid    (1'b0),
    .pcs_data     (65'h0),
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
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (12'h0),
    .scan_out     (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    core_high = $rtoi(core_period * 500.0) / 1000.0;
    core_low = core_period - core_high;
  end

  always begin
    #(core_low);
    clk_core = 1'b1;
    #(core_high);
    clk_core = 1'b0;
  end

  initial begin
    #0.3;
    forever begin
      #0.625;
      clk_dac = ~clk_dac;
    end
  end

  initial begin
    #0.7;
    forever begin
      #5.0;
      clk_reg = ~clk_reg;
    end
  end

  // Register port: inputs change at falling clk_reg edges
  realtime last_request = 0;

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    last_request = $realtime;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for %s of 0x%03h", write ? "write" : "read", address));
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stays high after the request of 0x%03h fell", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    reg_access(1'b0, address, 32'h0, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%03h reads %h, expected %h under mask %h", what, address, value,
                     expected, mask));
    end
  endtask

  // Poll BIST_STATUS until GEN_DONE, then check the end time and the whole register
  task automatic wait_gen_done(input realtime started, input logic [31:0] expected, input string what);
    logic [31:0] value;
    realtime length;
    int polls;
    polls = 0;
    do begin
      reg_access(1'b0, ADDR_BIST_STATUS, 32'h0, value);
      polls++;
    end while (!value[16] && polls < POLL_LIMIT);

    length = GEN_BIST_CYCLES * core_period;
    if (!value[16]) begin
      fail($sformatf("%s does not end", what));
    end else if ($realtime < started + length || $realtime > started + length + BIST_END_SLACK) begin
      fail($sformatf("%s is seen ended %0.1f ns after its start, length %0.1f ns", what, $realtime - started,
                     length));
    end

    if (value !== expected) begin
      fail($sformatf("BIST_STATUS after %s is %h, expected %h", what, value, expected));
    end else begin
      $display("note: BIST_STATUS %h after %s", value, what);
    end
  endtask

  function automatic logic [31:0] stage_word(input int i);
    return (i % 2) ? 32'h5A0F_C3E1 : 32'hA5F0_3C1E;
  endfunction

  // Watchdog
  initial begin
    #20000.0;
    $display("BENCH FAIL watchdog after 20 us");
    $finish;
  end

  initial begin
    string fault_text;
    int bank;
    int address;
    int bit_index;
    int stuck;
    logic [31:0] expected;
    logic [31:0] value;
    realtime started;
    int polls;

    // the bank that the model makes faulty
    expected = GEN_DONE;
    if ($value$plusargs("gen_fault=%s", fault_text)) begin
      if ($sscanf(fault_text, "%d:%d:%d:%d", bank, address, bit_index, stuck) != 4 || bank < 0 || bank >= BANKS) begin
        fail($sformatf("+gen_fault=%s names no bank cell", fault_text));
      end else begin
        expected[bank] = 1'b1;
        $display("note: bank %0d, address %0d, bit %0d reads %0d", bank, address, bit_index, stuck);
      end
    end else begin
      fail("no +gen_fault, so no fail bit to clear");
    end

    // block reset
    #60.37;
    rst_n = 1'b1;
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the block reset");
    reg_expect(ADDR_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS after the block reset");

    // background
    for (int i = 0; i < 8; i++) begin
      reg_write(ADDR_STAGE + 12'(4 * i), stage_word(i));
    end

    // first run sets the fail bit
    reg_write(ADDR_BIST_CTRL, GEN_START);
    started = last_request;
    reg_expect(ADDR_STATUS, STATUS_GEN_BIST_BUSY | STATUS_TX_IDLE, STATUS_MASK, "STATUS after the first start");
    wait_gen_done(started, expected, "the first bank BIST");
    reg_expect(ADDR_STATUS, STATUS_TX_IDLE, STATUS_MASK, "STATUS after the first bank BIST");

    // refused start keeps the results
    reg_write(ADDR_CTRL, TX_ENABLE | TX_CLK_EN);
    reg_write(ADDR_BIST_CTRL, GEN_START);
    reg_expect(ADDR_STATUS, STATUS_BIST_REFUSED, STATUS_BIST_REFUSED | STATUS_GEN_BIST_BUSY,
               "STATUS after a start with TX_ENABLE 1");
    reg_expect(ADDR_BIST_STATUS, expected, 32'hFFFF_FFFF, "BIST_STATUS after a refused start");

    // back to idle
    reg_write(ADDR_CTRL, TX_CLK_EN);
    polls = 0;
    do begin
      reg_access(1'b0, ADDR_STATUS, 32'h0, value);
      polls++;
    end while ((value & (STATUS_TX_IDLE | STATUS_TX_BUSY)) !== STATUS_TX_IDLE && polls < POLL_LIMIT);
    if ((value & (STATUS_TX_IDLE | STATUS_TX_BUSY)) !== STATUS_TX_IDLE) begin
      fail($sformatf("STATUS stays %h after TX_ENABLE is cleared", value));
    end

    // second start clears every result at once
    reg_write(ADDR_BIST_CTRL, GEN_START);
    started = last_request;
    reg_access(1'b0, ADDR_BIST_STATUS, 32'h0, value);
    if ($realtime > started + FIRST_COMPARE_CYCLES * core_period) begin
      fail($sformatf("BIST_STATUS read %0.1f ns after the second start, too late to see the clear",
                     $realtime - started));
    end else if (value !== 32'h0) begin
      fail($sformatf("BIST_STATUS just after the second start is %h, expected 0", value));
    end else begin
      $display("note: BIST_STATUS 0 at %0.1f ns after the second start", $realtime - started);
    end
    reg_expect(ADDR_STATUS, STATUS_GEN_BIST_BUSY | STATUS_TX_IDLE, STATUS_MASK, "STATUS after the second start");

    // start while running is ignored
    if ($realtime < started + REPEAT_START_CYCLES * core_period) begin
      #(started + REPEAT_START_CYCLES * core_period - $realtime);
    end
    reg_write(ADDR_BIST_CTRL, GEN_START);
    reg_expect(ADDR_STATUS, STATUS_GEN_BIST_BUSY | STATUS_TX_IDLE, STATUS_MASK, "STATUS after a start while running");

    // second run sets the same fail bit
    wait_gen_done(started, expected, "the second bank BIST");
    reg_expect(ADDR_STATUS, STATUS_TX_IDLE, STATUS_MASK, "STATUS after the second bank BIST");
    for (int i = 0; i < 8; i++) begin
      reg_expect(ADDR_STAGE + 12'(4 * i), stage_word(i), 32'hFFFF_FFFF, "STAGE after the second bank BIST");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
