// Framer: takes fifty 65-bit PCS blocks per frame, appends the auxiliary bit and the CRC-8,
// scrambles all 3,259 frame bits and writes them as 64-bit words 0 to 50 of the fill buffer.
// While crc_error is 1 the CRC's least significant bit is sent inverted, and crc_inserted marks
// the cycle in which a CRC enters the scrambler.
// Three stages: the block register, CRC and scrambler (65 bits a cycle), and the 65-to-64
// gearbox whose register drives the buffer's write port. With transmission disabled no frame
// starts, and an open frame is completed with idle control blocks, even if transmission is
// enabled again before it is complete. The data registers of each stage sit behind clock gates
// that open when the stage takes a block or a word.
module txe_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tx_enable,
  input  logic        aux_bit,
  input  logic        crc_error,
  input  logic        fifo_flush_busy,
  input  logic        hold,
  input  logic        swap,
  input  logic        pcs_valid,
  input  logic [64:0] pcs_data,
  output logic        pcs_ready,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  output logic        frame_done,
  output logic        crc_inserted,
  output logic        busy
);

  localparam logic [5:0] BLOCKS = 6'd50;
  localparam logic [64:0] IDLE_BLOCK = 65'h3D;

  // dependence of CRC bit bit_index on {state[7:0], block[64:0]} after one block
  function automatic logic [72:0] crc_mask(input int bit_index);
    logic [7:0][72:0] dependence;
    logic [72:0] feedback;
    for (int i = 0; i < 8; i++) begin
      dependence[i] = 73'd1 << (65 + i);
    end
    for (int n = 0; n < 65; n++) begin
      feedback = dependence[7] ^ (73'd1 << n);
      for (int i = 7; i > 2; i--) begin
        dependence[i] = dependence[i-1];
      end
      dependence[2] = dependence[1] ^ feedback;
      dependence[1] = dependence[0] ^ feedback;
      dependence[0] = feedback;
    end
    return dependence[bit_index];
  endfunction

  logic [5:0]   taken;
  logic         closed;
  logic         closing;
  logic         ready;
  logic         slot;
  logic         accept;
  logic         insert_idle;
  logic         take;
  logic         tail;
  logic         ready_next;

  logic         block_valid;
  logic         block_tail;
  logic [64:0]  block;

  logic [7:0]   crc;
  logic [7:0]   crc_block;
  logic [7:0]   crc_aux;
  logic [7:0]   crc_sent;
  logic [8:0]   tail_bits;
  logic [64:0]  plain;
  logic [57:0]  history;
  logic [64:0]  scrambled;
  logic         scrambled_valid;
  logic         scrambled_tail;
  logic [64:0]  scrambled_bits;

  logic [5:0]   word_index;
  logic [49:0]  residue;
  logic [113:0] shifted;

  logic [64:0]  block_next;
  logic [7:0]   crc_next;
  logic [57:0]  history_next;
  logic [64:0]  scrambled_bits_next;
  logic [5:0]   word_index_next;
  logic [49:0]  residue_next;
  logic [6:0]   write_address_next;
  logic [63:0]  write_data_next;

  logic         framer_block_clock_enable;
  logic         framer_block_clock;
  logic         framer_scrambler_clock_enable;
  logic         framer_scrambler_clock;
  logic         framer_scrambled_clock_enable;
  logic         framer_scrambled_clock;
  logic         framer_gearbox_clock_enable;
  logic         framer_gearbox_clock;
  logic         framer_write_word_clock_enable;
  logic         framer_write_word_clock;

  // block acceptance
  assign pcs_ready = ready & rst_n & !fifo_flush_busy;
  assign slot = !closed && taken != BLOCKS && !hold;
  assign accept = pcs_valid & pcs_ready;
  assign insert_idle = slot && (closing || (!tx_enable && taken != 6'd0)) && !accept;
  assign take = accept | insert_idle;
  assign tail = !closed && taken == BLOCKS;

  // ready for the next cycle; pcs_valid enters late, through the accept of block 49 only
  assign ready_next = tx_enable && !hold
                      && (swap || (!closed && !closing && taken != BLOCKS
                                   && !(taken == BLOCKS - 6'd1 && accept)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
      closed <= 1'b0;
      closing <= 1'b0;
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
      closing <= (closing || insert_idle) && !tail;
      if (swap) begin
        taken <= '0;
        closed <= 1'b0;
      end else begin
        taken <= taken + 6'(take);
        closed <= closed | tail;
      end
    end
  end

  // block register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      block_tail <= 1'b0;
    end else begin
      block_valid <= take | tail;
      block_tail <= tail;
    end
  end

  // The enable takes pcs_valid through accept, the one gate enable with an input port in it.
  always_comb begin
    if (accept) begin
      block_next = pcs_data;
    end else if (insert_idle) begin
      block_next = IDLE_BLOCK;
    end else begin
      block_next = block;
    end
  end

  assign framer_block_clock_enable = take | !rst_n;

  txe_clkgate u_framer_block_clock_gate (
    .clk         (clk),
    .enable      (framer_block_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (framer_block_clock)
  );

  always_ff @(posedge framer_block_clock) begin
    block <= block_next;
  end

  // CRC-8 of one block
  for (genvar i = 0; i < 8; i++) begin : g_crc
    localparam logic [72:0] MASK = crc_mask(i);
    assign crc_block[i] = ^({crc, block} & MASK);
  end

  // tail: auxiliary bit, then the CRC from its top bit down
  assign crc_aux = {crc[6:0], 1'b0} ^ ({8{crc[7] ^ aux_bit}} & 8'h07);
  assign crc_sent = crc_aux ^ {7'd0, crc_error};

  for (genvar i = 0; i < 8; i++) begin : g_tail
    assign tail_bits[1 + i] = crc_sent[7 - i];
  end

  assign crc_inserted = block_valid & block_tail;

  assign tail_bits[0] = aux_bit;

  always_comb begin
    if (block_valid && block_tail) begin
      crc_next = '0;
    end else if (block_valid) begin
      crc_next = crc_block;
    end else begin
      crc_next = crc;
    end
  end

  // scrambler 1 + x^39 + x^58, history[57] the newest bit, unrolled over 65 bits
  assign plain = block_tail ? {56'd0, tail_bits} : block;

  for (genvar n = 0; n < 39; n++) begin : g_scramble_low
    assign scrambled[n] = plain[n] ^ history[n + 19] ^ history[n];
  end

  for (genvar n = 39; n < 58; n++) begin : g_scramble_middle
    assign scrambled[n] = plain[n] ^ plain[n - 39] ^ history[n - 20] ^ history[n - 39] ^ history[n];
  end

  for (genvar n = 58; n < 65; n++) begin : g_scramble_high
    assign scrambled[n] = plain[n] ^ plain[n - 39] ^ plain[n - 58] ^ history[n - 20] ^ history[n - 58];
  end

  // history: all ones after reset, then carried across frames
  always_comb begin
    if (block_valid && block_tail) begin
      history_next = {scrambled[8:0], history[57:9]};
    end else if (block_valid) begin
      history_next = scrambled[64:7];
    end else begin
      history_next = history;
    end
  end

  // CRC and scrambler state
  assign framer_scrambler_clock_enable = block_valid | !rst_n;

  txe_clkgate u_framer_scrambler_clock_gate (
    .clk         (clk),
    .enable      (framer_scrambler_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (framer_scrambler_clock)
  );

  always_ff @(posedge framer_scrambler_clock) begin
    if (!rst_n) begin
      crc <= '0;
      history <= '1;
    end else begin
      crc <= crc_next;
      history <= history_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrambled_valid <= 1'b0;
      scrambled_tail <= 1'b0;
    end else begin
      scrambled_valid <= block_valid;
      scrambled_tail <= block_tail;
    end
  end

  always_comb begin
    if (block_valid) begin
      scrambled_bits_next = block_tail ? {56'd0, scrambled[8:0]} : scrambled;
    end else begin
      scrambled_bits_next = scrambled_bits;
    end
  end

  assign framer_scrambled_clock_enable = block_valid | !rst_n;

  txe_clkgate u_framer_scrambled_clock_gate (
    .clk         (clk),
    .enable      (framer_scrambled_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (framer_scrambled_clock)
  );

  always_ff @(posedge framer_scrambled_clock) begin
    scrambled_bits <= scrambled_bits_next;
  end

  // gearbox: block k starts at bit k of word k, so every block closes one word
  assign shifted = {49'd0, scrambled_bits} << word_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      write_enable <= scrambled_valid;
      frame_done <= scrambled_valid & scrambled_tail;
    end
  end

  always_comb begin
    if (scrambled_valid && scrambled_tail) begin
      word_index_next = '0;
      residue_next = '0;
    end else if (scrambled_valid) begin
      word_index_next = word_index + 6'd1;
      residue_next = shifted[113:64];
    end else begin
      word_index_next = word_index;
      residue_next = residue;
    end
  end

  assign framer_gearbox_clock_enable = scrambled_valid | !rst_n;

  txe_clkgate u_framer_gearbox_clock_gate (
    .clk         (clk),
    .enable      (framer_gearbox_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (framer_gearbox_clock)
  );

  always_ff @(posedge framer_gearbox_clock) begin
    if (!rst_n) begin
      word_index <= '0;
      residue <= '0;
    end else begin
      word_index <= word_index_next;
      residue <= residue_next;
    end
  end

  // buffer write word
  assign write_address_next = scrambled_valid ? {1'b0, word_index} : write_address;
  assign write_data_next = scrambled_valid ? (shifted[63:0] | {14'd0, residue}) : write_data;
  assign framer_write_word_clock_enable = scrambled_valid | !rst_n;

  txe_clkgate u_framer_write_word_clock_gate (
    .clk         (clk),
    .enable      (framer_write_word_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (framer_write_word_clock)
  );

  always_ff @(posedge framer_write_word_clock) begin
    write_address <= write_address_next;
    write_data <= write_data_next;
  end

  assign busy = taken != 6'd0 || closed || block_valid || scrambled_valid || write_enable;

endmodule
