// Tomlinson-Harashima precoder of one pair: each accepted level x[n] gives the 10-bit symbol
// y[n] = bits [19:10] of x[n]*2^15 - sum of c_k*y[n-k], so the two's-complement wrap of the
// sum is the modulo. Taps 2 to TAPS are summed one level ahead in the transposed registers
// lookahead[k], so the one-cycle loop holds only c_1 times the last symbol, built from radix-4
// Booth digits, registered multiples of c_1, a carry-save tree and one prefix adder.
// The state moves only while advance is high; clear and reset zero the history.
module txe_precoder #(
  parameter int TAPS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 advance,
  input  logic signed [4:0]    level,
  input  logic [TAPS*12-1:0]   coef,
  output logic [9:0]           symbol
);

  // negated Booth digit picks a multiple of c_1
  function automatic logic [19:0] booth_row(
    input logic [2:0]  digit,
    input logic [19:0] plus,
    input logic [19:0] minus
  );
    logic pick_plus;
    logic pick_minus;
    logic pick_plus_double;
    logic pick_minus_double;
    pick_plus = digit[2] & (digit[1] ^ digit[0]);
    pick_minus = !digit[2] & (digit[1] ^ digit[0]);
    pick_plus_double = digit[2] & !digit[1] & !digit[0];
    pick_minus_double = !digit[2] & digit[1] & digit[0];
    booth_row = ({20{pick_plus}} & plus)
              | ({20{pick_minus}} & minus)
              | ({20{pick_plus_double}} & {plus[18:0], 1'b0})
              | ({20{pick_minus_double}} & {minus[18:0], 1'b0});
  endfunction

  // carry-save sum
  function automatic logic [19:0] csa_sum(
    input logic [19:0] a,
    input logic [19:0] b,
    input logic [19:0] c
  );
    csa_sum = a ^ b ^ c;
  endfunction

  // carry-save carry, moved up one bit
  function automatic logic [19:0] csa_carry(
    input logic [19:0] a,
    input logic [19:0] b,
    input logic [19:0] c,
    input logic        carry_in
  );
    logic [19:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    csa_carry = {majority[18:0], carry_in};
  endfunction

  // Kogge-Stone prefix: bit i of the result is the carry out of bits [i:0]
  function automatic logic [19:0] prefix_carry(
    input logic [19:0] a,
    input logic [19:0] b
  );
    logic [19:0] generate_bits;
    logic [19:0] propagate_bits;
    logic [19:0] generate_next;
    logic [19:0] propagate_next;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int distance = 1; distance < 20; distance = distance * 2) begin
      generate_next = generate_bits;
      propagate_next = propagate_bits;
      for (int bit_index = distance; bit_index < 20; bit_index++) begin
        generate_next[bit_index] = generate_bits[bit_index] | (propagate_bits[bit_index] & generate_bits[bit_index - distance]);
        propagate_next[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index - distance];
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    prefix_carry = generate_bits;
  endfunction

  logic signed [9:0]  last_symbol;
  logic [9:0]         next_symbol;
  logic [19:0]        lookahead [2:TAPS];
  logic [11:0]        tap1_plus;
  logic [12:0]        tap1_minus;
  logic [19:0]        multiple_plus;
  logic [19:0]        multiple_minus;
  logic [10:0]        digit_bits;
  logic [19:0]        partial [0:4];
  logic [19:0]        early_row;
  logic [19:0]        level1_sum_low;
  logic [19:0]        level1_carry_low;
  logic [19:0]        level1_sum_high;
  logic [19:0]        level1_carry_high;
  logic [19:0]        level2_sum;
  logic [19:0]        level2_carry;
  logic [19:0]        final_sum;
  logic [19:0]        final_carry;
  logic [19:0]        carries;

  // multiples of c_1, loaded every cycle outside the loop
  always_ff @(posedge clk) begin
    tap1_plus <= coef[11:0];
    tap1_minus <= -{coef[11], coef[11:0]};
  end

  assign multiple_plus = {{8{tap1_plus[11]}}, tap1_plus};
  assign multiple_minus = {{7{tap1_minus[12]}}, tap1_minus};

  // Booth digits of the last symbol
  assign digit_bits = {last_symbol, 1'b0};

  for (genvar digit = 0; digit < 5; digit++) begin : g_partial
    logic [19:0] row;
    assign row = booth_row(digit_bits[2*digit +: 3], multiple_plus, multiple_minus);
    assign partial[digit] = row << (2 * digit);
  end

  // x*2^15 - S_2: the +1 of the negation enters as the first carry-in
  assign early_row = {level + ~lookahead[2][19:15], ~lookahead[2][14:0]};

  // carry-save tree, six rows to two
  assign level1_sum_low = csa_sum(partial[0], partial[1], partial[2]);
  assign level1_carry_low = csa_carry(partial[0], partial[1], partial[2], 1'b1);
  assign level1_sum_high = csa_sum(partial[3], partial[4], early_row);
  assign level1_carry_high = csa_carry(partial[3], partial[4], early_row, 1'b0);

  assign level2_sum = csa_sum(level1_sum_low, level1_carry_low, level1_sum_high);
  assign level2_carry = csa_carry(level1_sum_low, level1_carry_low, level1_sum_high, 1'b0);

  assign final_sum = csa_sum(level2_sum, level2_carry, level1_carry_high);
  assign final_carry = csa_carry(level2_sum, level2_carry, level1_carry_high, 1'b0);

  // prefix adder, bits [19:10] kept
  assign carries = prefix_carry(final_sum, final_carry);
  assign next_symbol = final_sum[19:10] ^ final_carry[19:10] ^ carries[18:9];

  // loop register
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      last_symbol <= '0;
    end else if (advance) begin
      last_symbol <= next_symbol;
    end
  end

  assign symbol = last_symbol;

  // look-ahead sums S_k <= c_k*y_last + S_(k+1), modulo 2^20
  for (genvar tap = 2; tap <= TAPS; tap++) begin : g_tap
    logic signed [11:0] tap_coef;
    logic [19:0]        product;
    logic [19:0]        upper_sum;

    assign tap_coef = coef[12*tap-1 -: 12];
    assign product = 20'(tap_coef) * 20'(last_symbol);

    if (tap == TAPS) begin : g_last
      assign upper_sum = '0;
    end else begin : g_inner
      assign upper_sum = lookahead[tap+1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        lookahead[tap] <= '0;
      end else if (advance) begin
        lookahead[tap] <= product + upper_sum;
      end
    end
  end

endmodule
