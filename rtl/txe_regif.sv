// Register port: a four-phase request on clk_reg carried to clk_core and acknowledged back.
// The clk_reg side holds the access in registers and raises a request level, which clk_core
// synchronises before it copies the held access and runs it against the register map.
// The clk_core side raises its acknowledge level with the read data held beside it; clk_reg
// synchronises it, copies the read data to reg_rdata and raises reg_ack until reg_req drops.
// DAC_TEST lives on this clk_reg side, written at the acknowledge edge, and a transfer copy
// of it is handed to clk_dac by a toggle whose taken value comes back through a synchroniser.
// The access copy and the read data on clk_core are clocked only when they load.
module txe_regif (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,

  output logic [3:0]  test_transfer_force,
  output logic [9:0]  test_transfer_level,
  output logic        test_transfer_toggle,
  input  logic        test_taken_toggle
);

  localparam logic [9:0] ADDRESS_DAC_TEST = 10'h00C;

  // clk_reg side
  logic        request_level;
  logic        hold_write;
  logic [9:0]  hold_address;
  logic [31:0] hold_write_data;
  logic        acknowledge;
  logic        core_acknowledge_sync;

  // DAC_TEST on clk_reg
  logic        test_select;
  logic        test_write;
  logic [3:0]  test_force;
  logic [9:0]  test_level;
  logic [3:0]  test_force_next;
  logic [9:0]  test_level_next;
  logic [31:0] test_read_data;
  logic        test_taken_sync;
  logic        test_pending;

  // clk_core side
  logic        request_sync;
  logic        core_busy;
  logic        core_acknowledge;
  logic        core_write;
  logic [9:0]  core_address;
  logic [31:0] core_write_data;
  logic [31:0] core_read_data;
  logic        access_take;
  logic        access_complete;
  logic        core_write_next;
  logic [9:0]  core_address_next;
  logic [31:0] core_write_data_next;
  logic [31:0] core_read_data_next;
  logic        access_copy_clock_enable;
  logic        access_copy_clock;
  logic        read_data_clock_enable;
  logic        read_data_clock;

  txe_sync u_acknowledge_sync (
    .clk      (clk_reg),
    .data_in  (core_acknowledge),
    .data_out (core_acknowledge_sync)
  );

  // request, hold, acknowledge on clk_reg
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      request_level <= 1'b0;
      hold_write <= 1'b0;
      hold_address <= 10'd0;
      hold_write_data <= 32'd0;
      acknowledge <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (!request_level) begin
      if (reg_req && !core_acknowledge_sync) begin
        request_level <= 1'b1;
        hold_write <= reg_we;
        hold_address <= reg_addr[11:2];
        hold_write_data <= reg_wdata;
      end
    end else if (!acknowledge) begin
      if (core_acknowledge_sync) begin
        acknowledge <= 1'b1;
        reg_rdata <= test_select ? test_read_data : core_read_data;
      end
    end else if (!reg_req) begin
      request_level <= 1'b0;
      acknowledge <= 1'b0;
    end
  end

  // no acknowledge in a reset cycle
  assign reg_ack = acknowledge & rst_reg_n;

  // DAC_TEST, written at the acknowledge edge
  assign test_select = hold_address == ADDRESS_DAC_TEST;
  assign test_write = request_level & !acknowledge & core_acknowledge_sync & hold_write & test_select;
  assign test_read_data = {6'd0, test_level, 12'd0, test_force};

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      test_force <= 4'd0;
      test_level <= 10'd0;
    end else if (test_write) begin
      test_force <= hold_write_data[3:0];
      test_level <= hold_write_data[25:16];
    end
  end

  // Transfer copy to clk_dac. It changes only while no transfer is pending, so clk_dac
  // never copies it mid-change, even when clk_dac stops and restarts.
  assign test_force_next = test_write ? hold_write_data[3:0] : test_force;
  assign test_level_next = test_write ? hold_write_data[25:16] : test_level;
  assign test_pending = test_taken_sync != test_transfer_toggle;

  txe_sync u_test_taken_sync (
    .clk      (clk_reg),
    .data_in  (test_taken_toggle),
    .data_out (test_taken_sync)
  );

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      test_transfer_force <= 4'd0;
      test_transfer_level <= 10'd0;
      test_transfer_toggle <= 1'b0;
    end else if (!test_pending && {test_force_next, test_level_next} != {test_transfer_force, test_transfer_level}) begin
      test_transfer_force <= test_force_next;
      test_transfer_level <= test_level_next;
      test_transfer_toggle <= !test_transfer_toggle;
    end
  end

  txe_sync u_request_sync (
    .clk      (clk_core),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  // copy of the held access, run, acknowledge on clk_core
  assign access_take = !core_busy & !core_acknowledge & request_sync;
  assign access_complete = core_busy & access_done;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_busy <= 1'b0;
      core_acknowledge <= 1'b0;
    end else if (core_busy) begin
      if (access_done) begin
        core_busy <= 1'b0;
        core_acknowledge <= 1'b1;
      end
    end else if (core_acknowledge) begin
      if (!request_sync) begin
        core_acknowledge <= 1'b0;
      end
    end else if (request_sync) begin
      core_busy <= 1'b1;
    end
  end

  // access copy
  assign core_write_next = access_take ? hold_write : core_write;
  assign core_address_next = access_take ? hold_address : core_address;
  assign core_write_data_next = access_take ? hold_write_data : core_write_data;
  assign access_copy_clock_enable = access_take | !rst_core_n;

  txe_clkgate u_access_copy_clock_gate (
    .clk         (clk_core),
    .enable      (access_copy_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (access_copy_clock)
  );

  always_ff @(posedge access_copy_clock) begin
    if (!rst_core_n) begin
      core_write <= 1'b0;
      core_address <= 10'd0;
      core_write_data <= 32'd0;
    end else begin
      core_write <= core_write_next;
      core_address <= core_address_next;
      core_write_data <= core_write_data_next;
    end
  end

  // read data, held beside the acknowledge
  assign core_read_data_next = access_complete ? access_read_data : core_read_data;
  assign read_data_clock_enable = access_complete | !rst_core_n;

  txe_clkgate u_read_data_clock_gate (
    .clk         (clk_core),
    .enable      (read_data_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    if (!rst_core_n) begin
      core_read_data <= 32'd0;
    end else begin
      core_read_data <= core_read_data_next;
    end
  end

  assign access_valid = core_busy;
  assign access_write = core_write;
  assign access_address = core_address;
  assign access_write_data = core_write_data;

endmodule
