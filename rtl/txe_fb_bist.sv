// March C- test of both frame buffers in parallel, with all-zero and all-one words. The six
// elements are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and up r0. A read and the
// write after it take one cycle each, and each buffer has its own comparator one cycle behind
// the read. A start is taken only while transmission is disabled and the datapath is idle.
module txe_fb_bist (
  input  logic        clk,
  input  logic        rst_n,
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
    end else if (start && !tx_enable && pipeline_idle && !busy) begin
      running <= 1'b1;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
    end else if (running) begin
      write_phase <= has_read && has_write && !write_phase;
      if (advance && last_address) begin
        element <= element + 3'd1;
        address <= element == 3'd2 || element == 3'd3 ? 7'd127 : 7'd0;
        if (element == 3'(ELEMENTS - 1)) begin
          running <= 1'b0;
        end
      end else if (advance) begin
        address <= descending ? address - 7'd1 : address + 7'd1;
      end
    end
  end

  // comparators
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare <= 1'b0;
      compare_value <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      compare <= read_enable;
      compare_value <= read_value;
      if (start && !tx_enable && pipeline_idle && !busy) begin
        done <= 1'b0;
        fail <= '0;
      end else begin
        if (compare && read_data0 != {64{compare_value}}) begin
          fail[0] <= 1'b1;
        end
        if (compare && read_data1 != {64{compare_value}}) begin
          fail[1] <= 1'b1;
        end
        if (compare && !running) begin
          done <= 1'b1;
        end
      end
    end
  end

  assign busy = running || compare;

endmodule
