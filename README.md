# Rathenow-TXE

Rathenow-TXE is the 10GBASE-T transmit encoder of one port of a quad-port BASE-T PHY. It takes
64B/65B blocks from the PCS, builds LDPC frames (CRC-8, 58-bit scrambler, systematic
(2048,1723) encoder over nine generator SRAM banks), maps them to 128-DSQ symbols, precodes each
of the four pairs with a Tomlinson-Harashima precoder and sends one 10-bit level per pair in
every DAC cycle, with an echo copy. It is one flat ASAP7 block: a 900 MHz core clock, an 800 MHz
DAC clock and a 100 MHz register port, 11 SRAMs, and two supplies (VDD_TX, switched off-chip,
and the always-on VDD). The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst.

![Placed design](runs/place.png)

The picture is the placed design of run place3 (runs/place3.rst): the nine generator banks along
the north edge, the VDD_TX region (orange, outlined) under them with the two frame buffers at its
west end, always-on logic in blue.

**The design is not signed off.** It has been carried through placement; the clock tree,
routing, GDS and the whole sign-off run are the next work. What is closed and what is open is
listed below.

## Targets and results

Figures are from the commit and run named in each row; a run's record is in runs/.

| target | specification | result | run, commit |
|---|---|---|---|
| throughput | one frame every 288 core cycles or fewer | `FIGURE frame_cycles 288` (mean over frames 4 to 19 of the workload) | bench, 01dec9a |
| function | self-checking bench against the reference model | 10 runs pass (lock, design, bench) | bench, 01dec9a |
| coverage | 90% of lines and branches | passes | coverage, f762c11 |
| mutants | 26 of 30, 14 of 20 control | passes, 3 survivors | mutants, f762c11 |
| clk_core | 900 MHz (1.111 ns), setup uncertainty 3% | placed, SS, ideal clocks: WNS -37.9 ps, 5 endpoints | place4, 01dec9a |
| clk_dac, clk_reg | 800 MHz, 100 MHz | placed: met | place3, 5c356b0 |
| hold | 8 ps at SS and FF | not judged before the clock tree | |
| modes | func, txoff, shift sign off | early sign-off (constraints, taps) passes in all three | place4, 01dec9a |
| cells | about 50,000 (ceiling 100,000) | 55,340 at synthesis with TAPS 6 (84,063 with 8) | place4, place1 |
| outline | about 4:1 at 52% starting utilisation | core 499.878 x 123.12 um, 52.5% at floorplan | place3 |
| SLVT share | at most 25% of cells | 0% at placement | place4 |
| layers | signals to M7, M8 and M9 for power | set in the flow; not yet routed | |
| static IR drop | at most 3% at 1.25 x peak (2.4% at the workload) | not measured | |
| power-state simulation | four-state, power-down and restore | not written | |

## What is closed and what is open

Closed:
- The RTL of every unit at full size (TAPS 6), its self-checking bench (ten runs, under 40 s
  of simulation) and the Python reference model; coverage and mutants within the bars.
- Constraints by mode (constraints/func.sdc, txoff.sdc, shift.sdc) with a reason for every
  exception; early sign-off passes in all three modes on the placed database.
- Synthesis, floorplan (outline from the first synthesis, bank row, VDD_TX region, pins by
  interface), two-rail grid to M9, scan swap and stitching into 12 chains by domain, placement
  with domain assignment; placed setup within 5% of the clk_core period.
- Own checks on the placed database: domain, SLVT share, utilisation, floorplan and scan
  targets.

Open:
- Clock tree, repair at SS and FF and in shift, routing, GDS, ECO stage, and the whole
  `signoff run` in every mode.
- Gate-level simulation, equivalence, crossings, static IR drop, DRC and LVS: not run.
- The power-state simulation of power-down and restore, the scan flush test and the
  four-state reset simulation: not written.
- Hand-off views (LEF, Liberty, SPEF) are not built yet. upf/txe.upf is written by hand
  (UPF 2.1); no tool on this machine reads full UPF 2.1 (OpenROAD's read_upf takes a subset
  without supply commands), so it has not been read by a tool.

## Build and test

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and Python 3.

The test command is `bash .ci/run`, which runs `make ci`: lock, design, bench, coverage and
mutants through `signoff`, the flow through placement, early sign-off on the placed database,
and the own checks; it prints `ci: N passed, M failed`.

| command | what it does |
|---|---|
| `make synth` | synthesis at the slow corner and the scan flip-flop swap |
| `make floorplan`, `make place` | floorplan, grid, placement with scan stitching |
| `make cts`, `make route`, `make final` | clock tree, routing, GDS |
| `make checks` | own checks on the floorplan and placed databases |
| `make ci` | the CI run |

Work goes to build/ (a link to a cache folder on the development machine; a plain folder in a
fresh clone). The reference vectors in tests/cases/ are written by `python3
model/write_vectors.py`.
