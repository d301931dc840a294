// Waveform dump of the workload run, bound into the testbench; scripts/power/vcd_window.py cuts
// the steady-state window out of it afterwards, since Verilator ignores $dumpoff
`timescale 1ns/1ps

module power_dump;

  string file_name;

  initial begin
    if ($value$plusargs("power_vcd=%s", file_name)) begin
      $dumpfile(file_name);
      $dumpvars;
    end
  end

endmodule

bind txe_tb power_dump power_dump();
