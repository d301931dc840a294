// Frame sequencer: two frame buffers alternate by frame. The fill buffer takes the framer's
// words and feeds the encoder; the drain buffer takes the parity words and feeds the mapper.
// The buffers swap once the framer has written the whole frame, the encoder has finished it,
// and the mapper and the parity writer are done with the previous one. The memory BIST takes
// both buffers while it runs.
module txe_fbuf_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // framer writes
  input  logic        frame_write_enable,
  input  logic [6:0]  frame_write_address,
  input  logic [63:0] frame_write_data,
  output logic [5:0]  fill_words,

  // encoder reads
  input  logic        encode_read_enable,
  input  logic [6:0]  encode_read_address,
  output logic [63:0] encode_read_data,
  input  logic        encode_done,

  // parity writes
  input  logic        parity_write_enable,
  input  logic [6:0]  parity_write_address,
  input  logic [63:0] parity_write_data,
  input  logic        parity_busy,

  // mapper reads
  input  logic        map_read_enable,
  input  logic [6:0]  map_read_address,
  output logic [63:0] map_read_data,
  input  logic        frame_mapped,

  // memory BIST
  input  logic        bist_busy,
  input  logic        bist_write_enable,
  input  logic [6:0]  bist_write_address,
  input  logic [63:0] bist_write_data,
  input  logic        bist_read_enable,
  input  logic [6:0]  bist_read_address,
  output logic [63:0] bist_read_data0,
  output logic [63:0] bist_read_data1,

  output logic        swap,
  output logic        drain_busy
);

  localparam logic [5:0] FRAME_WORDS = 6'd51;

  logic        fill_select;
  logic        swap_now;
  logic [1:0]  write_enable;
  logic [6:0]  write_address [2];
  logic [63:0] write_data [2];
  logic [1:0]  read_enable;
  logic [6:0]  read_address [2];
  logic [63:0] read_data [2];

  // swap
  assign swap_now = fill_words == FRAME_WORDS && encode_done && !drain_busy && !parity_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_select <= 1'b0;
      swap <= 1'b0;
      drain_busy <= 1'b0;
      fill_words <= '0;
    end else begin
      swap <= swap_now;
      if (swap_now) begin
        fill_select <= !fill_select;
      end
      if (swap_now) begin
        drain_busy <= 1'b1;
      end else if (frame_mapped) begin
        drain_busy <= 1'b0;
      end
      if (swap_now) begin
        fill_words <= '0;
      end else if (frame_write_enable) begin
        fill_words <= fill_words + 6'd1;
      end
    end
  end

  // port steering: buffer b is the fill buffer when fill_select == b
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic is_fill;

    assign is_fill = fill_select == 1'(b);

    always_comb begin
      if (bist_busy) begin
        write_enable[b] = bist_write_enable;
        write_address[b] = bist_write_address;
        write_data[b] = bist_write_data;
        read_enable[b] = bist_read_enable;
        read_address[b] = bist_read_address;
      end else if (is_fill) begin
        write_enable[b] = frame_write_enable;
        write_address[b] = frame_write_address;
        write_data[b] = frame_write_data;
        read_enable[b] = encode_read_enable;
        read_address[b] = encode_read_address;
      end else begin
        write_enable[b] = parity_write_enable;
        write_address[b] = parity_write_address;
        write_data[b] = parity_write_data;
        read_enable[b] = map_read_enable;
        read_address[b] = map_read_address;
      end
    end
  end

  txe_sram_fb u_buffer0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0])
  );

  txe_sram_fb u_buffer1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1])
  );

  // read data
  assign encode_read_data = fill_select ? read_data[1] : read_data[0];
  assign map_read_data = fill_select ? read_data[0] : read_data[1];
  assign bist_read_data0 = read_data[0];
  assign bist_read_data1 = read_data[1];

endmodule
