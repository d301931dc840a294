// Encoder control: feeds the 1,723 information bits of the fill buffer seven a cycle to the
// parity slices, in step with one generator read a cycle (247 reads a frame), and never reads a
// buffer word before the framer has written it. After a swap it collects the parity chain
// four bits a cycle and writes words 56 and 51 to 55 of the drain buffer. The current word
// and the collected word sit behind clock gates that open when they load or shift.
module txe_ldpc_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        swap,

  // information words of the fill buffer
  input  logic [5:0]  fill_words,
  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data,

  // generator reads and slice feed
  output logic        gen_rd_en,
  output logic [7:0]  gen_rd_addr,
  output logic [6:0]  info,
  output logic        encode_done,

  // parity words
  input  logic [3:0]  chain_head,
  output logic        parity_write_enable,
  output logic [6:0]  parity_write_address,
  output logic [63:0] parity_write_data,
  output logic [2:0]  parity_words,
  output logic        parity_busy
);

  localparam int READS = 247;
  localparam int INFO_WORDS = 27;

  logic [7:0]   step_count;
  logic [5:0]   offset;
  logic [63:0]  current;
  logic         current_valid;
  logic         next_valid;
  logic [4:0]   read_index;
  logic         last_step;
  logic         need_next;
  logic         step;
  logic         wrap;
  logic         consume_next;
  logic [127:0] window;
  logic [6:0]   window_bits;
  logic [6:0]   step_bits;
  logic         last_issued;
  logic         last_delayed;
  logic         last_accumulated;

  logic [6:0]   chain_step;
  logic [63:0]  collected;

  logic [63:0]  current_next;
  logic [63:0]  collected_next;
  logic         current_word_clock_enable;
  logic         current_word_clock;
  logic         collected_clock_enable;
  logic         collected_clock;

  // Bits 7k to 7k+6 lie in current or straddle into the next word. The next word is the fill
  // buffer's read data itself, with no capture register: it holds until the next read of
  // that buffer, and only this unit reads the fill buffer.
  assign last_step = step_count == 8'(READS - 1);
  assign need_next = offset > 6'd57 && !last_step;
  assign step = step_count != 8'(READS) && current_valid && (!need_next || next_valid);
  assign wrap = step && offset >= 6'd57;
  assign consume_next = wrap || (!current_valid && next_valid);

  assign read_enable = (!next_valid || consume_next) && read_index != 5'(INFO_WORDS)
                       && {1'b0, read_index} < fill_words;
  assign read_address = {2'b00, read_index};

  // seven bits at the offset; information ends at bit 1,722
  assign window = {read_data, current};
  assign window_bits = 7'(window >> offset);
  assign step_bits = last_step ? {6'd0, window_bits[0]} : window_bits;

  always_ff @(posedge clk) begin
    if (!rst_n || swap) begin
      step_count <= '0;
      offset <= '0;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      read_index <= '0;
    end else begin
      if (step) begin
        step_count <= step_count + 8'd1;
        offset <= offset + 6'd7;
      end
      if (consume_next) begin
        current_valid <= next_valid;
      end
      if (read_enable) begin
        read_index <= read_index + 5'd1;
        next_valid <= 1'b1;
      end else if (consume_next) begin
        next_valid <= 1'b0;
      end
    end
  end

  assign current_next = consume_next ? read_data : current;
  assign current_word_clock_enable = consume_next | !rst_n;

  txe_clkgate u_current_word_clock_gate (
    .clk         (clk),
    .enable      (current_word_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (current_word_clock)
  );

  always_ff @(posedge current_word_clock) begin
    current <= current_next;
  end

  // generator read with its information bits, zero when idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_rd_en <= 1'b0;
      gen_rd_addr <= '0;
      info <= '0;
    end else begin
      gen_rd_en <= step;
      info <= step ? step_bits : 7'd0;
      if (step) begin
        gen_rd_addr <= step_count;
      end
    end
  end

  // done once the slices have added the last read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_issued <= 1'b0;
      last_delayed <= 1'b0;
      last_accumulated <= 1'b0;
      encode_done <= 1'b0;
    end else begin
      last_issued <= step && last_step;
      last_delayed <= last_issued;
      last_accumulated <= last_delayed;
      if (swap) begin
        encode_done <= 1'b0;
      end else if (last_accumulated) begin
        encode_done <= 1'b1;
      end
    end
  end

  // parity chain: loaded at the swap, four bits a cycle from p[0] on (three zeros ahead)
  assign collected_next = parity_busy ? {chain_head, collected[63:4]} : collected;
  assign collected_clock_enable = parity_busy | !rst_n;

  txe_clkgate u_collected_clock_gate (
    .clk         (clk),
    .enable      (collected_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (collected_clock)
  );

  always_ff @(posedge collected_clock) begin
    collected <= collected_next;
  end

  assign parity_write_enable = parity_busy && chain_step[3:0] == 4'd2;
  assign parity_write_address = chain_step[6:4] == 3'd0 ? 7'd56 : 7'd50 + {4'd0, chain_step[6:4]};
  assign parity_write_data = chain_step[6:4] == 3'd0 ? {59'd0, collected[63:59]} : collected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_busy <= 1'b0;
      chain_step <= '0;
      parity_words <= '0;
    end else if (swap) begin
      parity_busy <= 1'b1;
      chain_step <= '0;
      parity_words <= '0;
    end else if (parity_busy) begin
      chain_step <= chain_step + 7'd1;
      if (parity_write_enable) begin
        parity_words <= parity_words + 3'd1;
      end
      if (parity_write_enable && chain_step[6:4] == 3'd5) begin
        parity_busy <= 1'b0;
      end
    end
  end

endmodule
