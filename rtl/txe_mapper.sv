// Mapper: reads the drain buffer as two streams of 64-bit words, coded bits (words 0 to 26,
// with p[0..4] of word 56 in the top of word 26, then words 51 to 55) and uncoded bits (words
// 26 to 50 shifted down by 59 bits), sharing the buffer's read port. Every two cycles it takes
// 16 coded and 12 uncoded bits, maps four 128-DSQ symbols and sends their first levels, one per
// pair, then their second levels. It waits for a parity word the chain has not written yet.
// Each of the four word registers sits behind a clock gate that opens on its own load.
module txe_mapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [2:0]  parity_words,

  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data,

  output logic        frame_mapped,
  output logic        busy,

  output logic        level_valid,
  output logic [19:0] levels,
  input  logic        level_ready
);

  localparam int GROUPS = 128;
  localparam int CODED_WORDS = 32;
  localparam int UNCODED_READS = 25;
  localparam logic [1:0] TARGET_CODED = 2'd0;
  localparam logic [1:0] TARGET_UNCODED = 2'd1;
  localparam logic [1:0] TARGET_PARITY = 2'd2;

  logic         active;
  logic [6:0]   group_count;

  logic [5:0]   coded_index;
  logic [63:0]  coded_current;
  logic [2:0]   coded_groups;
  logic [63:0]  coded_next;
  logic         coded_next_valid;
  logic         coded_written;
  logic         coded_request;

  logic [4:0]   parity_low;
  logic         parity_low_valid;
  logic         parity_request;

  logic [4:0]   uncoded_index;
  logic [4:0]   uncoded_carry;
  logic [63:0]  uncoded_current;
  logic         uncoded_current_valid;
  logic [63:0]  uncoded_next;
  logic         uncoded_next_valid;
  logic [3:0]   uncoded_offset;
  logic [1:0]   uncoded_slots;
  logic         uncoded_request;
  logic [63:0]  uncoded_word;
  logic         uncoded_push;
  logic         uncoded_pop;

  logic         pending;
  logic [1:0]   pending_target;
  logic         pending_merge;
  logic         pending_first;
  logic [1:0]   grant_target;

  logic         coded_ready;
  logic         uncoded_ready;
  logic         slot_free;
  logic         load_group;
  logic [15:0]  coded_bits;
  logic [11:0]  uncoded_bits;
  logic [15:0]  first_codes;
  logic [15:0]  second_codes;
  logic         group_valid;
  logic         group_second;
  logic [15:0]  group_first_codes;
  logic [15:0]  group_second_codes;
  logic [15:0]  codes;

  logic         coded_arrival;
  logic         coded_refill;
  logic [63:0]  coded_next_next;
  logic [63:0]  coded_current_next;
  logic [63:0]  uncoded_current_next;
  logic [63:0]  uncoded_next_next;
  logic         coded_next_clock_enable;
  logic         coded_next_clock;
  logic         coded_current_clock_enable;
  logic         coded_current_clock;
  logic         uncoded_current_clock_enable;
  logic         uncoded_current_clock;
  logic         uncoded_next_clock_enable;
  logic         uncoded_next_clock;

  // read requests: coded first, then parity bits 0..4, then uncoded
  assign coded_written = coded_index < 6'd27 || {3'd0, parity_words} >= coded_index - 6'd25;
  assign coded_request = active && !coded_next_valid && !(pending && pending_target == TARGET_CODED)
                         && coded_index != 6'(CODED_WORDS) && coded_written
                         && (coded_index != 6'd26 || parity_low_valid);
  assign parity_request = active && !parity_low_valid && !(pending && pending_target == TARGET_PARITY)
                          && parity_words != 3'd0;
  assign uncoded_slots = 2'(uncoded_current_valid) + 2'(uncoded_next_valid)
                         + 2'(pending && pending_target == TARGET_UNCODED);
  assign uncoded_request = active && uncoded_index != 5'(UNCODED_READS) && uncoded_slots < 2'd2;

  assign read_enable = coded_request || parity_request || uncoded_request;

  always_comb begin
    if (coded_request) begin
      grant_target = TARGET_CODED;
      read_address = coded_index >= 6'd27 ? 7'(coded_index) + 7'd24 : 7'(coded_index);
    end else if (parity_request) begin
      grant_target = TARGET_PARITY;
      read_address = 7'd56;
    end else begin
      grant_target = TARGET_UNCODED;
      read_address = 7'd26 + 7'(uncoded_index);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      pending_target <= grant_target;
      pending_merge <= coded_index == 6'd26;
      pending_first <= uncoded_index == 5'd0;
    end
  end

  // group: 16 coded bits from the bottom of the current word, 12 uncoded bits at the offset
  assign coded_ready = coded_groups != 3'd0;
  assign uncoded_ready = uncoded_current_valid && (uncoded_offset <= 4'd13 || uncoded_next_valid);
  assign slot_free = !group_valid || (group_second && level_ready);
  assign load_group = active && coded_ready && uncoded_ready && slot_free;

  assign coded_bits = coded_current[15:0];
  assign uncoded_bits = 12'({uncoded_next, uncoded_current} >> {uncoded_offset, 2'b00});

  // symbol q on pair q: c0..c3 = coded_bits[4q+:4], u0..u2 = uncoded_bits[3q+:3];
  // level 2i-15 is {!i[3], i[2:0], 1}, so only the upper four bits are stored
  for (genvar q = 0; q < 4; q++) begin : g_symbol
    logic [3:0] c;
    logic [2:0] u;
    assign c = coded_bits[4*q +: 4];
    assign u = uncoded_bits[3*q +: 3];
    assign first_codes[4*q +: 4] = {!u[1], u[0], c[1], c[0]};
    assign second_codes[4*q +: 4] = {!u[2], c[3] ^ u[0], c[2], c[0]};
  end

  // frame progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      group_count <= '0;
      frame_mapped <= 1'b0;
    end else begin
      frame_mapped <= load_group && group_count == 7'(GROUPS - 1);
      if (start) begin
        active <= 1'b1;
        group_count <= '0;
      end else if (load_group) begin
        group_count <= group_count + 7'd1;
        if (group_count == 7'(GROUPS - 1)) begin
          active <= 1'b0;
        end
      end
    end
  end

  // coded stream
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      coded_index <= '0;
      coded_groups <= '0;
      coded_next_valid <= 1'b0;
    end else begin
      if (coded_request) begin
        coded_index <= coded_index + 6'd1;
      end
      if (pending && pending_target == TARGET_CODED) begin
        coded_next_valid <= 1'b1;
      end else if ((coded_groups == 3'd0 || (load_group && coded_groups == 3'd1)) && coded_next_valid) begin
        coded_next_valid <= 1'b0;
      end
      if ((coded_groups == 3'd0 || (load_group && coded_groups == 3'd1)) && coded_next_valid) begin
        coded_groups <= 3'd4;
      end else if (load_group) begin
        coded_groups <= coded_groups - 3'd1;
      end
    end
  end

  // coded word registers
  assign coded_arrival = pending && pending_target == TARGET_CODED;
  assign coded_refill = (coded_groups == 3'd0 || (load_group && coded_groups == 3'd1)) && coded_next_valid;

  always_comb begin
    if (coded_arrival) begin
      coded_next_next = pending_merge ? {parity_low, read_data[58:0]} : read_data;
    end else begin
      coded_next_next = coded_next;
    end
  end

  assign coded_next_clock_enable = coded_arrival | !rst_n;

  txe_clkgate u_coded_next_clock_gate (
    .clk         (clk),
    .enable      (coded_next_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (coded_next_clock)
  );

  always_ff @(posedge coded_next_clock) begin
    coded_next <= coded_next_next;
  end

  always_comb begin
    if (coded_refill) begin
      coded_current_next = coded_next;
    end else if (load_group) begin
      coded_current_next = {16'd0, coded_current[63:16]};
    end else begin
      coded_current_next = coded_current;
    end
  end

  assign coded_current_clock_enable = coded_refill | load_group | !rst_n;

  txe_clkgate u_coded_current_clock_gate (
    .clk         (clk),
    .enable      (coded_current_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (coded_current_clock)
  );

  always_ff @(posedge coded_current_clock) begin
    coded_current <= coded_current_next;
  end

  // parity bits 0..4
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      parity_low_valid <= 1'b0;
    end else if (pending && pending_target == TARGET_PARITY) begin
      parity_low_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pending && pending_target == TARGET_PARITY) begin
      parity_low <= read_data[4:0];
    end
  end

  // uncoded stream: word m is bits 63:59 of buffer word 26+m below bits 58:0 of word 27+m
  assign uncoded_word = {read_data[58:0], uncoded_carry};
  assign uncoded_push = pending && pending_target == TARGET_UNCODED && !pending_first;
  assign uncoded_pop = load_group && uncoded_offset >= 4'd13;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      uncoded_index <= '0;
      uncoded_offset <= '0;
      uncoded_current_valid <= 1'b0;
      uncoded_next_valid <= 1'b0;
    end else begin
      if (uncoded_request && !coded_request && !parity_request) begin
        uncoded_index <= uncoded_index + 5'd1;
      end
      if (load_group) begin
        uncoded_offset <= uncoded_offset + 4'd3;
      end
      if (uncoded_pop) begin
        uncoded_current_valid <= uncoded_push || uncoded_next_valid;
        uncoded_next_valid <= 1'b0;
      end else if (uncoded_push && uncoded_current_valid) begin
        uncoded_next_valid <= 1'b1;
      end else if (uncoded_push) begin
        uncoded_current_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending && pending_target == TARGET_UNCODED) begin
      uncoded_carry <= read_data[63:59];
    end
  end

  // uncoded word registers
  always_comb begin
    uncoded_current_next = uncoded_current;
    uncoded_next_next = uncoded_next;
    if (uncoded_pop) begin
      uncoded_current_next = uncoded_push ? uncoded_word : uncoded_next;
    end else if (uncoded_push && uncoded_current_valid) begin
      uncoded_next_next = uncoded_word;
    end else if (uncoded_push) begin
      uncoded_current_next = uncoded_word;
    end
  end

  assign uncoded_current_clock_enable = uncoded_pop | uncoded_push | !rst_n;

  txe_clkgate u_uncoded_current_clock_gate (
    .clk         (clk),
    .enable      (uncoded_current_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (uncoded_current_clock)
  );

  always_ff @(posedge uncoded_current_clock) begin
    uncoded_current <= uncoded_current_next;
  end

  assign uncoded_next_clock_enable = uncoded_push | !rst_n;

  txe_clkgate u_uncoded_next_clock_gate (
    .clk         (clk),
    .enable      (uncoded_next_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (uncoded_next_clock)
  );

  always_ff @(posedge uncoded_next_clock) begin
    uncoded_next <= uncoded_next_next;
  end

  // group register: first levels, then second levels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_second <= 1'b0;
    end else if (load_group) begin
      group_valid <= 1'b1;
      group_second <= 1'b0;
    end else if (group_valid && level_ready) begin
      group_valid <= !group_second;
      group_second <= !group_second;
    end
  end

  always_ff @(posedge clk) begin
    if (load_group) begin
      group_first_codes <= first_codes;
      group_second_codes <= second_codes;
    end
  end

  assign level_valid = group_valid;
  assign codes = group_second ? group_second_codes : group_first_codes;

  for (genvar q = 0; q < 4; q++) begin : g_level
    assign levels[5*q +: 5] = {codes[4*q +: 4], 1'b1};
  end
  assign busy = active || group_valid;

endmodule
