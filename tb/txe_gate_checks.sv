// Clock gate checks, bound into the RTL modules that hold the gates

// One register, or one SRAM port, behind a clock gate. At every rising edge of the ungated
// clock the gate's enable must be 1 if the register's next value differs from its value, and
// in every cycle of the register's synchronous reset. The always block samples before the
// nonblocking updates of that edge. Narrower registers are zero-extended on the ports.
module txe_gate_check #(
  parameter string MODULE = "",
  parameter string GATE = "",
  parameter string REGISTER = "",
  parameter int WIDTH = 1024
) (
  input logic             clk,
  input logic             enable,
  input logic             reset,
  input logic [WIDTH-1:0] value,
  input logic [WIDTH-1:0] next_value
);

  // A bind to a module that the design lacks is dropped without a message, so every checker
  // reports itself once and gate_checks.mk counts the reports.
  initial begin
    $display("GATE CHECK bound %s %s %s in %m", MODULE, GATE, REGISTER);
  end

  always @(posedge clk) begin
    if (reset) begin
      assert (enable)
        else $error("%s in %s is off in a reset cycle of %s", GATE, MODULE, REGISTER);
    end
    if (next_value != value) begin
      assert (enable)
        else $error("%s in %s is off at an edge where %s changes", GATE, MODULE, REGISTER);
    end
  end

endmodule

// The coefficient gates follow TAPS, and the binds below cover TAPS = 6
module txe_gate_count #(
  parameter string MODULE = "",
  parameter string GATE = "",
  parameter int CHECKED = 0,
  parameter int GATES = 0
) ();

  initial begin
    assert (GATES == CHECKED)
      else $error("%s in %s: %0d gates, of which %0d are checked", GATE, MODULE, GATES, CHECKED);
  end

endmodule

