// Four-state netlist testbench of power-down and restore, VDD_TX state unknown while off
`timescale 1ns/1ps

// Every flip-flop starts from a random value at time 0, and each VDD_TX flip-flop takes one
// again when the domain is switched on, while its output stays unknown for the whole time the
// domain is off. A start from X would never clear in a four-state simulation: the synthesized
// reset logic of a flip-flop that toggles (the frame-buffer select) reads QN AND NOT QN during
// reset, which is 0 in silicon and X here.

module power_state_tb;

  localparam int PAIRS = 4;
  localparam int MAX_TAPS = 10;
  localparam int BLOCKS = 50;
  localparam int VECTORS = 256;
  localparam int FRAMES = 2;
  localparam int MODEL_FRAMES = 20;
  localparam int STREAM_BLOCKS = 1600;
  localparam int REG_TIMEOUT = 400;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FRAMES = 12'h010;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h024;
  localparam logic [11:0] ADDR_DAC_TEST = 12'h030;
  localparam logic [11:0] ADDR_COEF = 12'h200;
  localparam logic [31:0] TX_ENABLE = 32'h1;
  localparam logic [31:0] TX_CLK_EN = 32'h2;
  localparam logic [31:0] AUX = 32'h4;
  localparam logic [31:0] CRC_ERR = 32'h8;

  // Power-down bound of the specification, and the restore's domain reset in clk_core cycles
  localparam real IDLE_BOUND_NS = 900 * 1.111 + 4 * 10.0;
  localparam int RESTORE_RESET_CYCLES = 20;
  localparam real OFF_NS = 400.0;

  // Pair D is held through power-down and restore at a level whose neighbouring bits differ. A
  // DAC_TEST write reaches the ports within 6 clk_dac cycles of its acknowledge.
  localparam int FORCED_PAIR = 3;
  localparam logic [9:0] FORCED_LEVEL = 10'h155;
  localparam logic [31:0] FORCED_SETTING = {6'h0, FORCED_LEVEL, 12'h0, 4'(1 << FORCED_PAIR)};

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

  // Flip-flop, bank pin and frame-buffer probes of this netlist
  `include "netlist_probes.svh"

  // Clocks
  always begin
    #0.556;
    clk_core = 1'b1;
    #0.555;
    clk_core = 1'b0;
  end

  initial begin
    #0.3;
    forever #0.625 clk_dac = ~clk_dac;
  end

  // clk_reg rises first at 0.7 ns, so that every clock has an edge before the start state is
  // released at 1 ns; a start held longer would let random bank writes follow the preload. The
  // TX clock gate's latch is unknown at the first edge, so VDD_TX flip-flops are held longer.
  initial begin
    #0.7;
    clk_reg = 1'b1;
    forever #5.0 clk_reg = ~clk_reg;
  end

  int errors = 0;
  int seed = 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
    if (errors >= 20) begin
      $display("POWER FAIL %0d errors", errors);
      $finish;
    end
  endtask

  // Unknown values after the first reset. Control outputs must always be known. A flip-flop
  // without reset, a bank pin or another output is unknown until it is first written, so it
  // fails when it becomes unknown after holding a value.
  wire [114:0] control_outputs = {pcs_ready, reg_ack, pmc_tx_idle, reg_rdata, dac_sym, echo_sym};
  wire [AON_FLOPS + BANK_PIN_BITS + 12 - 1:0] watched = {aon_flop_outputs, bank_pins, scan_out};
  bit [AON_FLOPS + BANK_PIN_BITS + 12 - 1:0] watched_known;
  bit [AON_FLOPS + BANK_PIN_BITS + 12 - 1:0] watched_seen = '0;
  bit watching = 1'b0;
  int watch_reports = 0;

  function automatic string watched_name(input int index);
    if (index < 12) return $sformatf("scan_out[%0d]", index);
    if (index < 12 + BANK_PIN_BITS) return bank_pin_name(index - 12);
    return aon_flop_name(index - 12 - BANK_PIN_BITS);
  endfunction

  always @(control_outputs or watching) begin
    if (watching && $isunknown(control_outputs)) begin
      fail($sformatf("unknown control output: pcs_ready %b reg_ack %b pmc_tx_idle %b reg_rdata %h dac_sym %h echo_sym %h",
                     pcs_ready, reg_ack, pmc_tx_idle, reg_rdata, dac_sym, echo_sym));
    end
  end

  always @(watched or watching) begin
    if (watching) begin
      watched_known = ~(watched ^ watched);
      if ((watched_seen & ~watched_known) != '0 && watch_reports < 10) begin
        for (int i = 0; i < $bits(watched); i++) begin
          if (watched_seen[i] && !watched_known[i] && watch_reports < 10) begin
            watch_reports++;
            fail($sformatf("%s becomes unknown", watched_name(i)));
          end
        end
      end
      watched_seen = watched_seen | watched_known;
    end
  end

  task automatic count_unknown(input string when, output int unknown_flops);
    bit [AON_FLOPS-1:0] known;
    known = ~(aon_flop_outputs ^ aon_flop_outputs);
    unknown_flops = 0;
    for (int i = 0; i < AON_FLOPS; i++) begin
      if (!known[i]) begin
        if (unknown_flops < 10) begin
          $display("note: %s: %s is unknown", when, aon_flop_name(i));
        end
        unknown_flops++;
      end
    end
  endtask

  // Register port, inputs changed at falling clk_reg edges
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

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    reg_access(1'b0, address, 32'h0, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%03h reads %h, expected %h under mask %h", what, address, value, expected,
                     mask));
    end
  endtask

  // PCS source
  logic [64:0] pcs_blocks [STREAM_BLOCKS];
  int pcs_index = 0;
  int pcs_limit = 0;

  always @(posedge clk_core) begin
    if (pcs_valid && pcs_ready === 1'b1) begin
      pcs_index++;
    end
    pcs_valid <= pcs_index < pcs_limit;
    pcs_data <= pcs_blocks[pcs_index < STREAM_BLOCKS ? pcs_index : 0];
  end

  // DAC stream against the model's symbol words, one run from cleared history at a time. While
  // the forced pair is masked its field is left out of the stream and held to the forced level.
  logic [39:0] symbols [MODEL_FRAMES * VECTORS];
  logic [39:0] symbols_crc_error [FRAMES * VECTORS];
  int run_words = 0;
  int run_errors = 0;
  int runs = 0;
  logic [39:0] last_word = '0;
  logic [39:0] stream_mask = '1;
  bit forced_held = 1'b0;
  int forced_cycles = 0;
  wire [39:0] stream_word = dac_sym & stream_mask;

  always @(posedge clk_dac) begin
    if (watching) begin
      if (echo_sym !== dac_sym) begin
        fail($sformatf("echo_sym %h differs from dac_sym %h", echo_sym, dac_sym));
      end
      if (forced_held) begin
        forced_cycles++;
        if (dac_sym[10*FORCED_PAIR +: 10] !== FORCED_LEVEL) begin
          fail($sformatf("forced pair %0d carries %h, not the level %h", FORCED_PAIR, dac_sym[10*FORCED_PAIR +: 10],
                         FORCED_LEVEL));
        end
      end
      if (stream_word !== 40'h0) begin
        if (last_word === 40'h0) begin
          runs++;
          run_words = 0;
          run_errors = 0;
        end
        if (run_words >= FRAMES * VECTORS) begin
          fail($sformatf("DAC word %h beyond the %0d frames of run %0d", dac_sym, FRAMES, runs));
        end else if (stream_word !== (symbols[run_words] & stream_mask) && run_errors < 5) begin
          run_errors++;
          fail($sformatf("DAC word %0d of run %0d is %h, model %h", run_words, runs, dac_sym, symbols[run_words]));
        end
        run_words++;
      end
      last_word = stream_word;
    end
  end

  task automatic send_frames(input string what);
    realtime started;
    int runs_before;
    runs_before = runs;
    pcs_index = 0;
    pcs_limit = BLOCKS * FRAMES;
    started = $realtime;
    while (!(runs == runs_before + 1 && pcs_index == pcs_limit && run_words == FRAMES * VECTORS
             && stream_word === 40'h0) && $realtime - started < 4000.0) begin
      @(posedge clk_dac);
    end
    if (runs != runs_before + 1 || run_words != FRAMES * VECTORS || run_errors != 0) begin
      fail($sformatf("%s: %0d PCS blocks taken, %0d of %0d words sent", what, pcs_index, run_words,
                     FRAMES * VECTORS));
    end else begin
      $display("note: %s: %0d frames sent as run %0d, equal to the model's", what, FRAMES, runs);
    end
  endtask

  task automatic wait_idle(input string what);
    realtime started;
    started = $realtime;
    while (pmc_tx_idle !== 1'b1 && $realtime - started < IDLE_BOUND_NS) begin
      @(negedge clk_reg);
    end
    if (pmc_tx_idle !== 1'b1) begin
      fail($sformatf("%s: pmc_tx_idle does not rise within %0.1f ns", what, IDLE_BOUND_NS));
    end
  endtask

  initial begin
    int taps;
    int unknown_flops;
    int first_runs;
    int clamped;
    logic [31:0] value;
    logic [11:0] coef [PAIRS * MAX_TAPS];

    $readmemh("tests/cases/pcs_blocks.hex", pcs_blocks);
    $readmemh("tests/cases/coef_workload.hex", coef);
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    foreach (flop_start[i]) begin
      flop_start[i] = 1'($urandom);
    end
    flops_start();
    #1.0;
    flops_start_release();
    tx_flops_start();
    #3.0;
    tx_flops_start_release();

    // block reset
    #(60.37 - 4.0);
    rst_n = 1'b1;
    watching = 1'b1;

    // coefficients; TAPS is the number of taps that read back
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int k = 1; k <= MAX_TAPS; k++) begin
        reg_write(ADDR_COEF + 12'(4 * (16 * pair + k - 1)), 32'(coef[MAX_TAPS * pair + k - 1]));
      end
    end
    taps = 0;
    for (int k = 1; k <= MAX_TAPS; k++) begin
      reg_access(1'b0, ADDR_COEF + 12'(4 * (k - 1)), 32'h0, value);
      if (value == 32'(coef[k - 1]) && taps == k - 1) begin
        taps = k;
      end
    end
    if (taps < 6) begin
      fail($sformatf("coefficient registers show %0d taps", taps));
      taps = 6;
    end
    $readmemh($sformatf("tests/cases/sym_workload_t%0d.hex", taps), symbols);
    $readmemh($sformatf("tests/cases/sym_crcerr_t%0d.hex", taps), symbols_crc_error, 0, FRAMES * VECTORS - 1);
    $display("note: TAPS %0d, %0d VDD_TX and %0d VDD flip-flops", taps, TX_FLOPS, AON_FLOPS);

    // traffic before power-down
    reg_write(ADDR_CTRL, TX_CLK_EN | AUX | TX_ENABLE);
    send_frames("before power-down");
    first_runs = runs;

    // power-down, with one pair forced from here to the end of the traffic after restore
    reg_write(ADDR_CTRL, TX_CLK_EN | AUX);
    wait_idle("power-down");
    stream_mask[10*FORCED_PAIR +: 10] = 10'h0;
    reg_write(ADDR_DAC_TEST, FORCED_SETTING);
    forced_held = 1'b1;

    // a CRC error armed before power-down waits for the first frame after restore
    reg_write(ADDR_CTRL, TX_CLK_EN | AUX | CRC_ERR);
    reg_expect(ADDR_CTRL, TX_CLK_EN | AUX | CRC_ERR, 32'hF, "CTRL with the CRC error armed");
    @(negedge clk_reg);
    pmc_iso = 1'b1;
    @(negedge clk_reg);
    pmc_tx_rst_n = 1'b0;
    repeat (2) @(negedge clk_reg);
    count_unknown("at power-off", unknown_flops);
    if (unknown_flops != 0) begin
      fail($sformatf("%0d always-on flip-flops are unknown when VDD_TX is switched off", unknown_flops));
    end
    tx_domain_off();
    $display("note: VDD_TX off at %0t ps", $time);

    // off: the always-on side works, nothing is taken from the PCS
    pcs_index = 0;
    pcs_limit = BLOCKS * FRAMES;
    reg_expect(ADDR_STATUS, 32'h1, 32'h3F, "STATUS while VDD_TX is off");
    reg_expect(ADDR_FRAMES, FRAMES, 32'hFFFF_FFFF, "FRAMES while VDD_TX is off");
    reg_expect(ADDR_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS while VDD_TX is off");
    reg_expect(ADDR_DAC_TEST, FORCED_SETTING, 32'hFFFF_FFFF, "DAC_TEST while VDD_TX is off");
    reg_expect(ADDR_CTRL, TX_CLK_EN | AUX | CRC_ERR, 32'hF, "CTRL while VDD_TX is off");
    #(OFF_NS);
    clamped = 0;
    for (int i = 0; i < CLAMPS; i++) begin
      if ($isunknown(clamp_inputs[i])) begin
        clamped++;
      end else begin
        $display("note: the data input of %s is %b while VDD_TX is off", clamp_name(i), clamp_inputs[i]);
      end
    end
    if (clamped == 0) begin
      fail("no clamp input is unknown while VDD_TX is off");
    end else begin
      $display("note: %0d of %0d clamp inputs unknown while VDD_TX is off", clamped, CLAMPS);
    end
    if (pcs_index != 0 || pmc_tx_idle !== 1'b1 || scan_out[5:0] !== 6'h0 || runs != first_runs) begin
      fail($sformatf("while VDD_TX is off: %0d blocks taken, pmc_tx_idle %b, scan_out[5:0] %b, %0d runs",
                     pcs_index, pmc_tx_idle, scan_out[5:0], runs - first_runs));
    end
    pcs_limit = 0;

    // restore: power on, domain reset, clamps released, transmitter enabled
    @(negedge clk_reg);
    foreach (flop_start[i]) begin
      flop_start[i] = 1'($urandom);
    end
    tx_flops_start();
    repeat (2) @(posedge clk_core);
    #0.2;
    tx_flops_start_release();
    tx_domain_on();
    $display("note: VDD_TX on at %0t ps", $time);
    repeat (RESTORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_reg);
    pmc_tx_rst_n = 1'b1;
    repeat (2) @(negedge clk_reg);
    pmc_iso = 1'b0;
    reg_expect(ADDR_CTRL, TX_CLK_EN | AUX | CRC_ERR, 32'hF, "CTRL after restore");

    // the first frame after restore carries the error, so the model's stream with it applies
    for (int i = 0; i < FRAMES * VECTORS; i++) begin
      symbols[i] = symbols_crc_error[i];
    end
    reg_write(ADDR_CTRL, TX_CLK_EN | AUX | TX_ENABLE);
    send_frames("after restore");
    reg_expect(ADDR_CTRL, TX_CLK_EN | AUX | TX_ENABLE, 32'hF, "CTRL after the frame with the CRC error");
    if (runs != first_runs + 1) begin
      fail($sformatf("%0d runs after restore, expected 1", runs - first_runs));
    end
    reg_write(ADDR_CTRL, TX_CLK_EN | AUX);
    wait_idle("after restore");
    reg_expect(ADDR_FRAMES, 2 * FRAMES, 32'hFFFF_FFFF, "FRAMES after restore");

    // the forced pair returns to the idle symbol once DAC_TEST is cleared
    reg_expect(ADDR_DAC_TEST, FORCED_SETTING, 32'hFFFF_FFFF, "DAC_TEST after restore");
    forced_held = 1'b0;
    reg_write(ADDR_DAC_TEST, 32'h0);
    stream_mask = '1;
    @(posedge clk_dac);
    if (dac_sym !== 40'h0) begin
      fail($sformatf("dac_sym %h after DAC_TEST is cleared", dac_sym));
    end
    $display("note: pair %0d held at level %h for %0d clk_dac cycles through power-down and restore", FORCED_PAIR,
             FORCED_LEVEL, forced_cycles);

    if (errors == 0) begin
      $display("POWER PASS");
    end else begin
      $display("POWER FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000.0;
    $display("POWER FAIL watchdog");
    $finish;
  end

endmodule
