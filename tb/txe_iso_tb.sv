// pmc_iso set in traffic and in the power sequence, checked against a clean start of txe

module txe_iso_tb;

  localparam int BLOCKS = 50;
  localparam int VECTORS = 256;
  localparam int PAIRS = 4;
  localparam int MAX_TAPS = 10;
  localparam int REG_TIMEOUT = 400;
  localparam int ERROR_LINES = 10;

  // Traffic before the clamps are set, and the power controller's timing in clk_core and
  // clk_reg cycles
  localparam int FLOW_BLOCKS = 3 * BLOCKS + 10;
  localparam int ISO_HOLD_CYCLES = 110;
  localparam int TX_RESET_REG_CYCLES = 2;
  localparam int OFF_REG_CYCLES = 4;
  localparam int ISO_CLEAR_REG_CYCLES = 2;
  localparam real ISO_PHASE = 0.43;

  // The framer can still take a block at each of the three clk_core edges after pmc_iso rises in
  // traffic, since the synchroniser takes two edges to stop the transmitter and the framer's
  // ready register one more, while the port's clamp acts at once. A rise inside the setup window
  // adds an edge in silicon, which a zero-delay simulation never shows.
  localparam int ISO_RISE_EDGES = 3;

  // Timeouts
  localparam int TRANSFER_TIMEOUT_CYCLES = 2000;
  localparam int FRAME_TIMEOUT_CYCLES = 3000;
  localparam int IDLE_CORE_CYCLES = 900;
  localparam int IDLE_REG_CYCLES = 4;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_COEF = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h5458_4501;
  localparam logic [31:0] TX_ENABLE = 32'h1;
  localparam logic [31:0] TX_CLK_EN = 32'h2;
  localparam logic [31:0] AUX = 32'h4;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_dac = 1'b0;
  logic clk_reg = 1'b0;
  real core_period = 1.111;
  real core_high;
  real core_low;

  // Ports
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
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (12'h0),
    .scan_out     (scan_out)
  );

  string test_name;
  int errors = 0;
  bit armed = 1'b0;
  logic [11:0] coef_workload [PAIRS * MAX_TAPS];

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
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

  // Framer accept, copied here by txe_iso_accept_probe
  bit accept_probe_bound = 1'b0;
  logic framer_accept = 1'b0;

  // PCS source. In traffic it offers a new block at every clk_core edge, taken or not. For the
  // reference start it offers the recorded blocks in order, each until it is taken.
  bit pcs_on = 1'b0;
  bit replay = 1'b0;
  longint offer_count = 0;
  int replay_index = 0;
  int transfers = 0;
  bit recording = 1'b0;
  int recorded_count = 0;
  logic [64:0] recorded [BLOCKS];
  realtime first_transfer_time = 0;

  function automatic logic [64:0] fresh_block(input longint number);
    logic [63:0] mixed;
    mixed = 64'(number) * 64'h9E37_79B9_7F4A_7C15;
    return {^mixed[31:0], mixed};
  endfunction

  // Checks at the PCS port and of the framer's accept
  int iso_edges = 0;
  bit rise_in_traffic = 1'b0;
  longint iso_edges_checked = 0;
  int ready_errors = 0;
  longint accept_edges_checked = 0;
  int window_blocks = 0;
  int accept_errors = 0;
  int lost_transfers = 0;
  int fall_edges = -1;

  always @(posedge clk_core) begin
    logic [64:0] offered;
    iso_edges = pmc_iso ? (iso_edges < 1000 ? iso_edges + 1 : iso_edges) : 0;

    if (armed && pmc_iso) begin
      iso_edges_checked++;
      if (pcs_ready !== 1'b0) begin
        ready_errors++;
        if (ready_errors <= ERROR_LINES) begin
          fail($sformatf("pcs_ready is %b at clk_core edge %0d after pmc_iso rose", pcs_ready, iso_edges));
        end
      end
    end

    if (armed && accept_probe_bound) begin
      accept_edges_checked++;
      if (framer_accept === 1'b1 && pcs_ready !== 1'b1) begin
        if (rise_in_traffic && pmc_iso && iso_edges <= ISO_RISE_EDGES) begin
          window_blocks++;
        end else begin
          accept_errors++;
          if (accept_errors <= ERROR_LINES) begin
            fail($sformatf("the framer takes a block while pcs_ready is %b (pmc_iso %b, clk_core edge %0d after its rise)",
                           pcs_ready, pmc_iso, iso_edges));
          end
        end
      end
      if (pcs_valid === 1'b1 && pcs_ready === 1'b1 && framer_accept !== 1'b1) begin
        lost_transfers++;
        if (lost_transfers <= ERROR_LINES) begin
          fail("a block transferred at the port is not taken by the framer");
        end
      end
    end

    if (fall_edges >= 0) begin
      fall_edges++;
      if (pcs_ready === 1'b1) begin
        $display("note: pcs_ready is first sampled 1 at clk_core edge %0d after pmc_iso fell", fall_edges);
        fall_edges = -1;
      end
    end

    if (pcs_valid === 1'b1 && pcs_ready === 1'b1) begin
      transfers++;
      if (recording && recorded_count < BLOCKS) begin
        if (recorded_count == 0) begin
          first_transfer_time = $realtime;
        end
        recorded[recorded_count] = pcs_data;
        recorded_count++;
      end
      if (replay) begin
        replay_index++;
      end
    end

    // next offer
    if (replay && replay_index < BLOCKS) begin
      offered = recorded[replay_index];
    end else begin
      offered = fresh_block(offer_count);
    end
    offer_count++;
    pcs_valid <= pcs_on;
    pcs_data <= offered;
  end

  // DAC port: echo copy and the first frame of a start
  logic [39:0] frame_words [2][VECTORS];
  realtime frame_start_time [2];
  int frame_count [2];
  int capture = -1;
  int echo_errors = 0;

  initial begin
    frame_count[0] = 0;
    frame_count[1] = 0;
  end

  always @(posedge clk_dac) begin
    if (armed && echo_sym !== dac_sym) begin
      echo_errors++;
      if (echo_errors <= ERROR_LINES) begin
        fail($sformatf("echo_sym %h differs from dac_sym %h", echo_sym, dac_sym));
      end
    end
    if (capture >= 0 && frame_count[capture] < VECTORS && (frame_count[capture] > 0 || dac_sym != 40'h0)) begin
      if (frame_count[capture] == 0) begin
        frame_start_time[capture] = $realtime;
      end
      frame_words[capture][frame_count[capture]] = dac_sym;
      frame_count[capture]++;
    end
  end

  // Register port: inputs change at falling clk_reg edges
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

  // pmc_iso is asynchronous to clk_core, so its edges fall inside a clk_core cycle
  task automatic set_iso(input logic value);
    @(posedge clk_core);
    #(ISO_PHASE);
    pmc_iso = value;
    $display("note: pmc_iso set to %b at %0.3f ns", value, $realtime);
  endtask

  task automatic pulse_tx_reset(input int reg_cycles);
    @(negedge clk_reg);
    pmc_tx_rst_n = 1'b0;
    repeat (reg_cycles) @(negedge clk_reg);
    pmc_tx_rst_n = 1'b1;
  endtask

  task automatic wait_transfers(input int count);
    int waited;
    waited = 0;
    while (transfers < count && waited < TRANSFER_TIMEOUT_CYCLES * count / BLOCKS) begin
      @(posedge clk_core);
      waited++;
    end
    if (transfers < count) begin
      fail($sformatf("only %0d of %0d blocks transferred", transfers, count));
    end
  endtask

  task automatic wait_idle(input string what);
    realtime started;
    realtime bound;
    started = $realtime;
    bound = IDLE_CORE_CYCLES * core_period + IDLE_REG_CYCLES * 10.0;
    while (pmc_tx_idle !== 1'b1 && $realtime - started < bound) begin
      @(negedge clk_reg);
    end
    if (pmc_tx_idle !== 1'b1) begin
      fail($sformatf("%s: pmc_tx_idle does not rise within %0.1f ns", what, bound));
    end
  endtask

  // First frame of a start: its 50 blocks at the port and its 256 words at the DAC
  task automatic wait_first_frame(input int which, input string what);
    int waited;
    waited = 0;
    while ((frame_count[which] < VECTORS || (which == 0 && recorded_count < BLOCKS)) && waited < FRAME_TIMEOUT_CYCLES) begin
      @(posedge clk_dac);
      waited++;
    end
    if (which == 0 && recorded_count < BLOCKS) begin
      fail($sformatf("%s: only %0d blocks transferred after pmc_iso fell", what, recorded_count));
    end
    if (frame_count[which] < VECTORS) begin
      fail($sformatf("%s: only %0d words of the first frame reached the DAC port", what, frame_count[which]));
    end else begin
      $display("note: %s: first frame at the DAC port from %0.3f ns", what, frame_start_time[which]);
    end
  endtask

  task automatic bring_up();
    logic [31:0] value;
    #60.37;
    rst_n = 1'b1;
    armed = 1'b1;
    reg_access(1'b0, ADDR_ID, 32'h0, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %h after the block reset", value));
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int k = 1; k <= MAX_TAPS; k++) begin
        reg_write(ADDR_COEF + 12'(4 * (16 * pair + k - 1)), 32'(coef_workload[MAX_TAPS * pair + k - 1]));
      end
    end
    reg_write(ADDR_CTRL, TX_CLK_EN | AUX);
  endtask

  // Clamps set in traffic, TX-domain reset, clamps cleared
  task automatic input_recover();
    pcs_on = 1'b1;
    reg_write(ADDR_CTRL, TX_CLK_EN | AUX | TX_ENABLE);
    wait_transfers(FLOW_BLOCKS);

    rise_in_traffic = 1'b1;
    set_iso(1'b1);
    repeat (ISO_HOLD_CYCLES) @(posedge clk_core);
    pulse_tx_reset(TX_RESET_REG_CYCLES);
    repeat (ISO_CLEAR_REG_CYCLES) @(negedge clk_reg);
    clear_iso();
  endtask

  // Power-down, TX_ENABLE written while VDD_TX is off, restore
  task automatic input_restore();
    pcs_on = 1'b1;
    reg_write(ADDR_CTRL, TX_CLK_EN | AUX | TX_ENABLE);
    wait_transfers(FLOW_BLOCKS);
    reg_write(ADDR_CTRL, TX_CLK_EN | AUX);
    wait_idle("power-down");

    set_iso(1'b1);
    @(negedge clk_reg);
    pmc_tx_rst_n = 1'b0;
    reg_write(ADDR_CTRL, TX_CLK_EN | AUX | TX_ENABLE);
    repeat (OFF_REG_CYCLES) @(negedge clk_reg);
    pmc_tx_rst_n = 1'b1;
    repeat (ISO_CLEAR_REG_CYCLES) @(negedge clk_reg);
    clear_iso();
  endtask

  // Blocks and words from the fall of pmc_iso on form the frame under test
  task automatic clear_iso();
    @(posedge clk_core);
    #(ISO_PHASE);
    pmc_iso = 1'b0;
    fall_edges = 0;
    recording = 1'b1;
    capture = 0;
    $display("note: pmc_iso set to 0 at %0.3f ns", $realtime);
    wait_first_frame(0, "after pmc_iso fell");
    recording = 1'b0;
    if (recorded_count > 0) begin
      $display("note: first block transferred after pmc_iso fell at %0.3f ns", first_transfer_time);
    end
    reg_write(ADDR_CTRL, TX_CLK_EN | AUX);
    wait_idle("after the frame under test");
  endtask

  // The first frame after a TX-domain reset starts from a cleared scrambler and precoders, so
  // a clean start with the same blocks gives the expected words.
  task automatic reference_start();
    pulse_tx_reset(TX_RESET_REG_CYCLES);
    repeat (2) @(negedge clk_reg);
    replay_index = 0;
    replay = 1'b1;
    capture = 1;
    reg_write(ADDR_CTRL, TX_CLK_EN | AUX | TX_ENABLE);
    wait_first_frame(1, "reference start");
    capture = -1;
    replay = 1'b0;
    pcs_on = 1'b0;
    reg_write(ADDR_CTRL, TX_CLK_EN | AUX);
  endtask

  // Results
  int failed_checks = 0;

  task automatic report_first_frame();
    int differ;
    int first;
    differ = 0;
    first = -1;
    for (int i = 0; i < VECTORS; i++) begin
      if (frame_words[0][i] !== frame_words[1][i]) begin
        differ++;
        if (first < 0) begin
          first = i;
        end
      end
    end
    if (recorded_count == BLOCKS && frame_count[0] == VECTORS && frame_count[1] == VECTORS && differ == 0
        && echo_errors == 0) begin
      $display("PASS first_frame: the %0d DAC words after pmc_iso fell equal a clean start's from the first %0d blocks transferred, echo_sym equal",
               VECTORS, BLOCKS);
    end else begin
      failed_checks++;
      if (first >= 0) begin
        $display("FAIL first_frame: %0d of %0d DAC words differ from a clean start's with the same %0d blocks; word %0d is %h, expected %h",
                 differ, VECTORS, BLOCKS, first, frame_words[0][first], frame_words[1][first]);
      end else begin
        $display("FAIL first_frame: %0d blocks and %0d words after pmc_iso fell, %0d reference words, %0d echo mismatches",
                 recorded_count, frame_count[0], frame_count[1], echo_errors);
      end
    end
  endtask

  task automatic report_accept();
    if (!accept_probe_bound) begin
      $display("note: accept: the design has no txe_framer instance, so the framer's accept is not checked");
    end else if (accept_errors == 0 && lost_transfers == 0 && accept_edges_checked > 0) begin
      $display("PASS accept: no block taken while pcs_ready is 0 in %0d clk_core edges (%0d taken within %0d edges of the rise of pmc_iso)",
               accept_edges_checked, window_blocks, ISO_RISE_EDGES);
    end else begin
      failed_checks++;
      $display("FAIL accept: %0d blocks taken while pcs_ready is 0, %0d transfers not taken, in %0d clk_core edges",
               accept_errors, lost_transfers, accept_edges_checked);
    end
  endtask

  task automatic report_ready();
    if (ready_errors == 0 && iso_edges_checked > 0) begin
      $display("PASS iso_ready: pcs_ready is 0 at all %0d clk_core edges with pmc_iso 1", iso_edges_checked);
    end else begin
      failed_checks++;
      $display("FAIL iso_ready: pcs_ready is not 0 at %0d of %0d clk_core edges with pmc_iso 1", ready_errors,
               iso_edges_checked);
    end
  endtask

  // Watchdog
  initial begin
    #60000.0;
    $display("BENCH FAIL watchdog after 60 us in test %s", test_name);
    $fatal(1);
  end

  initial begin
    $readmemh("tests/cases/coef_workload.hex", coef_workload);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "iso_recover";
    end
    $display("note: test %s, clk_core %0.3f ns", test_name, core_period);

    bring_up();
    case (test_name)
      "iso_recover": input_recover();
      "iso_restore": input_restore();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    reference_start();

    report_first_frame();
    report_accept();
    report_ready();
    if (errors == 0 && failed_checks == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d checks, %0d errors in test %s", failed_checks, errors, test_name);
      $fatal(1);
    end
  end

endmodule

// The framer's accept is reached by a bind rather than a path through dut, so that the bench
// also builds on the flattened netlist of the mutant runs, where the probe has no instance.
module txe_iso_accept_probe (
  input logic accept
);

  initial begin
    txe_iso_tb.accept_probe_bound = 1'b1;
  end

  always_comb begin
    txe_iso_tb.framer_accept = accept;
  end

endmodule

bind txe_framer txe_iso_accept_probe u_iso_accept_probe (.accept(accept));
