// Tomlinson-Harashima precoder of one pair: each accepted level x[n] gives the 10-bit symbol
// y[n] = bits [19:10] of x[n]*2^15 - sum of c_k*y[n-k], so the two's-complement wrap is the
// modulo. Taps 2 to TAPS are summed one level ahead in the registers lookahead[k], so the
// one-cycle loop holds only c_1*y[n-1]: radix-4 Booth digits of y[n-1], registered multiples
// of c_1, a carry-save tree and one prefix adder. The state moves only while advance is high;
// clear and reset zero the history.
module txe_precoder #(
  parameter int TAPS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 advance,
  input  logic signed [4:0]    level,
  input  logic [TAPS*12-1:0]   coef,
  output logic [9:0]           symbol
);

  // one-hot picks of one Booth digit d from bits {2i+1, 2i, 2i-1}: {d = 2, d = -2, d = 1, d = -1}
  function automatic logic [3:0] digit_picks(
    input logic [2:0] digit
  );
    digit_picks[0] = digit[2] & (digit[1] ^ digit[0]);
    digit_picks[1] = !digit[2] & (digit[1] ^ digit[0]);
    digit_picks[2] = digit[2] & !digit[1] & !digit[0];
    digit_picks[3] = !digit[2] & digit[1] & digit[0];
  endfunction

  // five rows -d * multiple, each at its digit's weight
  function automatic logic [99:0] booth_rows(
    input logic [19:0] picks,
    input logic [19:0] multiple,
    input logic [19:0] negated
  );
    logic [19:0] row;
    for (int index = 0; index < 5; index++) begin
      row = ({20{picks[4*index]}} & multiple)
          | ({20{picks[4*index+1]}} & negated)
          | ({20{picks[4*index+2]}} & {multiple[18:0], 1'b0})
          | ({20{picks[4*index+3]}} & {negated[18:0], 1'b0});
      booth_rows[20*index +: 20] = row << (2 * index);
    end
  endfunction

  function automatic logic [18:0] majority(
    input logic [18:0] a,
    input logic [18:0] b,
    input logic [18:0] c
  );
    majority = (a & b) | (a & c) | (b & c);
  endfunction

  // carry-save tree, six rows to {carry, sum}: two 3:2 rows, then one 4:2 row whose
  // four-input sum is a balanced pair of XORs; carry_in enters at bit 0
  function automatic logic [39:0] reduce_six(
    input logic [99:0] rows,
    input logic [19:0] extra,
    input logic        carry_in
  );
    logic [19:0] sum_low;
    logic [19:0] carry_low;
    logic [19:0] sum_high;
    logic [19:0] carry_high;
    logic [19:0] parity;
    logic [19:0] transfer;
    logic [19:0] sum_final;
    logic [19:0] carry_final;
    sum_low = rows[19:0] ^ rows[39:20] ^ rows[59:40];
    carry_low = {majority(rows[18:0], rows[38:20], rows[58:40]), carry_in};
    sum_high = rows[79:60] ^ rows[99:80] ^ extra;
    carry_high = {majority(rows[78:60], rows[98:80], extra[18:0]), 1'b0};
    parity = (sum_low ^ carry_low) ^ (sum_high ^ carry_high);
    transfer = {majority(sum_low[18:0], carry_low[18:0], sum_high[18:0]), 1'b0};
    sum_final = parity ^ transfer;
    carry_final = {(parity[18:0] & transfer[18:0]) | (~parity[18:0] & carry_high[18:0]), 1'b0};
    reduce_six = {carry_final, sum_final};
  endfunction

  // Sklansky prefix: bit i is the carry out of bits [i:0] of a + b
  function automatic logic [19:0] prefix_carries(
    input logic [19:0] a,
    input logic [19:0] b
  );
    logic [19:0] generate_bits;
    logic [19:0] propagate_bits;
    logic [4:0] source;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int distance = 1; distance < 20; distance = distance * 2) begin
      for (int bit_index = 0; bit_index < 20; bit_index++) begin
        if ((bit_index & distance) != 0) begin
          source = 5'((bit_index & ~(2 * distance - 1)) + distance - 1);
          generate_bits[bit_index] = generate_bits[bit_index] | (propagate_bits[bit_index] & generate_bits[source]);
          propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[source];
        end
      end
    end
    prefix_carries = generate_bits;
  endfunction

  // a + b modulo 2^20
  function automatic logic [19:0] prefix_add(
    input logic [19:0] a,
    input logic [19:0] b
  );
    logic [19:0] carries;
    carries = prefix_carries(a, b);
    prefix_add = a ^ b ^ (carries << 1);
  endfunction

  logic [11:0] tap1_plus;
  logic [12:0] tap1_minus;
  logic [19:0] multiple_plus;
  logic [19:0] multiple_minus;
  logic [19:0] picks_zero;
  logic [19:0] picks_one;
  logic [4:0]  window_carry;
  logic [19:0] loop_picks;
  logic [99:0] loop_rows;
  logic [19:0] early_row;
  logic [39:0] loop_reduced;
  logic [19:0] loop_sum_row;
  logic [19:0] loop_carry_row;
  logic [9:0]  loop_carries;
  logic [9:0]  next_symbol;
  logic [19:0] next_picks_zero;
  logic [19:0] next_picks_one;
  logic [4:0]  next_window_carry;
  logic [9:0]  last_symbol;
  logic [19:0] next_tap_picks;
  logic [19:0] tap_picks;
  logic [19:0] lookahead [2:TAPS];

  // multiples of c_1, loaded every cycle outside the loop
  always_ff @(posedge clk) begin
    tap1_plus <= coef[11:0];
    tap1_minus <= -{coef[11], coef[11:0]};
  end

  assign multiple_plus = {{8{tap1_plus[11]}}, tap1_plus};
  assign multiple_minus = {{7{tap1_minus[12]}}, tap1_minus};

  // Booth digits of y[n-1]: each digit's window carry chooses between its two candidates
  for (genvar digit = 0; digit < 5; digit++) begin : g_digit
    assign loop_picks[4*digit +: 4] = window_carry[digit] ? picks_one[4*digit +: 4] : picks_zero[4*digit +: 4];
  end

  // -c_1*y[n-1] as five rows
  assign loop_rows = booth_rows(loop_picks, multiple_plus, multiple_minus);

  // x*2^15 - S_2; the +1 of the negation enters as the tree's carry-in
  assign early_row = {level + ~lookahead[2][19:15], ~lookahead[2][14:0]};

  assign loop_reduced = reduce_six(loop_rows, early_row, 1'b1);
  assign loop_sum_row = loop_reduced[19:0];
  assign loop_carry_row = loop_reduced[39:20];
  // bit i is the carry out of bits [i+9:0]
  assign loop_carries = 10'(prefix_carries(loop_sum_row, loop_carry_row) >> 9);
  assign next_symbol = loop_sum_row[19:10] ^ loop_carry_row[19:10] ^ loop_carries;

  // Booth picks of y[n] for carry 0 and carry 1 into each digit's three bits, formed from
  // the tree's rows beside the prefix adder; the carry itself is registered, so the loop
  // registers end at the prefix carries
  for (genvar digit = 0; digit < 5; digit++) begin : g_recode
    logic [2:0] bits_zero;
    logic [2:0] bits_one;

    if (digit == 0) begin : g_lowest
      logic [1:0] window_sum;
      logic [1:0] window_carry_row;
      assign window_sum = loop_sum_row[11:10];
      assign window_carry_row = loop_carry_row[11:10];
      assign bits_zero = {window_sum + window_carry_row, 1'b0};
      assign bits_one = {window_sum + window_carry_row + 2'd1, 1'b0};
      assign next_window_carry[digit] = loop_carries[0];
    end else begin : g_upper
      logic [2:0] window_sum;
      logic [2:0] window_carry_row;
      assign window_sum = loop_sum_row[9+2*digit +: 3];
      assign window_carry_row = loop_carry_row[9+2*digit +: 3];
      assign bits_zero = window_sum + window_carry_row;
      assign bits_one = window_sum + window_carry_row + 3'd1;
      assign next_window_carry[digit] = loop_carries[2*digit-1];
    end

    assign next_picks_zero[4*digit +: 4] = digit_picks(bits_zero);
    assign next_picks_one[4*digit +: 4] = digit_picks(bits_one);
    assign next_tap_picks[4*digit +: 4] = next_window_carry[digit] ? next_picks_one[4*digit +: 4] : next_picks_zero[4*digit +: 4];
  end

  // y[n-1] held three ways: window candidates and carries for the loop, chosen picks for
  // the taps, binary for the output; the taps' own register keeps their fanout off the loop
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      picks_zero <= '0;
      picks_one <= '0;
      window_carry <= '0;
      tap_picks <= '0;
      last_symbol <= '0;
    end else if (advance) begin
      picks_zero <= next_picks_zero;
      picks_one <= next_picks_one;
      window_carry <= next_window_carry;
      tap_picks <= next_tap_picks;
      last_symbol <= next_symbol;
    end
  end

  assign symbol = last_symbol;

  // look-ahead sums S_k <= c_k*y[n-1] + S_(k+1), modulo 2^20
  for (genvar tap = 2; tap <= TAPS; tap++) begin : g_tap
    logic [11:0] tap_coef;
    logic [12:0] tap_negated;
    logic [19:0] tap_plus;
    logic [19:0] tap_minus;
    logic [99:0] tap_rows;
    logic [19:0] upper_sum;
    logic [39:0] tap_reduced;

    // both multiples come from the port in the same cycle, so a product never mixes an old
    // and a new coefficient
    assign tap_coef = coef[12*tap-1 -: 12];
    assign tap_negated = -{tap_coef[11], tap_coef};
    assign tap_plus = {{8{tap_coef[11]}}, tap_coef};
    assign tap_minus = {{7{tap_negated[12]}}, tap_negated};
    assign tap_rows = booth_rows(tap_picks, tap_minus, tap_plus);

    if (tap == TAPS) begin : g_last
      assign upper_sum = '0;
    end else begin : g_inner
      assign upper_sum = lookahead[tap+1];
    end

    assign tap_reduced = reduce_six(tap_rows, upper_sum, 1'b0);

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        lookahead[tap] <= '0;
      end else if (advance) begin
        lookahead[tap] <= prefix_add(tap_reduced[19:0], tap_reduced[39:20]);
      end
    end
  end

endmodule
