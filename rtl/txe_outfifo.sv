// Output FIFO from clk_core to clk_dac: 16 words of 40 level bits and an epoch bit, storage on
// clk_core and Gray pointers synchronised each way. The read side waits for 8 fresh words (or
// for the drained transmitter), streams one word per clk_dac cycle, and on running empty counts
// an underflow if the transmitter is enabled and restarts by toggling its epoch. The write side
// pulses precoder_clear when it sees the new epoch and tags the words after it with it, while
// the read side drops head words of the old epoch. A TX-domain reset sends a flush request, on
// which the read side drops every word it holds and restarts, and flush_busy stays high until
// the acknowledge and the new epoch are back. Each storage entry has its own clock gate, on
// while the write pointer points at it.
module txe_outfifo (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_tx_n,
  input  logic        scan_en,
  input  logic        clk_dac,
  input  logic        rst_dac_n,

  input  logic        push,
  input  logic [39:0] push_data,
  input  logic        tx_enable,
  input  logic        tx_busy,
  output logic        full,
  output logic        flush_busy,
  output logic        precoder_clear,
  output logic        underflow,
  output logic        idle,

  output logic        read_valid,
  output logic [39:0] read_data
);

  localparam int START_LEVEL = 8;
  localparam int FULL_LEVEL = 15;
  localparam int FLUSH_DELAY = 3;

  function automatic logic [4:0] gray_of(input logic [4:0] binary);
    gray_of = binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] binary_of(input logic [4:0] gray);
    binary_of[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary_of[i] = binary_of[i+1] ^ gray[i];
    end
  endfunction

  // clk_core side
  logic [15:0][40:0]      storage;
  logic [15:0][40:0]      storage_next;
  logic [4:0]             write_binary;
  logic [4:0]             write_gray;
  logic [4:0]             read_gray_sync;
  logic [4:0]             read_binary_sync;
  logic                   write_enable;
  logic [4:0]             write_binary_next;
  logic [4:0]             words_next;
  logic                   write_epoch;
  logic                   read_epoch_sync;
  logic                   epoch_change;
  logic                   tx_reset_previous_n;
  logic [FLUSH_DELAY-1:0] flush_delay;
  logic                   flush_request;
  logic                   flush_acknowledge_sync;
  logic                   underflow_toggle_sync;
  logic                   underflow_seen;
  logic                   streaming_sync;
  logic                   drain;

  // clk_dac side
  logic [4:0]             write_gray_sync;
  logic [4:0]             write_binary_sync;
  logic [4:0]             read_binary;
  logic [4:0]             read_gray;
  logic [4:0]             read_binary_next;
  logic [4:0]             words_held;
  logic [40:0]            head;
  logic                   head_fresh;
  logic                   head_stale;
  logic                   streaming;
  logic                   read_epoch;
  logic                   tx_enable_sync;
  logic                   drain_sync;
  logic                   flush_request_sync;
  logic                   flush_taken;
  logic [1:0]             flush_taken_delay;
  logic                   flush_acknowledge;
  logic                   underflow_toggle;
  logic                   flush_now;
  logic                   stream_start;
  logic                   stream_end;

  // write: nothing is taken while the TX domain is in reset
  assign write_enable = push & rst_tx_n;
  assign write_binary_next = write_binary + {4'd0, write_enable};
  assign read_binary_sync = binary_of(read_gray_sync);
  assign words_next = write_binary_next - read_binary_sync;

  // storage, one gate an entry on the write pointer
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic fifo_entry_clock_enable;
    logic fifo_entry_clock;

    assign storage_next[i] = (write_enable && write_binary[3:0] == 4'(i)) ? {write_epoch, push_data} : storage[i];
    assign fifo_entry_clock_enable = write_binary[3:0] == 4'(i);

    txe_clkgate u_fifo_entry_clock_gate (
      .clk         (clk_core),
      .enable      (fifo_entry_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (fifo_entry_clock)
    );

    always_ff @(posedge fifo_entry_clock) begin
      storage[i] <= storage_next[i];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_binary <= 5'd0;
      write_gray <= 5'd0;
      full <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= gray_of(write_binary_next);
      full <= words_next >= 5'(FULL_LEVEL);
    end
  end

  txe_sync #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk      (clk_core),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  // epoch: precoder_clear first, the new tag one cycle later
  txe_sync u_read_epoch_sync (
    .clk      (clk_core),
    .data_in  (read_epoch),
    .data_out (read_epoch_sync)
  );

  assign epoch_change = (read_epoch_sync != write_epoch) & !precoder_clear;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_epoch <= 1'b0;
      precoder_clear <= 1'b0;
    end else begin
      precoder_clear <= epoch_change;
      if (precoder_clear) begin
        write_epoch <= !write_epoch;
      end
    end
  end

  // flush request on TX-domain reset, sent after the last word's pointer
  txe_sync u_flush_acknowledge_sync (
    .clk      (clk_core),
    .data_in  (flush_acknowledge),
    .data_out (flush_acknowledge_sync)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tx_reset_previous_n <= 1'b0;
      flush_delay <= '0;
      flush_request <= 1'b0;
      flush_busy <= 1'b0;
    end else begin
      tx_reset_previous_n <= rst_tx_n;
      flush_delay <= {flush_delay[FLUSH_DELAY-2:0], tx_reset_previous_n & !rst_tx_n};
      if (flush_delay[FLUSH_DELAY-1]) begin
        flush_request <= !flush_request;
      end
      if (tx_reset_previous_n && !rst_tx_n) begin
        flush_busy <= 1'b1;
      end else if (flush_delay == '0 && flush_acknowledge_sync == flush_request && read_epoch_sync == write_epoch && !precoder_clear) begin
        flush_busy <= 1'b0;
      end
    end
  end

  // underflow event
  txe_sync u_underflow_sync (
    .clk      (clk_core),
    .data_in  (underflow_toggle),
    .data_out (underflow_toggle_sync)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      underflow_seen <= 1'b0;
    end else begin
      underflow_seen <= underflow_toggle_sync;
    end
  end

  assign underflow = underflow_toggle_sync != underflow_seen;

  // idle: empty, read side waiting, no restart or flush in progress
  txe_sync u_streaming_sync (
    .clk      (clk_core),
    .data_in  (streaming),
    .data_out (streaming_sync)
  );

  assign idle = (write_binary == read_binary_sync) & !streaming_sync & !flush_busy & (read_epoch_sync == write_epoch) & !precoder_clear;

  // drained: transmitter disabled and empty
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      drain <= 1'b0;
    end else begin
      drain <= !tx_enable & !tx_busy;
    end
  end

  // clk_dac side
  txe_sync #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clk      (clk_dac),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  txe_sync u_tx_enable_sync (
    .clk      (clk_dac),
    .data_in  (tx_enable),
    .data_out (tx_enable_sync)
  );

  txe_sync u_drain_sync (
    .clk      (clk_dac),
    .data_in  (drain),
    .data_out (drain_sync)
  );

  txe_sync u_flush_request_sync (
    .clk      (clk_dac),
    .data_in  (flush_request),
    .data_out (flush_request_sync)
  );

  // head word, qualified by the synchronised write pointer
  assign write_binary_sync = binary_of(write_gray_sync);
  assign words_held = write_binary_sync - read_binary;
  assign head = storage[read_binary[3:0]];
  assign head_fresh = (words_held != 5'd0) & (head[40] == read_epoch);
  assign head_stale = (words_held != 5'd0) & (head[40] != read_epoch);

  assign flush_now = flush_request_sync != flush_taken;
  assign stream_start = !streaming & head_fresh & ((words_held >= 5'(START_LEVEL)) | drain_sync);
  assign stream_end = streaming & (words_held == 5'd0);
  assign read_valid = streaming & head_fresh & !flush_now;
  assign read_data = head[39:0];

  always_comb begin
    if (flush_now) begin
      read_binary_next = write_binary_sync;
    end else if (read_valid || head_stale) begin
      read_binary_next = read_binary + 5'd1;
    end else begin
      read_binary_next = read_binary;
    end
  end

  always_ff @(posedge clk_dac) begin
    if (!rst_dac_n) begin
      read_binary <= 5'd0;
      read_gray <= 5'd0;
      streaming <= 1'b0;
      read_epoch <= 1'b0;
      underflow_toggle <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= gray_of(read_binary_next);
      if (flush_now || stream_end) begin
        streaming <= 1'b0;
        read_epoch <= !read_epoch;
      end else if (stream_start) begin
        streaming <= 1'b1;
      end
      if (!flush_now && stream_end && tx_enable_sync) begin
        underflow_toggle <= !underflow_toggle;
      end
    end
  end

  // flush acknowledge, three cycles after the epoch so that it is never seen first
  always_ff @(posedge clk_dac) begin
    if (!rst_dac_n) begin
      flush_taken <= 1'b0;
      flush_taken_delay <= 2'd0;
      flush_acknowledge <= 1'b0;
    end else begin
      flush_taken <= flush_request_sync;
      flush_taken_delay <= {flush_taken_delay[0], flush_taken};
      flush_acknowledge <= flush_taken_delay[1];
    end
  end

  // at most 16 words
  always @(posedge clk_core) begin
    if (rst_core_n && write_enable) begin
      assert (write_binary - read_binary_sync != 5'd16)
        else $error("output FIFO written while full");
    end
  end

endmodule
