# Rathenow-TXE

Rathenow-TXE is the 10GBASE-T transmit encoder of one port of a quad-port BASE-T PHY. It takes
64B/65B blocks from the PCS, builds LDPC frames (CRC-8, 58-bit scrambler, systematic
(2048,1723) encoder over nine generator SRAM banks), maps them to 128-DSQ symbols, precodes each
of the four pairs with a Tomlinson-Harashima precoder and sends one 10-bit level per pair in
every DAC cycle, with an echo copy. It is one flat ASAP7 block: a 900 MHz core clock, an 800 MHz
DAC clock and a 100 MHz register port, 11 SRAMs, and two supplies (VDD_TX, switched off-chip,
and the always-on VDD). The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the integration notes in doc/integration.rst and the review of the plan in
doc/design_review.rst.

![Placed design](runs/place.png)

The picture is the placed design of run place4 (runs/place4.rst, commit e33a15d): the nine
generator banks along the north edge, the VDD_TX region (orange, outlined) under them with the
two frame buffers at its west end, always-on logic in blue.

**The design is not signed off.** It has been carried through placement, the clock tree and a
global route without overflow (runs/grt5.rst); detailed routing has not been run, so there is no
routed database, no GDS and no whole `signoff run` yet. Closed and open items are listed below.

## Targets and results

Each figure names its run (records in runs/) and the commit it was made from.

| target | specification | result | run, commit |
|---|---|---|---|
| throughput | one frame every 288 core cycles or fewer | `FIGURE frame_cycles 288` (mean of frames 4 to 19 of the workload run) | CI run, c44b6b7 |
| function | self-checking bench from the specification | 10 runs pass on RTL; 10 runs pass on the synthesised netlist from three random starts and all ones | CI run, c44b6b7; gatesim on the synthesised netlist only, e33a15d |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | pass; 2 survivors in the CI draw, see below | CI run, c44b6b7 |
| clk_core setup | 1.111 ns, 3% uncertainty, SS, 5% derate | placed, ideal clocks: +18.4 ps; after the tree: +10.1 ps | place4, cts4, e33a15d |
| clk_dac, clk_reg setup | 1.25 ns, 10 ns | placed: +269.8 ps, +4,706.8 ps | place4, e33a15d |
| hold | 8 ps uncertainty, SS and FF | after the tree, placement parasitics: +9.0 ps func, +7.6 ps shift (slack beyond the 8 ps) | cts4, e33a15d |
| routed timing | every mode at SS and FF with extracted parasitics | not reached; on global-route parasitics: setup -74.0 ps, hold -54.5 ps, no overflow | grt5, bd06716 with clocks on M4 to M7 |
| modes | func, txoff and shift sign off | early sign-off (constraints and taps) passes in all three on the placed database | CI run, c44b6b7 |
| cells | about 50,000 (ceiling 100,000) | 84,063 at the first synthesis (TAPS 8); 54,781 with TAPS 6 | place1 ab3897d; place4 e33a15d |
| outline | about 4:1 at 52% starting utilisation | core 499.878 x 123.12 um (4.06:1), die 504.198 x 127.44 um, 52.5% at floorplan | place4 |
| SLVT share | at most 25% of cells | 0 of 55,260 placed cells | place4 |
| layers | signals to M7; M8, M9 power | set in the flow (signals M2 to M7) | flow/config.mk |
| static IR drop | at most 3% per rail at 1.25 x peak (2.4% at the workload) | not measured | |
| power-state simulation | four-state power-down and restore on the netlist | passes on the tree netlist (make sim-power); the four-state reset simulation passes too | sims-e33a15d |
| scan | chains inside one clock and supply domain, flushed | 12 chains (6 x 395 VDD_TX, 416, 416, 416 and 417 VDD clk_core, 114 clk_dac, 84 clk_reg); every chain flushes and no bank writes during shift (make sim-scan) | sims-e33a15d |

## What is closed and what is open

Closed:
- The RTL of every unit at full size (TAPS 6), its self-checking bench (ten runs) and the
  Python reference model. The RTL is not declared frozen: its last changes came from placed
  timing (register read, staging paths) and the scan flush simulation (bank writes during
  shift).
- Constraints by mode (constraints/func.sdc, txoff.sdc, shift.sdc) with a reason for every
  exception; the three multicycle paths from the staging register each have an assertion in
  the RTL, and a planted fault (tests/faults/staging_rule.patch) makes the bench fail.
- Synthesis, floorplan, two-rail grid to M9, scan swap and stitching, placement with domain
  assignment, the clock tree with repair at SS and FF and hold repair in shift. Placed setup
  meets every clock.
- Own checks: domain check, SLVT share, utilisation, floorplan and scan targets (make checks),
  and the netlist simulations (make sims): power-state, four-state reset, scan flush.
- The review of the plan and its state: doc/design_review.rst.

Open:
- On global-route parasitics (grt5) setup misses by 74 ps on the bank BIST compare, which the
  RTL now registers beside each bank (1f209fd, not yet through the flow), and hold misses by
  55 ps on scan links between always-on registers. Shift-mode hold repair adds about 1,400
  buffers because clk_core's tree is about 290 ps longer than clk_reg's.
- Detailed routing, GDS, the ECO stage and the whole `signoff run` (timing with extracted
  parasitics, crossings, equivalence, IR drop, DRC, LVS) have not been run.
- The own netlist simulations ran on the tree-stage netlist only (sims-e33a15d), not on a
  routed or final netlist.
- Mutant survivors, none of which changes anything the bench can see at the ports: the
  parity-word counter of txe_ldpc_ctrl (the mapper's interlock never engages) and the
  frame-buffer BIST's idle term (the CSR refuses such a start first) in the CI draw; earlier
  runs and other seeds also left the register port's held write bit (copied only once it is
  stable) and five more, listed with their reasons in runs/mutants.rst.
- Hand-off views: LEF, Liberty and SPEF are not built. upf/txe.upf is written by hand (UPF 2.1);
  no tool here reads full UPF 2.1 (OpenROAD's read_upf lacks the supply commands), so no tool
  has read it.

## Build and test

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and Python 3.

The test command is `bash .ci/run`, which runs `make ci`: lock, design, bench, coverage and
mutants through `signoff`, the flow through placement, early sign-off on the placed database and
the own checks. It prints one line a step and `ci: N passed, M failed`.

| command | what it does |
|---|---|
| `make synth` | synthesis at the slow corner and the scan flip-flop swap |
| `make floorplan`, `make place` | floorplan and grid, placement with scan stitching |
| `make cts`, `make route`, `make final` | clock tree and repair, routing, GDS |
| `make checks` | own checks on the floorplan and placed databases |
| `make sims` | power-state, reset and scan flush simulations on the latest netlist |
| `make signoff` | the flow to GDS, `signoff run signoff/txe.toml` and `make sims` |
| `make ci` | the CI run |

Work goes to build/ (a link to a cache folder on the development machine, a plain folder in a
fresh clone). The vectors in tests/cases/ are written by `python3 model/write_vectors.py`.
