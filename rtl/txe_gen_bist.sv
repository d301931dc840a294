// March C- test of the nine generator banks in parallel, on one address sequence. Every write
// writes the staging register, which is inverted between elements, so every read expects its
// complement, and after the sixth inversion the staging register holds its start value again.
// Each bank has its own comparator and sticky fail bit, and a read is compared two cycles after
// it was issued, when the macro output holds its data. The staging register reaches the
// comparators along the whole bank row as a two-cycle path: no compare falls in the cycle after
// an inversion, which the assertion below checks. The engine's clock runs only from a start
// request to the end of the test, and the read data enter the comparators through AND gates
// with a copy of busy, so the comparators hold while the encoder reads the banks.
module txe_gen_bist #(
  parameter int BANKS = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 start_request,
  input  logic                 start,
  input  logic [255:0]         staging,
  input  logic [BANKS*256-1:0] read_data,

  output logic                 busy,
  output logic                 done,
  output logic [BANKS-1:0]     fail,
  output logic                 staging_invert,

  output logic                 bank_active,
  output logic                 bank_enable,
  output logic                 bank_write,
  output logic [7:0]           bank_address
);

  // elements: 0 up (w), 1 up (r, w), 2 up (r, w), 3 down (r, w), 4 down (r, w), 5 down (r)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [1:0] INVERT_SLOT = 2'd1;

  logic       in_gap;
  logic [1:0] gap_count;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_operation;
  logic [1:0] compare_delay;
  logic       invert_previous;

  logic       has_read;
  logic       has_write;
  logic       descending;
  logic       operation_write;
  logic       address_last;
  logic       element_last;
  logic [255:0] expected;

  logic       bank_bist_clock_enable;
  logic       bank_bist_clock;
  logic       busy_next;
  logic       done_next;
  logic       in_gap_next;
  logic [1:0] gap_count_next;
  logic [2:0] element_next;
  logic [7:0] address_next;
  logic       second_operation_next;
  logic [1:0] compare_delay_next;
  logic       invert_previous_next;

  assign has_read = element != 3'd0;
  assign has_write = element != LAST_ELEMENT;
  assign descending = element >= 3'd3;
  assign operation_write = !has_read | second_operation;
  assign address_last = descending ? (address == 8'd0) : (address == 8'd255);
  assign element_last = !(has_read & has_write) | second_operation;

  // engine clock: a start request, the test itself, or reset
  assign bank_bist_clock_enable = start_request | busy | !rst_n;

  txe_clkgate u_bank_bist_clock_gate (
    .clk         (clk),
    .enable      (bank_bist_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_bist_clock)
  );

  // sequencer
  always_comb begin
    busy_next = busy;
    done_next = done;
    in_gap_next = in_gap;
    gap_count_next = gap_count;
    element_next = element;
    address_next = address;
    second_operation_next = second_operation;
    if (!busy) begin
      if (start) begin
        busy_next = 1'b1;
        done_next = 1'b0;
        in_gap_next = 1'b0;
        element_next = 3'd0;
        address_next = 8'd0;
        second_operation_next = 1'b0;
      end
    end else if (in_gap) begin
      gap_count_next = gap_count + 2'd1;
      if (gap_count == 2'd3) begin
        in_gap_next = 1'b0;
        if (element == LAST_ELEMENT) begin
          busy_next = 1'b0;
          done_next = 1'b1;
        end else begin
          element_next = element + 3'd1;
          address_next = (element + 3'd1 >= 3'd3) ? 8'd255 : 8'd0;
        end
      end
    end else if (!element_last) begin
      second_operation_next = 1'b1;
    end else begin
      second_operation_next = 1'b0;
      if (address_last) begin
        in_gap_next = 1'b1;
        gap_count_next = 2'd0;
      end else if (descending) begin
        address_next = address - 8'd1;
      end else begin
        address_next = address + 8'd1;
      end
    end
  end

  always_ff @(posedge bank_bist_clock) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      in_gap <= 1'b0;
      gap_count <= 2'd0;
      element <= 3'd0;
      address <= 8'd0;
      second_operation <= 1'b0;
    end else begin
      busy <= busy_next;
      done <= done_next;
      in_gap <= in_gap_next;
      gap_count <= gap_count_next;
      element <= element_next;
      address <= address_next;
      second_operation <= second_operation_next;
    end
  end

  // bank port
  assign bank_active = busy;
  assign bank_enable = busy & !in_gap;
  assign bank_write = bank_enable & operation_write;
  assign bank_address = address;

  // inversion in the second gap cycle: after the last write edge and the last compare
  assign staging_invert = busy & in_gap & (gap_count == INVERT_SLOT);

  // read data is valid two cycles after the read
  assign compare_delay_next = {compare_delay[0], bank_enable & !operation_write};
  assign invert_previous_next = staging_invert;

  always_ff @(posedge bank_bist_clock) begin
    if (!rst_n) begin
      compare_delay <= 2'd0;
      invert_previous <= 1'b0;
    end else begin
      compare_delay <= compare_delay_next;
      invert_previous <= invert_previous_next;
    end
  end

  // staging register stable for two cycles before every compare
  always @(posedge clk) begin
    if (rst_n && compare_delay[1]) begin
      assert (!invert_previous)
        else $error("bank BIST: compare in the cycle after a staging inversion");
    end
  end

  assign expected = ~staging;

  // the compare is registered beside each bank, the sticky fail bit a cycle later
  for (genvar b = 0; b < BANKS; b++) begin : g_compare
    logic         compare_busy;
    logic [255:0] compared_data;
    logic         mismatch;
    logic         mismatch_seen;
    logic         mismatch_seen_next;
    logic         fail_next;

    // Each comparator isolates its read data with its own copy of busy, kept apart in
    // synthesis. One busy would fan out to all 2,304 data bits along the bank row.
    (* keep *)
    always_ff @(posedge bank_bist_clock) begin
      if (!rst_n) begin
        compare_busy <= 1'b0;
      end else begin
        compare_busy <= busy_next;
      end
    end

    assign compared_data = read_data[256*b +: 256] & {256{compare_busy}};
    assign mismatch = |(compared_data ^ expected);
    assign mismatch_seen_next = compare_delay[1] & mismatch;

    always_ff @(posedge bank_bist_clock) begin
      if (!rst_n) begin
        mismatch_seen <= 1'b0;
      end else begin
        mismatch_seen <= mismatch_seen_next;
      end
    end

    always_comb begin
      if (start && !busy) begin
        fail_next = 1'b0;
      end else if (mismatch_seen) begin
        fail_next = 1'b1;
      end else begin
        fail_next = fail[b];
      end
    end

    always_ff @(posedge bank_bist_clock) begin
      if (!rst_n) begin
        fail[b] <= 1'b0;
      end else begin
        fail[b] <= fail_next;
      end
    end
  end

endmodule
