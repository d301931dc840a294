// Register map on clk_core: control, status, counters, coefficients, staging register and
// generator bank commands. An access from the register port stays valid until access_done;
// writes complete in their first cycle and reads in their third, since the read data passes
// register stages (a coefficient the tap, then the pair; the rest by group) before the group
// select. The staging word reaches its read register as a two-cycle path, so a staging read
// waits while the bank BIST runs, and an assertion checks that no staging load falls within the
// read; a bank command completes only in the cycle after its
// bank has written, and a staging write waits while a bank write is pending or the bank BIST
// runs, so the staging register never changes at a bank write edge or the edge before it.
// Each coefficient, each staging word and each read register has its own clock gate, and the
// read registers load only on a read step.
module txe_csr #(
  parameter int TAPS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 access_valid,
  input  logic                 access_write,
  input  logic [9:0]           access_address,
  input  logic [31:0]          access_write_data,
  output logic                 access_done,
  output logic [31:0]          access_read_data,

  output logic                 tx_enable,
  output logic                 tx_enable_field,
  output logic                 tx_clock_enable,
  output logic                 aux_bit,
  output logic                 crc_error,
  output logic [4*TAPS*12-1:0] coef,
  output logic                 tx_idle,

  input  logic                 iso,
  input  logic                 tx_busy,
  input  logic                 frame_done,
  input  logic                 crc_inserted,
  input  logic                 fifo_idle,
  input  logic                 underflow,

  output logic                 fb_bist_start,
  input  logic                 fb_bist_busy,
  input  logic                 fb_bist_done,
  input  logic [1:0]           fb_bist_fail,

  output logic [255:0]         staging,
  output logic                 staging_load,
  output logic                 write_pending,
  output logic [3:0]           write_bank,
  output logic [7:0]           write_address,
  input  logic                 write_done,

  output logic                 gen_bist_request,
  output logic                 gen_bist_start,
  input  logic                 gen_bist_busy,
  input  logic                 gen_bist_done,
  input  logic [8:0]           gen_bist_fail,
  input  logic                 gen_bist_invert
);

  localparam logic [31:0] IDENTIFIER = 32'h5458_4501;

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_UNDERFLOWS = 10'h003;
  localparam logic [9:0] ADDRESS_FRAMES = 10'h004;
  localparam logic [9:0] ADDRESS_BIST_CTRL = 10'h008;
  localparam logic [9:0] ADDRESS_BIST_STATUS = 10'h009;
  localparam logic [9:0] ADDRESS_BANK_CMD = 10'h048;
  localparam logic [6:0] STAGE_BLOCK = 7'h08;
  localparam logic [3:0] COEF_BLOCK = 4'h2;

  logic [4*TAPS*12-1:0]       coefficient;
  logic [15:0]                underflow_count;
  logic [31:0]                frame_count;
  logic                       bist_refused;

  logic       write_access;
  logic       select_ctrl;
  logic       select_underflows;
  logic       select_bist_ctrl;
  logic       select_stage;
  logic       select_bank_command;
  logic       select_coef;
  logic       coefficient_write_access;
  logic [1:0]  coef_pair;
  logic [3:0]  coef_tap;
  logic [11:0] coef_read;
  logic [2:0]  stage_word;
  logic       bank_command_valid;
  logic       stage_blocked;
  logic       stage_write;
  logic       bank_command_start;
  logic       bist_command;
  logic       encoder_stopped;
  logic       fb_bist_request;
  logic       gen_bist_refused;
  logic       fb_bist_accepted;
  logic       fb_bist_refused;
  logic [1:0]  read_phase;
  logic        read_step;
  logic        staging_load_1;
  logic        staging_load_2;
  logic        read_ready;
  logic [1:0]  coef_pair_held;
  logic [47:0] coef_by_pair;
  logic [47:0] coef_by_pair_held;
  logic        read_from_stage;
  logic        read_from_coef;
  logic [31:0] stage_read;
  logic [11:0] coef_read_held;
  logic [31:0] status_read;
  logic [31:0] status_select;

  logic [4*TAPS*12-1:0] coefficient_next;
  logic [255:0]         staging_next;
  logic [1:0]           coef_pair_held_next;
  logic [47:0]          coef_by_pair_held_next;
  logic                 read_from_stage_next;
  logic                 read_from_coef_next;
  logic [31:0]          stage_read_next;
  logic [11:0]          coef_read_held_next;
  logic [31:0]          status_read_next;
  logic                 status_read_clock_enable;
  logic                 status_read_clock;
  logic                 stage_read_clock_enable;
  logic                 stage_read_clock;
  logic                 coefficient_pair_clock_enable;
  logic                 coefficient_pair_clock;
  logic                 coefficient_read_clock_enable;
  logic                 coefficient_read_clock;

  // decode
  assign write_access = access_valid & access_write;
  assign select_ctrl = access_address == ADDRESS_CTRL;
  assign select_underflows = access_address == ADDRESS_UNDERFLOWS;
  assign select_bist_ctrl = access_address == ADDRESS_BIST_CTRL;
  assign select_stage = access_address[9:3] == STAGE_BLOCK;
  assign select_bank_command = access_address == ADDRESS_BANK_CMD;
  assign select_coef = access_address[9:6] == COEF_BLOCK;
  assign coef_pair = access_address[5:4];
  assign coef_tap = access_address[3:0];
  assign stage_word = access_address[2:0];
  assign bank_command_valid = access_write_data[11:8] <= 4'd8;

  // completion: staging writes wait, bank commands end after their write
  assign stage_blocked = write_pending | gen_bist_busy;
  assign stage_write = write_access & select_stage & !stage_blocked;
  assign bank_command_start = write_access & select_bank_command & bank_command_valid & !write_pending;

  always_comb begin
    if (access_write && select_stage) begin
      access_done = access_valid & !stage_blocked;
    end else if (access_write && select_bank_command && bank_command_valid) begin
      access_done = access_valid & write_pending & write_done;
    end else if (!access_write) begin
      access_done = access_valid & read_ready;
    end else begin
      access_done = access_valid;
    end
  end

  // BIST starts: a start while that BIST runs is ignored, one that finds the transmitter
  // running is refused
  assign bist_command = write_access & select_bist_ctrl;
  assign encoder_stopped = !tx_enable_field & !tx_busy;
  assign gen_bist_request = bist_command & access_write_data[0] & !gen_bist_busy;
  assign fb_bist_request = bist_command & access_write_data[1] & !fb_bist_busy;
  assign gen_bist_start = gen_bist_request & (encoder_stopped | iso);
  assign gen_bist_refused = gen_bist_request & !(encoder_stopped | iso);
  assign fb_bist_accepted = fb_bist_request & encoder_stopped & tx_clock_enable & !iso;
  assign fb_bist_refused = fb_bist_request & !(encoder_stopped & tx_clock_enable & !iso);

  // the transmitter stays stopped while the bank BIST runs and while the clamps are set
  assign tx_enable = tx_enable_field & !gen_bist_busy & !iso;

  // control; the TX clock stops only while the transmitter is idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_enable_field <= 1'b0;
      tx_clock_enable <= 1'b1;
      aux_bit <= 1'b0;
    end else if (write_access && select_ctrl) begin
      tx_enable_field <= access_write_data[0];
      tx_clock_enable <= access_write_data[1] | (tx_clock_enable & !tx_idle);
      aux_bit <= access_write_data[2];
    end
  end

  // One-shot CRC error, armed by a CTRL write and cleared by the next CRC insertion. An arming
  // in the cycle of an insertion wins over the clear, so it hits the next frame.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_error <= 1'b0;
    end else if (write_access && select_ctrl && access_write_data[3]) begin
      crc_error <= 1'b1;
    end else if (crc_inserted) begin
      crc_error <= 1'b0;
    end
  end

  // coefficients, one gate each; taps above TAPS not implemented
  assign coefficient_write_access = write_access & select_coef;

  for (genvar c = 0; c < 4*TAPS; c++) begin : g_coefficient
    logic coefficient_clock_enable;
    logic coefficient_clock;
    logic coefficient_write;

    assign coefficient_write = coefficient_write_access & (coef_pair == 2'(c / TAPS)) & (coef_tap == 4'(c % TAPS));
    assign coefficient_next[c*12 +: 12] = coefficient_write ? access_write_data[11:0] : coefficient[c*12 +: 12];
    assign coefficient_clock_enable = coefficient_write | !rst_n;

    txe_clkgate u_coefficient_clock_gate (
      .clk         (clk),
      .enable      (coefficient_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (coefficient_clock)
    );

    always_ff @(posedge coefficient_clock) begin
      if (!rst_n) begin
        coefficient[c*12 +: 12] <= 12'd0;
      end else begin
        coefficient[c*12 +: 12] <= coefficient_next[c*12 +: 12];
      end
    end
  end

  // coefficient read: the tap of each pair, then the pair
  always_comb begin
    coef_by_pair = 48'd0;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < TAPS; k++) begin
        if (coef_tap == 4'(k)) begin
          coef_by_pair[12*p +: 12] = coefficient[(p*TAPS + k)*12 +: 12];
        end
      end
    end
  end

  assign coef_read = coef_by_pair_held[12*coef_pair_held +: 12];

  assign coef = coefficient;

  // staging register, one gate a word
  for (genvar i = 0; i < 8; i++) begin : g_staging_word
    logic staging_word_clock_enable;
    logic staging_word_clock;
    logic staging_word_write;

    assign staging_word_write = stage_write & (stage_word == 3'(i));

    always_comb begin
      if (gen_bist_invert) begin
        staging_next[32*i +: 32] = ~staging[32*i +: 32];
      end else if (staging_word_write) begin
        staging_next[32*i +: 32] = access_write_data;
      end else begin
        staging_next[32*i +: 32] = staging[32*i +: 32];
      end
    end

    assign staging_word_clock_enable = gen_bist_invert | staging_word_write | !rst_n;

    txe_clkgate u_staging_word_clock_gate (
      .clk         (clk),
      .enable      (staging_word_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (staging_word_clock)
    );

    always_ff @(posedge staging_word_clock) begin
      if (!rst_n) begin
        staging[32*i +: 32] <= 32'd0;
      end else begin
        staging[32*i +: 32] <= staging_next[32*i +: 32];
      end
    end
  end

  assign staging_load = stage_write | gen_bist_invert;

  // bank command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_bank <= 4'd0;
      write_address <= 8'd0;
    end else if (bank_command_start) begin
      write_pending <= 1'b1;
      write_bank <= access_write_data[11:8];
      write_address <= access_write_data[7:0];
    end else if (write_done) begin
      write_pending <= 1'b0;
    end
  end

  // BIST commands and refusal
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_bist_start <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      fb_bist_start <= fb_bist_accepted;
      if (gen_bist_refused || fb_bist_refused) begin
        bist_refused <= 1'b1;
      end else if (gen_bist_start || fb_bist_accepted) begin
        bist_refused <= 1'b0;
      end
    end
  end

  // underflow count, saturating; a write clears it and wins over an underflow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underflow_count <= 16'd0;
    end else if (write_access && select_underflows) begin
      underflow_count <= 16'd0;
    end else if (underflow && underflow_count != 16'hffff) begin
      underflow_count <= underflow_count + 16'd1;
    end
  end

  // frame count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= 32'd0;
    end else if (frame_done) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // transmitter idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_idle <= 1'b1;
    end else begin
      tx_idle <= !tx_enable_field & !tx_busy & !fb_bist_busy & fifo_idle;
    end
  end

  // read data, first stage: one register per group
  always_comb begin
    case (access_address)
      ADDRESS_ID: status_select = IDENTIFIER;
      ADDRESS_CTRL: status_select = {28'd0, crc_error, aux_bit, tx_clock_enable, tx_enable_field};
      ADDRESS_STATUS: status_select = {26'd0, bist_refused, fb_bist_busy, gen_bist_busy, write_pending, tx_busy, tx_idle};
      ADDRESS_UNDERFLOWS: status_select = {16'd0, underflow_count};
      ADDRESS_FRAMES: status_select = frame_count;
      ADDRESS_BIST_STATUS: status_select = {14'd0, fb_bist_done, gen_bist_done, 5'd0, fb_bist_fail, gen_bist_fail};
      default: status_select = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase <= 2'd0;
    end else if (read_step) begin
      read_phase <= read_phase + 2'd1;
    end else if (!access_valid || access_write || read_ready) begin
      read_phase <= 2'd0;
    end
  end

  // read registers load only on a read step, each group behind its own gate
  assign status_read_next = read_step ? status_select : status_read;
  assign read_from_stage_next = read_step ? select_stage : read_from_stage;
  assign read_from_coef_next = read_step ? select_coef : read_from_coef;
  assign status_read_clock_enable = read_step | !rst_n;

  txe_clkgate u_status_read_clock_gate (
    .clk         (clk),
    .enable      (status_read_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (status_read_clock)
  );

  always_ff @(posedge status_read_clock) begin
    if (!rst_n) begin
      status_read <= 32'd0;
      read_from_stage <= 1'b0;
      read_from_coef <= 1'b0;
    end else begin
      status_read <= status_read_next;
      read_from_stage <= read_from_stage_next;
      read_from_coef <= read_from_coef_next;
    end
  end

  assign stage_read_next = read_step ? staging[32*stage_word +: 32] : stage_read;
  assign stage_read_clock_enable = read_step | !rst_n;

  txe_clkgate u_stage_read_clock_gate (
    .clk         (clk),
    .enable      (stage_read_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_read_clock)
  );

  always_ff @(posedge stage_read_clock) begin
    if (!rst_n) begin
      stage_read <= 32'd0;
    end else begin
      stage_read <= stage_read_next;
    end
  end

  assign coef_pair_held_next = read_step ? coef_pair : coef_pair_held;
  assign coef_by_pair_held_next = read_step ? coef_by_pair : coef_by_pair_held;
  assign coefficient_pair_clock_enable = read_step | !rst_n;

  txe_clkgate u_coefficient_pair_clock_gate (
    .clk         (clk),
    .enable      (coefficient_pair_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (coefficient_pair_clock)
  );

  always_ff @(posedge coefficient_pair_clock) begin
    if (!rst_n) begin
      coef_pair_held <= 2'd0;
      coef_by_pair_held <= 48'd0;
    end else begin
      coef_pair_held <= coef_pair_held_next;
      coef_by_pair_held <= coef_by_pair_held_next;
    end
  end

  assign coef_read_held_next = read_step ? coef_read : coef_read_held;
  assign coefficient_read_clock_enable = read_step | !rst_n;

  txe_clkgate u_coefficient_read_clock_gate (
    .clk         (clk),
    .enable      (coefficient_read_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (coefficient_read_clock)
  );

  always_ff @(posedge coefficient_read_clock) begin
    if (!rst_n) begin
      coef_read_held <= 12'd0;
    end else begin
      coef_read_held <= coef_read_held_next;
    end
  end

  assign read_step = access_valid & !access_write & !read_ready & !(select_stage & gen_bist_busy);
  assign read_ready = read_phase == 2'd2;

  // staging register stable through every staging read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_load_1 <= 1'b0;
      staging_load_2 <= 1'b0;
    end else begin
      staging_load_1 <= staging_load;
      staging_load_2 <= staging_load_1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && access_done && !access_write && read_from_stage) begin
      assert (!staging_load_1 && !staging_load_2)
        else $error("staging register loaded during a staging read");
    end
  end

  // read data, last stage: group select
  always_comb begin
    if (read_from_stage) begin
      access_read_data = stage_read;
    end else if (read_from_coef) begin
      access_read_data = {20'd0, coef_read_held};
    end else begin
      access_read_data = status_read;
    end
  end

endmodule
