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


![Routed design](runs/route.png)

The picture is the routed design of run eco8 (runs/eco7.rst, runs/eco8.rst: route6's routed
database after three rounds of the ECO stage and a threshold-voltage swap; RTL of 1f209fd),
drawn from its GDS by `make picture-routed` at 07e252a: M4 grey, M5 blue, M6 red, M7 green.
The nine generator banks lie along the north edge, with the 256-bit staging bus over them on M6
and the bank channels between them; the VDD_TX region, with the two frame buffers at its west
end, lies under the banks; the always-on logic fills the east end.

**The design is not signed off.** The whole `signoff run` on the final database
(runs/signoff.rst, run signoff-eco8) passes 28 checks and leaves one open: electrical, where one pin exceeds the slew limit at SS (0.386 ns against 0.32 ns, at the repeater on the input port scan_in[4]'s net). That item is listed in signoff/pending with its reason, so the verdict is SIGNOFF OPEN, not PASS. The RTL is frozen at
the sources of 1f209fd (doc/plan.rst, RTL freeze); the ECO stage changed the layout only.

## Targets and results

Each figure names its run (records in runs/) and the commit it was made from. The layout
figures are of eco8: route6's database (built from 1a2e339 with the flow of b301f81) after the
ECO stage's rounds at b0aa06b (shift), c603ce7 (func) and 682672a (func), the hold swap at
07e252a and the final stage at 07e252a, judged by the whole sign-off run signoff-eco8 at
07e252a with the pending list committed in b0123ff.

| target | specification | result | run, commit |
|---|---|---|---|
| throughput | one frame every 288 core cycles or fewer | `FIGURE frame_cycles 288` | signoff-eco8 |
| function | self-checking bench from the specification | bench, coverage (99.8% of lines, 98.9% of branches), mutants and gatesim (synthesised and final netlists) pass | signoff-eco8 |
| clk_core setup | 1.111 ns, 3% uncertainty, SS, 5% derate | met: SS +21.9 ps, TT +192.6 ps, FF +272.4 ps (func and txoff) | signoff-eco8 |
| clk_dac, clk_reg setup | 1.25 ns, 10 ns | met; the flow's routed report gives clk_dac +148.3 ps and clk_reg +4,680.8 ps at SS | signoff-eco8; eco8 |
| hold, func and txoff | 8 ps uncertainty, SS, TT, FF | met: SS +31.1 ps, TT +13.5 ps, FF +0.5 ps | signoff-eco8 |
| hold, shift | 100 MHz, SS, TT, FF | met: SS +31.1 ps, TT +13.5 ps, FF +0.5 ps; output hold met at every corner | signoff-eco8 |
| slew, capacitance | Liberty and SDC limits | 1 pin over 0.32 ns at SS (0.386 ns at slew_repeater_7/A, on the net of the input port scan_in[4]); TT and FF and capacitance pass; a port buffer on every switching port | signoff-eco8 |
| clock pin slew | 60 ps at TT | 46.2 ps at most (u_aon/g_bank[4]); port skew within its bar at every corner (clk_core 21.5 ps of 55.6 at SS) | signoff-eco8 |
| static IR drop | at most 3% per rail at 1.25 x peak (2.4% at the workload) | VDD 1.25%, VDD_TX 2.06%, VSS 1.90% | signoff-eco8 |
| power | at the workload | 63.46 mW at TT (macros 46.97 mW, clock 4.80 mW, leakage 1.45 mW) | signoff-eco8 |
| routing, DRC, LVS | no marker; every pin on its net | routing 0 violations; drc (133 of 663 windows; 83,965 markers in 17 rules that stock blocks break too, not judged) and lvs pass | signoff-eco8 |
| equivalence, crossings | final netlist equal to synthesis and RTL; every crossing listed | equiv, rtl, crossings, structure pass | signoff-eco8 |
| cells | about 50,000 (ceiling 100,000) | 51,324 logic cells, 61,215 placed cells with taps (55,138 synthesised; 84,063 at the first synthesis, TAPS 8) | signoff-eco8; place1, ab3897d |
| area | | standard cells 5,937 um2 at synthesis (before the scan swap), 7,306.5 um2 routed (no fill, tap or decap); macros 25,699 um2 | route6 synth_stat; signoff-eco8 |
| outline | about 4:1 at 52% starting utilisation | core 499.878 x 123.12 um (4.06:1), die 504.198 x 127.44 um, 52.5% at floorplan | runs/checks.rst |
| SLVT share | at most 25% of cells | 0.4% (250 of 61,215 cells) on the final database | runs/checks.rst |
| clock tree | plan: clk_core insertion <= 300 ps, skew <= 50 ps; others 150 ps, 30 ps | clk_core skew 191.6 ps at SS (always-on branch; gated TX branch 38.8 ps), insertion 296.9 to 488.4 ps; clk_dac and clk_reg meet | runs/checks.rst (final database with its SPEF) |
| layers | signals to M7; M8, M9 power | met (sign-off routing, top layer M7) | signoff-eco8 |
| bumps | 50 um pitch, each rail over its own region | the plan's map (12 VDD, 4 VDD_TX, 14 VSS bumps, 50 um apart); the bump check passes | runs/checks.rst |
| netlist simulations | power-state, reset and scan flush on the final netlist | all pass; 12 chains flush | sims-eco8 |

## What is closed and what is open

Closed:
- The RTL of every unit at full size (TAPS 6), frozen at 1f209fd; its self-checking bench (ten
  runs), the Python reference model, coverage and mutants within their bars.
- Constraints by mode with a reason for every exception; the shift mode's multicycle path into
  the banks' write data has a proof (`make check-shift-write`, in CI, seen to fail on a planted
  fault); every crossing listed with its scheme, and the crossings check passes.
