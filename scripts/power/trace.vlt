`verilator_config
// Only the design is traced: not the testbench, the SRAM models or the cell models' inner wires
tracing_off -file "*/tb/*"
tracing_off -file "*/asap7_cells.v"
tracing_off -file "*/scripts/power/power_dump.sv"
