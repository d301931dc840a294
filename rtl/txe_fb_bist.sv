// March C- test of both frame buffers in parallel, with all-zero and all-one words. The six
// elements are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and up r0. A read and the
// write after it take one cycle each, and each buffer has its own comparator one cycle behind
// the read. A start is taken only while transmission is disabled and the datapath is idle.
// The engine is clocked only from a start to its last compare.
module txe_fb_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        tx_enable,
  input  logic        pipeline_idle,

  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data0,
  input  logic [63:0] read_data1,

  output logic        busy,
  output logic        done,
  output logic [1:0]  fail
);

  localparam int ELEMENTS = 6;

  logic       running;
  logic [2:0] element;
  logic [6:0] address;
  logic       write_phase;
  logic       has_read;
  logic       has_write;
  logic       descending;
  logic       read_value;
  logic       write_value;
  logic       last_address;
  logic       advance;
  logic       compare;
  logic       compare_value;
  logic       start_taken;

  logic       running_next;
  logic [2:0] element_next;
  logic [6:0] address_next;
  logic       write_phase_next;
  logic       compare_next;
  logic       compare_value_next;
  logic       done_next;
  logic [1:0] fail_next;
  logic       buffer_bist_clock_enable;
  logic       buffer_bist_clock;

  // element table
  always_comb begin
    case (element)
      3'd0: begin
        has_read = 1'b0;
        has_write = 1'b1;
        descending = 1'b0;
        read_value = 1'b0;
        write_value = 1'b0;
      end
      3'd1: begin
        has_read = 1'b1;
        has_write = 1'b1;
        descending = 1'b0;
        read_value = 1'b0;
        write_value = 1'b1;
      end
      3'd2: begin
        has_read = 1'b1;
        has_write = 1'b1;
        descending = 1'b0;
        read_value = 1'b1;
        write_value = 1'b0;
      end
      3'd3: begin
        has_read = 1'b1;
        has_write = 1'b1;
        descending = 1'b1;
        read_value = 1'b0;
        write_value = 1'b1;
      end
      3'd4: begin
        has_read = 1'b1;
        has_write = 1'b1;
        descending = 1'b1;
        read_value = 1'b1;
        write_value = 1'b0;
      end
      default: begin
        has_read = 1'b1;
        has_write = 1'b0;
        descending = 1'b0;
        read_value = 1'b0;
        write_value = 1'b0;
      end
    endcase
  end

  // buffer operations
  assign read_enable = running && has_read && !write_phase;
  assign write_enable = running && has_write && (write_phase || !has_read);
  assign read_address = address;
  assign write_address = address;
  assign write_data = {64{write_value}};

  assign last_address = descending ? address == 7'd0 : address == 7'd127;
  assign advance = running && (write_phase || !has_read || !has_write);

  assign start_taken = start && !tx_enable && pipeline_idle && !busy;

  // engine clock: a start, the test and its last compare, or reset
  assign buffer_bist_clock_enable = start | busy | !rst_n;

  txe_clkgate u_buffer_bist_clock_gate (
    .clk         (clk),
    .enable      (buffer_bist_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (buffer_bist_clock)
  );

  always_comb begin
    running_next = running;
    element_next = element;
    address_next = address;
    write_phase_next = write_phase;
    if (start_taken) begin
      running_next = 1'b1;
      element_next = '0;
      address_next = '0;
      write_phase_next = 1'b0;
    end else if (running) begin
      write_phase_next = has_read && has_write && !write_phase;
      if (advance && last_address) begin
        element_next = element + 3'd1;
        address_next = element == 3'd2 || element == 3'd3 ? 7'd127 : 7'd0;
        if (element == 3'(ELEMENTS - 1)) begin
          running_next = 1'b0;
        end
      end else if (advance) begin
        address_next = descending ? address - 7'd1 : address + 7'd1;
      end
    end
  end

  always_ff @(posedge buffer_bist_clock) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
    end else begin
      running <= running_next;
      element <= element_next;
      address <= address_next;
      write_phase <= write_phase_next;
    end
  end

  // comparators
  assign compare_next = read_enable;
  assign compare_value_next = read_value;

  always_comb begin
    done_next = done;
    fail_next = fail;
    if (start_taken) begin
      done_next = 1'b0;
      fail_next = '0;
    end else begin
      if (compare && read_data0 != {64{compare_value}}) begin
        fail_next[0] = 1'b1;
      end
      if (compare && read_data1 != {64{compare_value}}) begin
        fail_next[1] = 1'b1;
      end
      if (compare && !running) begin
        done_next = 1'b1;
      end
    end
  end

  always_ff @(posedge buffer_bist_clock) begin
    if (!rst_n) begin
      compare <= 1'b0;
      compare_value <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      compare <= compare_next;
      compare_value <= compare_value_next;
      done <= done_next;
      fail <= fail_next;
    end
  end

  assign busy = running || compare;

endmodule