- The flow from RTL to GDS: synthesis, scan swap and stitching by placement (12 chains, each in
  one clock and supply domain, with port buffers after the scan-out clamps), floorplan from the
  data flow, a two-rail grid to M9 with the VSS grids of both domains joined and extra VSS
  straps over the TX region, placement with domain assignment, the clock tree with SRAM clock
  pins on the register tree, repair at SS and FF and hold repair in shift, repair on
  global-route parasitics, detailed routing without violations, the ECO stage on the routed
  database (port buffers, clock leaves split, slew repeaters, repair in shift and func, every
  signal net routed again, threshold-voltage swaps for the last hold paths), fill and GDS.
- In the whole sign-off run: timing in every mode and corner (setup, hold, output hold), clock
  pin slew and port skew, IR drop on all three rails, function, logic (equivalence, RTL match,
  structure, crossings), placement, macros, grid, routing, power, DRC and LVS, sdc,
  constrained, exceptions, corners and parasitics.
- Hand-off views (`make views`, doc/handoff.rst): GDS, LEF, netlist with supply pins, SPEF,
  Liberty timing models per mode and corner (one corner a session) and SDC per mode, each
  checked as it is written; every check passed on eco8's final database and had failed once on
  a planted fault on route6's (runs/views.rst).
- Own checks, each seen to fail once on a bad input (runs/checks.rst): domains, SLVT share,
  utilisation, floorplan, bumps, clock skew and insertion, the shift write proof; the netlist
  simulations on the final netlist, where the scan flush failed once on a chain with one
  flip-flop left out.

Open (signoff/pending lists each failing item of sign-off):
- Slew at one pin at SS: the ECO stage's repeater on the net of the input port scan_in[4],
  whose one load lies about 134 um from the port, halves the wire, but the half from the port,
  driven by the constraints' tester driving cell, still gives 0.386 ns. A port buffer kept
  beside its port is the fix, not made yet.
- The clk_core tree: the always-on branch is about 200 ps wide at SS against the plan's 50 ps,
  with the banks' clocks late by a fourth-level net over banks 1 to 3 that carries two
  repeaters (runs/cts7.rst), and insertion reaches about 500 ps against 300. Sign-off's clock
  checks pass (they judge pin slew and the port registers), and timing is met with it; the own
  clock check fails on the plan's targets.
- The ECO stage's history: the signed database comes from route6 and three ECO rounds whose
  scripts changed between them (runs/eco7.rst, runs/eco8.rst), so `make eco` at this commit, which
  runs one shift and one functional round with every pass, has not been run end to end and may
  give a different database. A split clock leaf is timed without parasitics in the round that
  splits it, which cost 7.2 ps of hold in eco8 before the swap.
- No parent level has read the hand-off views (written and checked on eco8's final database,
  runs/views.rst); upf/txe.upf is written by hand and read by no tool here (OpenROAD's read_upf
  lacks the supply commands).
- Mutant survivors (the LDPC parity-word counter's bit 2 and the frame-buffer BIST's idle term)
  are explained in runs/mutants.rst.

## Build and test

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and Python 3.

The test command is `bash .ci/run`, which runs `make ci`: lock, design, bench, coverage and
mutants through `signoff`, the proof behind the shift mode's multicycle path (and the same proof
failing on its planted fault), the flow through placement, early sign-off on the placed
database and the own checks that hold a placed database. It prints one line a step and
`ci: N passed, M failed`; on a clean clone of 277b0e5 with an empty HOME it gave
`ci: 6 passed, 0 failed` in 15 min 41 s.

| command | what it does |
|---|---|
| `make synth` | synthesis at the slow corner and the scan flip-flop swap |
| `make floorplan`, `make place` | floorplan and grid, placement with scan stitching |
| `make cts`, `make grt`, `make route` | clock tree and repair, repair on global-route parasitics, detailed routing |
| `make eco` | ECO stage on the routed database, a round in shift and one in func: port buffers, clock leaves split, slew repeaters, repair, all signal nets routed again (`ECO_REPAIR=0` reports the routed timing only) |
| `make final` | fill, final report and GDS of the ECO result |
| `make checks`, `make checks-placed` | own checks on the latest database, or those that hold a placed one |
| `make check-shift-write` | the proof that scan enable holds every bank's write enable low (`check-shift-write-fault`: the same on the planted fault, which must fail) |
| `make sims` | power-state, reset and scan flush simulations on the latest netlist |
| `make views` | hand-off views: GDS, LEF, netlist, SPEF, Liberty per mode and corner, SDC per mode |
| `make picture-routed` | the routed picture above |
| `make signoff` | the flow to GDS, `signoff run signoff/txe.toml` and `make sims` |
| `make ci` | the CI run |

Work goes to build/ (a link to a cache folder on the development machine, a plain folder in a
fresh clone). The vectors in tests/cases/ are written by `python3 model/write_vectors.py`.