// Frame buffer ports, on during the TX-domain reset as well
bind txe_sram_fb txe_gate_check #(.MODULE("txe_sram_fb"), .GATE("u_read_port_clock_gate"), .REGISTER("u_macro.rdata_out"))
  u_gate_check_read_port (.clk(clk), .enable(read_port_clock_enable), .reset(!rst_n), .value(1'b0), .next_value(read_enable));
bind txe_sram_fb txe_gate_check #(.MODULE("txe_sram_fb"), .GATE("u_write_port_clock_gate"), .REGISTER("u_macro.memory"))
  u_gate_check_write_port (.clk(clk), .enable(write_port_clock_enable), .reset(!rst_n), .value(1'b0), .next_value(write_enable));

// Output FIFO storage, one gate an entry
bind txe_outfifo txe_gate_check #(.MODULE("txe_outfifo"), .GATE("g_entry[0].u_fifo_entry_clock_gate"), .REGISTER("storage[0]"))
  u_gate_check_fifo_entry_0 (.clk(clk_core), .enable(g_entry[0].fifo_entry_clock_enable), .reset(1'b0), .value(storage[0]), .next_value(storage_next[0]));
bind txe_outfifo txe_gate_check #(.MODULE("txe_outfifo"), .GATE("g_entry[1].u_fifo_entry_clock_gate"), .REGISTER("storage[1]"))
  u_gate_check_fifo_entry_1 (.clk(clk_core), .enable(g_entry[1].fifo_entry_clock_enable), .reset(1'b0), .value(storage[1]), .next_value(storage_next[1]));
bind txe_outfifo txe_gate_check #(.MODULE("txe_outfifo"), .GATE("g_entry[2].u_fifo_entry_clock_gate"), .REGISTER("storage[2]"))
  u_gate_check_fifo_entry_2 (.clk(clk_core), .enable(g_entry[2].fifo_entry_clock_enable), .reset(1'b0), .value(storage[2]), .next_value(storage_next[2]));
bind txe_outfifo txe_gate_check #(.MODULE("txe_outfifo"), .GATE("g_entry[3].u_fifo_entry_clock_gate"), .REGISTER("storage[3]"))
  u_gate_check_fifo_entry_3 (.clk(clk_core), .enable(g_entry[3].fifo_entry_clock_enable), .reset(1'b0), .value(storage[3]), .next_value(storage_next[3]));
bind txe_outfifo txe_gate_check #(.MODULE("txe_outfifo"), .GATE("g_entry[4].u_fifo_entry_clock_gate"), .REGISTER("storage[4]"))
  u_gate_check_fifo_entry_4 (.clk(clk_core), .enable(g_entry[4].fifo_entry_clock_enable), .reset(1'b0), .value(storage[4]), .next_value(storage_next[4]));
bind txe_outfifo txe_gate_check #(.MODULE("txe_outfifo"), .GATE("g_entry[5].u_fifo_entry_clock_gate"), .REGISTER("storage[5]"))
  u_gate_check_fifo_entry_5 (.clk(clk_core), .enable(g_entry[5].fifo_entry_clock_enable), .reset(1'b0), .value(storage[5]), .next_value(storage_next[5]));
bind txe_outfifo txe_gate_check #(.MODULE("txe_outfifo"), .GATE("g_entry[6].u_fifo_entry_clock_gate"), .REGISTER("storage[6]"))
  u_gate_check_fifo_entry_6 (.clk(clk_core), .enable(g_entry[6].fifo_entry_clock_enable), .reset(1'b0), .value(storage[6]), .next_value(storage_next[6]));
bind txe_outfifo txe_gate_check #(.MODULE("txe_outfifo"), .GATE("g_entry[7].u_fifo_entry_clock_gate"), .REGISTER("storage[7]"))
  u_gate_check_fifo_entry_7 (.clk(clk_core), .enable(g_entry[7].fifo_entry_clock_enable), .reset(1'b0), .value(storage[7]), .next_value(storage_next[7]));
bind txe_outfifo txe_gate_check #(.MODULE("txe_outfifo"), .GATE("g_entry[8].u_fifo_entry_clock_gate"), .REGISTER("storage[8]"))
  u_gate_check_fifo_entry_8 (.clk(clk_core), .enable(g_entry[8].fifo_entry_clock_enable), .reset(1'b0), .value(storage[8]), .next_value(storage_next[8]));
bind txe_outfifo txe_gate_check #(.MODULE("txe_outfifo"), .GATE("g_entry[9].u_fifo_entry_clock_gate"), .REGISTER("storage[9]"))
  u_gate_check_fifo_entry_9 (.clk(clk_core), .enable(g_entry[9].fifo_entry_clock_enable), .reset(1'b0), .value(storage[9]), .next_value(storage_next[9]));
bind txe_outfifo txe_gate_check #(.MODULE("txe_outfifo"), .GATE("g_entry[10].u_fifo_entry_clock_gate"), .REGISTER("storage[10]"))
  u_gate_check_fifo_entry_10 (.clk(clk_core), .enable(g_entry[10].fifo_entry_clock_enable), .reset(1'b0), .value(storage[10]), .next_value(storage_next[10]));
bind txe_outfifo txe_gate_check #(.MODULE("txe_outfifo"), .GATE("g_entry[11].u_fifo_entry_clock_gate"), .REGISTER("storage[11]"))
  u_gate_check_fifo_entry_11 (.clk(clk_core), .enable(g_entry[11].fifo_entry_clock_enable), .reset(1'b0), .value(storage[11]), .next_value(storage_next[11]));
bind txe_outfifo txe_gate_check #(.MODULE("txe_outfifo"), .GATE("g_entry[12].u_fifo_entry_clock_gate"), .REGISTER("storage[12]"))
  u_gate_check_fifo_entry_12 (.clk(clk_core), .enable(g_entry[12].fifo_entry_clock_enable), .reset(1'b0), .value(storage[12]), .next_value(storage_next[12]));
bind txe_outfifo txe_gate_check #(.MODULE("txe_outfifo"), .GATE("g_entry[13].u_fifo_entry_clock_gate"), .REGISTER("storage[13]"))
  u_gate_check_fifo_entry_13 (.clk(clk_core), .enable(g_entry[13].fifo_entry_clock_enable), .reset(1'b0), .value(storage[13]), .next_value(storage_next[13]));
bind txe_outfifo txe_gate_check #(.MODULE("txe_outfifo"), .GATE("g_entry[14].u_fifo_entry_clock_gate"), .REGISTER("storage[14]"))
  u_gate_check_fifo_entry_14 (.clk(clk_core), .enable(g_entry[14].fifo_entry_clock_enable), .reset(1'b0), .value(storage[14]), .next_value(storage_next[14]));
bind txe_outfifo txe_gate_check #(.MODULE("txe_outfifo"), .GATE("g_entry[15].u_fifo_entry_clock_gate"), .REGISTER("storage[15]"))
  u_gate_check_fifo_entry_15 (.clk(clk_core), .enable(g_entry[15].fifo_entry_clock_enable), .reset(1'b0), .value(storage[15]), .next_value(storage_next[15]));

// Coefficients, one gate a coefficient
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_coefficient[0].u_coefficient_clock_gate"), .REGISTER("coefficient[0+:12]"))
  u_gate_check_coefficient_0 (.clk(clk), .enable(g_coefficient[0].coefficient_clock_enable), .reset(!rst_n), .value(coefficient[0 +: 12]), .next_value(coefficient_next[0 +: 12]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_coefficient[1].u_coefficient_clock_gate"), .REGISTER("coefficient[12+:12]"))
  u_gate_check_coefficient_1 (.clk(clk), .enable(g_coefficient[1].coefficient_clock_enable), .reset(!rst_n), .value(coefficient[12 +: 12]), .next_value(coefficient_next[12 +: 12]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_coefficient[2].u_coefficient_clock_gate"), .REGISTER("coefficient[24+:12]"))
  u_gate_check_coefficient_2 (.clk(clk), .enable(g_coefficient[2].coefficient_clock_enable), .reset(!rst_n), .value(coefficient[24 +: 12]), .next_value(coefficient_next[24 +: 12]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_coefficient[3].u_coefficient_clock_gate"), .REGISTER("coefficient[36+:12]"))
  u_gate_check_coefficient_3 (.clk(clk), .enable(g_coefficient[3].coefficient_clock_enable), .reset(!rst_n), .value(coefficient[36 +: 12]), .next_value(coefficient_next[36 +: 12]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_coefficient[4].u_coefficient_clock_gate"), .REGISTER("coefficient[48+:12]"))
  u_gate_check_coefficient_4 (.clk(clk), .enable(g_coefficient[4].coefficient_clock_enable), .reset(!rst_n), .value(coefficient[48 +: 12]), .next_value(coefficient_next[48 +: 12]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_coefficient[5].u_coefficient_clock_gate"), .REGISTER("coefficient[60+:12]"))
  u_gate_check_coefficient_5 (.clk(clk), .enable(g_coefficient[5].coefficient_clock_enable), .reset(!rst_n), .value(coefficient[60 +: 12]), .next_value(coefficient_next[60 +: 12]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_coefficient[6].u_coefficient_clock_gate"), .REGISTER("coefficient[72+:12]"))
  u_gate_check_coefficient_6 (.clk(clk), .enable(g_coefficient[6].coefficient_clock_enable), .reset(!rst_n), .value(coefficient[72 +: 12]), .next_value(coefficient_next[72 +: 12]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_coefficient[7].u_coefficient_clock_gate"), .REGISTER("coefficient[84+:12]"))
  u_gate_check_coefficient_7 (.clk(clk), .enable(g_coefficient[7].coefficient_clock_enable), .reset(!rst_n), .value(coefficient[84 +: 12]), .next_value(coefficient_next[84 +: 12]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_coefficient[8].u_coefficient_clock_gate"), .REGISTER("coefficient[96+:12]"))
  u_gate_check_coefficient_8 (.clk(clk), .enable(g_coefficient[8].coefficient_clock_enable), .reset(!rst_n), .value(coefficient[96 +: 12]), .next_value(coefficient_next[96 +: 12]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_coefficient[9].u_coefficient_clock_gate"), .REGISTER("coefficient[108+:12]"))
  u_gate_check_coefficient_9 (.clk(clk), .enable(g_coefficient[9].coefficient_clock_enable), .reset(!rst_n), .value(coefficient[108 +: 12]), .next_value(coefficient_next[108 +: 12]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_coefficient[10].u_coefficient_clock_gate"), .REGISTER("coefficient[120+:12]"))
  u_gate_check_coefficient_10 (.clk(clk), .enable(g_coefficient[10].coefficient_clock_enable), .reset(!rst_n), .value(coefficient[120 +: 12]), .next_value(coefficient_next[120 +: 12]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_coefficient[11].u_coefficient_clock_gate"), .REGISTER("coefficient[132+:12]"))
  u_gate_check_coefficient_11 (.clk(clk), .enable(g_coefficient[11].coefficient_clock_enable), .reset(!rst_n), .value(coefficient[132 +: 12]), .next_value(coefficient_next[132 +: 12]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_coefficient[12].u_coefficient_clock_gate"), .REGISTER("coefficient[144+:12]"))
  u_gate_check_coefficient_12 (.clk(clk), .enable(g_coefficient[12].coefficient_clock_enable), .reset(!rst_n), .value(coefficient[144 +: 12]), .next_value(coefficient_next[144 +: 12]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_coefficient[13].u_coefficient_clock_gate"), .REGISTER("coefficient[156+:12]"))
  u_gate_check_coefficient_13 (.clk(clk), .enable(g_coefficient[13].coefficient_clock_enable), .reset(!rst_n), .value(coefficient[156 +: 12]), .next_value(coefficient_next[156 +: 12]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_coefficient[14].u_coefficient_clock_gate"), .REGISTER("coefficient[168+:12]"))
  u_gate_check_coefficient_14 (.clk(clk), .enable(g_coefficient[14].coefficient_clock_enable), .reset(!rst_n), .value(coefficient[168 +: 12]), .next_value(coefficient_next[168 +: 12]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_coefficient[15].u_coefficient_clock_gate"), .REGISTER("coefficient[180+:12]"))
  u_gate_check_coefficient_15 (.clk(clk), .enable(g_coefficient[15].coefficient_clock_enable), .reset(!rst_n), .value(coefficient[180 +: 12]), .next_value(coefficient_next[180 +: 12]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_coefficient[16].u_coefficient_clock_gate"), .REGISTER("coefficient[192+:12]"))
  u_gate_check_coefficient_16 (.clk(clk), .enable(g_coefficient[16].coefficient_clock_enable), .reset(!rst_n), .value(coefficient[192 +: 12]), .next_value(coefficient_next[192 +: 12]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_coefficient[17].u_coefficient_clock_gate"), .REGISTER("coefficient[204+:12]"))
  u_gate_check_coefficient_17 (.clk(clk), .enable(g_coefficient[17].coefficient_clock_enable), .reset(!rst_n), .value(coefficient[204 +: 12]), .next_value(coefficient_next[204 +: 12]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_coefficient[18].u_coefficient_clock_gate"), .REGISTER("coefficient[216+:12]"))
  u_gate_check_coefficient_18 (.clk(clk), .enable(g_coefficient[18].coefficient_clock_enable), .reset(!rst_n), .value(coefficient[216 +: 12]), .next_value(coefficient_next[216 +: 12]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_coefficient[19].u_coefficient_clock_gate"), .REGISTER("coefficient[228+:12]"))
  u_gate_check_coefficient_19 (.clk(clk), .enable(g_coefficient[19].coefficient_clock_enable), .reset(!rst_n), .value(coefficient[228 +: 12]), .next_value(coefficient_next[228 +: 12]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_coefficient[20].u_coefficient_clock_gate"), .REGISTER("coefficient[240+:12]"))
  u_gate_check_coefficient_20 (.clk(clk), .enable(g_coefficient[20].coefficient_clock_enable), .reset(!rst_n), .value(coefficient[240 +: 12]), .next_value(coefficient_next[240 +: 12]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_coefficient[21].u_coefficient_clock_gate"), .REGISTER("coefficient[252+:12]"))
  u_gate_check_coefficient_21 (.clk(clk), .enable(g_coefficient[21].coefficient_clock_enable), .reset(!rst_n), .value(coefficient[252 +: 12]), .next_value(coefficient_next[252 +: 12]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_coefficient[22].u_coefficient_clock_gate"), .REGISTER("coefficient[264+:12]"))
  u_gate_check_coefficient_22 (.clk(clk), .enable(g_coefficient[22].coefficient_clock_enable), .reset(!rst_n), .value(coefficient[264 +: 12]), .next_value(coefficient_next[264 +: 12]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_coefficient[23].u_coefficient_clock_gate"), .REGISTER("coefficient[276+:12]"))
  u_gate_check_coefficient_23 (.clk(clk), .enable(g_coefficient[23].coefficient_clock_enable), .reset(!rst_n), .value(coefficient[276 +: 12]), .next_value(coefficient_next[276 +: 12]));
bind txe_csr txe_gate_count #(.MODULE("txe_csr"), .GATE("g_coefficient[*].u_coefficient_clock_gate"), .CHECKED(24), .GATES(4*TAPS))
  u_gate_count_coefficient ();

// Staging register, one gate a word
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_staging_word[0].u_staging_word_clock_gate"), .REGISTER("staging[0+:32]"))
  u_gate_check_staging_word_0 (.clk(clk), .enable(g_staging_word[0].staging_word_clock_enable), .reset(!rst_n), .value(staging[0 +: 32]), .next_value(staging_next[0 +: 32]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_staging_word[1].u_staging_word_clock_gate"), .REGISTER("staging[32+:32]"))
  u_gate_check_staging_word_1 (.clk(clk), .enable(g_staging_word[1].staging_word_clock_enable), .reset(!rst_n), .value(staging[32 +: 32]), .next_value(staging_next[32 +: 32]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_staging_word[2].u_staging_word_clock_gate"), .REGISTER("staging[64+:32]"))
  u_gate_check_staging_word_2 (.clk(clk), .enable(g_staging_word[2].staging_word_clock_enable), .reset(!rst_n), .value(staging[64 +: 32]), .next_value(staging_next[64 +: 32]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_staging_word[3].u_staging_word_clock_gate"), .REGISTER("staging[96+:32]"))
  u_gate_check_staging_word_3 (.clk(clk), .enable(g_staging_word[3].staging_word_clock_enable), .reset(!rst_n), .value(staging[96 +: 32]), .next_value(staging_next[96 +: 32]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_staging_word[4].u_staging_word_clock_gate"), .REGISTER("staging[128+:32]"))
  u_gate_check_staging_word_4 (.clk(clk), .enable(g_staging_word[4].staging_word_clock_enable), .reset(!rst_n), .value(staging[128 +: 32]), .next_value(staging_next[128 +: 32]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_staging_word[5].u_staging_word_clock_gate"), .REGISTER("staging[160+:32]"))
  u_gate_check_staging_word_5 (.clk(clk), .enable(g_staging_word[5].staging_word_clock_enable), .reset(!rst_n), .value(staging[160 +: 32]), .next_value(staging_next[160 +: 32]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_staging_word[6].u_staging_word_clock_gate"), .REGISTER("staging[192+:32]"))
  u_gate_check_staging_word_6 (.clk(clk), .enable(g_staging_word[6].staging_word_clock_enable), .reset(!rst_n), .value(staging[192 +: 32]), .next_value(staging_next[192 +: 32]));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("g_staging_word[7].u_staging_word_clock_gate"), .REGISTER("staging[224+:32]"))
  u_gate_check_staging_word_7 (.clk(clk), .enable(g_staging_word[7].staging_word_clock_enable), .reset(!rst_n), .value(staging[224 +: 32]), .next_value(staging_next[224 +: 32]));

// CSR read registers
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("u_status_read_clock_gate"), .REGISTER("status_read"))
  u_gate_check_status_read (.clk(clk), .enable(status_read_clock_enable), .reset(!rst_n), .value(status_read), .next_value(status_read_next));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("u_status_read_clock_gate"), .REGISTER("read_from_stage"))
  u_gate_check_read_from_stage (.clk(clk), .enable(status_read_clock_enable), .reset(!rst_n), .value(read_from_stage), .next_value(read_from_stage_next));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("u_status_read_clock_gate"), .REGISTER("read_from_coef"))
  u_gate_check_read_from_coef (.clk(clk), .enable(status_read_clock_enable), .reset(!rst_n), .value(read_from_coef), .next_value(read_from_coef_next));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("u_stage_read_clock_gate"), .REGISTER("stage_read"))
  u_gate_check_stage_read (.clk(clk), .enable(stage_read_clock_enable), .reset(!rst_n), .value(stage_read), .next_value(stage_read_next));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("u_coefficient_pair_clock_gate"), .REGISTER("coef_pair_held"))
  u_gate_check_coef_pair_held (.clk(clk), .enable(coefficient_pair_clock_enable), .reset(!rst_n), .value(coef_pair_held), .next_value(coef_pair_held_next));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("u_coefficient_pair_clock_gate"), .REGISTER("coef_by_pair_held"))
  u_gate_check_coef_by_pair_held (.clk(clk), .enable(coefficient_pair_clock_enable), .reset(!rst_n), .value(coef_by_pair_held), .next_value(coef_by_pair_held_next));
bind txe_csr txe_gate_check #(.MODULE("txe_csr"), .GATE("u_coefficient_read_clock_gate"), .REGISTER("coef_read_held"))
  u_gate_check_coef_read_held (.clk(clk), .enable(coefficient_read_clock_enable), .reset(!rst_n), .value(coef_read_held), .next_value(coef_read_held_next));

// Register port, clk_core side
bind txe_regif txe_gate_check #(.MODULE("txe_regif"), .GATE("u_access_copy_clock_gate"), .REGISTER("core_write"))
  u_gate_check_core_write (.clk(clk_core), .enable(access_copy_clock_enable), .reset(!rst_core_n), .value(core_write), .next_value(core_write_next));
bind txe_regif txe_gate_check #(.MODULE("txe_regif"), .GATE("u_access_copy_clock_gate"), .REGISTER("core_address"))
  u_gate_check_core_address (.clk(clk_core), .enable(access_copy_clock_enable), .reset(!rst_core_n), .value(core_address), .next_value(core_address_next));
bind txe_regif txe_gate_check #(.MODULE("txe_regif"), .GATE("u_access_copy_clock_gate"), .REGISTER("core_write_data"))
  u_gate_check_core_write_data (.clk(clk_core), .enable(access_copy_clock_enable), .reset(!rst_core_n), .value(core_write_data), .next_value(core_write_data_next));
bind txe_regif txe_gate_check #(.MODULE("txe_regif"), .GATE("u_read_data_clock_gate"), .REGISTER("core_read_data"))
  u_gate_check_core_read_data (.clk(clk_core), .enable(read_data_clock_enable), .reset(!rst_core_n), .value(core_read_data), .next_value(core_read_data_next));

// Framer data path
bind txe_framer txe_gate_check #(.MODULE("txe_framer"), .GATE("u_framer_block_clock_gate"), .REGISTER("block"))
  u_gate_check_block (.clk(clk), .enable(framer_block_clock_enable), .reset(1'b0), .value(block), .next_value(block_next));
bind txe_framer txe_gate_check #(.MODULE("txe_framer"), .GATE("u_framer_scrambler_clock_gate"), .REGISTER("crc"))
  u_gate_check_crc (.clk(clk), .enable(framer_scrambler_clock_enable), .reset(!rst_n), .value(crc), .next_value(crc_next));
bind txe_framer txe_gate_check #(.MODULE("txe_framer"), .GATE("u_framer_scrambler_clock_gate"), .REGISTER("history"))
  u_gate_check_history (.clk(clk), .enable(framer_scrambler_clock_enable), .reset(!rst_n), .value(history), .next_value(history_next));
bind txe_framer txe_gate_check #(.MODULE("txe_framer"), .GATE("u_framer_scrambled_clock_gate"), .REGISTER("scrambled_bits"))
  u_gate_check_scrambled_bits (.clk(clk), .enable(framer_scrambled_clock_enable), .reset(1'b0), .value(scrambled_bits), .next_value(scrambled_bits_next));
bind txe_framer txe_gate_check #(.MODULE("txe_framer"), .GATE("u_framer_gearbox_clock_gate"), .REGISTER("word_index"))
  u_gate_check_word_index (.clk(clk), .enable(framer_gearbox_clock_enable), .reset(!rst_n), .value(word_index), .next_value(word_index_next));
bind txe_framer txe_gate_check #(.MODULE("txe_framer"), .GATE("u_framer_gearbox_clock_gate"), .REGISTER("residue"))
  u_gate_check_residue (.clk(clk), .enable(framer_gearbox_clock_enable), .reset(!rst_n), .value(residue), .next_value(residue_next));
bind txe_framer txe_gate_check #(.MODULE("txe_framer"), .GATE("u_framer_write_word_clock_gate"), .REGISTER("write_address"))
  u_gate_check_write_address (.clk(clk), .enable(framer_write_word_clock_enable), .reset(1'b0), .value(write_address), .next_value(write_address_next));
bind txe_framer txe_gate_check #(.MODULE("txe_framer"), .GATE("u_framer_write_word_clock_gate"), .REGISTER("write_data"))
  u_gate_check_write_data (.clk(clk), .enable(framer_write_word_clock_enable), .reset(1'b0), .value(write_data), .next_value(write_data_next));

// Parity chain and the collected word
bind txe_ldpc_slice txe_gate_check #(.MODULE("txe_ldpc_slice"), .GATE("u_chain_clock_gate"), .REGISTER("chain"))
  u_gate_check_chain (.clk(clk), .enable(chain_clock_enable), .reset(1'b0), .value(chain), .next_value(chain_next));
bind txe_ldpc_ctrl txe_gate_check #(.MODULE("txe_ldpc_ctrl"), .GATE("u_collected_clock_gate"), .REGISTER("collected"))
  u_gate_check_collected (.clk(clk), .enable(collected_clock_enable), .reset(1'b0), .value(collected), .next_value(collected_next));

// LDPC control, current word
bind txe_ldpc_ctrl txe_gate_check #(.MODULE("txe_ldpc_ctrl"), .GATE("u_current_word_clock_gate"), .REGISTER("current"))
  u_gate_check_current (.clk(clk), .enable(current_word_clock_enable), .reset(1'b0), .value(current), .next_value(current_next));

// Mapper word registers
bind txe_mapper txe_gate_check #(.MODULE("txe_mapper"), .GATE("u_coded_next_clock_gate"), .REGISTER("coded_next"))
  u_gate_check_coded_next (.clk(clk), .enable(coded_next_clock_enable), .reset(1'b0), .value(coded_next), .next_value(coded_next_next));
bind txe_mapper txe_gate_check #(.MODULE("txe_mapper"), .GATE("u_coded_current_clock_gate"), .REGISTER("coded_current"))
  u_gate_check_coded_current (.clk(clk), .enable(coded_current_clock_enable), .reset(1'b0), .value(coded_current), .next_value(coded_current_next));
bind txe_mapper txe_gate_check #(.MODULE("txe_mapper"), .GATE("u_uncoded_current_clock_gate"), .REGISTER("uncoded_current"))
  u_gate_check_uncoded_current (.clk(clk), .enable(uncoded_current_clock_enable), .reset(1'b0), .value(uncoded_current), .next_value(uncoded_current_next));
bind txe_mapper txe_gate_check #(.MODULE("txe_mapper"), .GATE("u_uncoded_next_clock_gate"), .REGISTER("uncoded_next"))
  u_gate_check_uncoded_next (.clk(clk), .enable(uncoded_next_clock_enable), .reset(1'b0), .value(uncoded_next), .next_value(uncoded_next_next));

// BIST engines
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("busy"))
  u_gate_check_busy (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(busy), .next_value(busy_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("done"))
  u_gate_check_done (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(done), .next_value(done_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("in_gap"))
  u_gate_check_in_gap (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(in_gap), .next_value(in_gap_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("gap_count"))
  u_gate_check_gap_count (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(gap_count), .next_value(gap_count_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("element"))
  u_gate_check_element (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(element), .next_value(element_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("address"))
  u_gate_check_address (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(address), .next_value(address_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("second_operation"))
  u_gate_check_second_operation (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(second_operation), .next_value(second_operation_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("compare_delay"))
  u_gate_check_compare_delay (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(compare_delay), .next_value(compare_delay_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("invert_previous"))
  u_gate_check_invert_previous (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(invert_previous), .next_value(invert_previous_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("g_compare[0].mismatch_seen"))
  u_gate_check_mismatch_seen_0 (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(g_compare[0].mismatch_seen), .next_value(g_compare[0].mismatch_seen_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("fail[0]"))
  u_gate_check_fail_0 (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(fail[0]), .next_value(g_compare[0].fail_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("g_compare[1].mismatch_seen"))
  u_gate_check_mismatch_seen_1 (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(g_compare[1].mismatch_seen), .next_value(g_compare[1].mismatch_seen_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("fail[1]"))
  u_gate_check_fail_1 (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(fail[1]), .next_value(g_compare[1].fail_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("g_compare[2].mismatch_seen"))
  u_gate_check_mismatch_seen_2 (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(g_compare[2].mismatch_seen), .next_value(g_compare[2].mismatch_seen_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("fail[2]"))
  u_gate_check_fail_2 (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(fail[2]), .next_value(g_compare[2].fail_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("g_compare[3].mismatch_seen"))
  u_gate_check_mismatch_seen_3 (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(g_compare[3].mismatch_seen), .next_value(g_compare[3].mismatch_seen_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("fail[3]"))
  u_gate_check_fail_3 (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(fail[3]), .next_value(g_compare[3].fail_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("g_compare[4].mismatch_seen"))
  u_gate_check_mismatch_seen_4 (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(g_compare[4].mismatch_seen), .next_value(g_compare[4].mismatch_seen_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("fail[4]"))
  u_gate_check_fail_4 (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(fail[4]), .next_value(g_compare[4].fail_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("g_compare[5].mismatch_seen"))
  u_gate_check_mismatch_seen_5 (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(g_compare[5].mismatch_seen), .next_value(g_compare[5].mismatch_seen_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("fail[5]"))
  u_gate_check_fail_5 (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(fail[5]), .next_value(g_compare[5].fail_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("g_compare[6].mismatch_seen"))
  u_gate_check_mismatch_seen_6 (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(g_compare[6].mismatch_seen), .next_value(g_compare[6].mismatch_seen_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("fail[6]"))
  u_gate_check_fail_6 (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(fail[6]), .next_value(g_compare[6].fail_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("g_compare[7].mismatch_seen"))
  u_gate_check_mismatch_seen_7 (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(g_compare[7].mismatch_seen), .next_value(g_compare[7].mismatch_seen_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("fail[7]"))
  u_gate_check_fail_7 (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(fail[7]), .next_value(g_compare[7].fail_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("g_compare[8].mismatch_seen"))
  u_gate_check_mismatch_seen_8 (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(g_compare[8].mismatch_seen), .next_value(g_compare[8].mismatch_seen_next));
bind txe_gen_bist txe_gate_check #(.MODULE("txe_gen_bist"), .GATE("u_bank_bist_clock_gate"), .REGISTER("fail[8]"))
  u_gate_check_fail_8 (.clk(clk), .enable(bank_bist_clock_enable), .reset(!rst_n), .value(fail[8]), .next_value(g_compare[8].fail_next));
bind txe_fb_bist txe_gate_check #(.MODULE("txe_fb_bist"), .GATE("u_buffer_bist_clock_gate"), .REGISTER("running"))
  u_gate_check_running (.clk(clk), .enable(buffer_bist_clock_enable), .reset(!rst_n), .value(running), .next_value(running_next));
bind txe_fb_bist txe_gate_check #(.MODULE("txe_fb_bist"), .GATE("u_buffer_bist_clock_gate"), .REGISTER("element"))
  u_gate_check_element (.clk(clk), .enable(buffer_bist_clock_enable), .reset(!rst_n), .value(element), .next_value(element_next));
bind txe_fb_bist txe_gate_check #(.MODULE("txe_fb_bist"), .GATE("u_buffer_bist_clock_gate"), .REGISTER("address"))
  u_gate_check_address (.clk(clk), .enable(buffer_bist_clock_enable), .reset(!rst_n), .value(address), .next_value(address_next));
bind txe_fb_bist txe_gate_check #(.MODULE("txe_fb_bist"), .GATE("u_buffer_bist_clock_gate"), .REGISTER("write_phase"))
  u_gate_check_write_phase (.clk(clk), .enable(buffer_bist_clock_enable), .reset(!rst_n), .value(write_phase), .next_value(write_phase_next));
bind txe_fb_bist txe_gate_check #(.MODULE("txe_fb_bist"), .GATE("u_buffer_bist_clock_gate"), .REGISTER("compare"))
  u_gate_check_compare (.clk(clk), .enable(buffer_bist_clock_enable), .reset(!rst_n), .value(compare), .next_value(compare_next));
bind txe_fb_bist txe_gate_check #(.MODULE("txe_fb_bist"), .GATE("u_buffer_bist_clock_gate"), .REGISTER("compare_value"))
  u_gate_check_compare_value (.clk(clk), .enable(buffer_bist_clock_enable), .reset(!rst_n), .value(compare_value), .next_value(compare_value_next));
bind txe_fb_bist txe_gate_check #(.MODULE("txe_fb_bist"), .GATE("u_buffer_bist_clock_gate"), .REGISTER("done"))
  u_gate_check_done (.clk(clk), .enable(buffer_bist_clock_enable), .reset(!rst_n), .value(done), .next_value(done_next));
bind txe_fb_bist txe_gate_check #(.MODULE("txe_fb_bist"), .GATE("u_buffer_bist_clock_gate"), .REGISTER("fail"))
  u_gate_check_fail (.clk(clk), .enable(buffer_bist_clock_enable), .reset(!rst_n), .value(fail), .next_value(fail_next));

// Generator banks: the macro is clocked at every edge with its chip enable at 1
bind txe_gen_bank txe_gate_check #(.MODULE("txe_gen_bank"), .GATE("u_bank_clock_gate"), .REGISTER("u_sram.u_macro"))
  u_gate_check_macro (.clk(clk), .enable(bank_clock_enable), .reset(!rst_n), .value(1'b0), .next_value(sram_enable));
