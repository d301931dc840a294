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

The picture is the routed design of run route6 (runs/route6.rst; RTL of 1f209fd, flow scripts
of b75774c), drawn from its GDS by `make picture-routed`: M4 grey, M5 blue, M6 red, M7 green.
The nine generator banks lie along the north edge, with the 256-bit staging bus over them on M6
and the bank channels between them; the VDD_TX region, with the two frame buffers at its west
end, lies under the banks; the always-on logic fills the east end.

**The design is not signed off.** The whole `signoff run` on the routed design
(runs/signoff.rst, run signoff-route6) passes 25 checks and fails four: ir, slack, clocks and
electrical. Every failing item is listed in signoff/pending with its reason, and with that list
the same run gives SIGNOFF OPEN (26 passed, record included; run signoff-route6-open). The RTL is frozen
at the sources of 1f209fd (doc/plan.rst, RTL freeze).

## Targets and results

Each figure names its run (records in runs/) and the commit it was made from. The layout
figures are of route6, whose database was built from 1a2e339 with the flow scripts of b301f81
(through global routing) and b75774c (final stage), and judged by the whole sign-off run at
b75774c.

| target | specification | result | run, commit |
|---|---|---|---|
| throughput | one frame every 288 core cycles or fewer | `FIGURE frame_cycles 288` | signoff-route6, b75774c |
| function | self-checking bench from the specification | bench, coverage, mutants and gatesim (synthesised and final netlists) pass | signoff-route6, b75774c |
| clk_core setup | 1.111 ns, 3% uncertainty, SS, 5% derate | -21.9 ps on 7 endpoints (bank read data to the bank BIST compare) | signoff-route6 |
| clk_dac, clk_reg setup | 1.25 ns, 10 ns | met: sign-off's setup misses are all on clk_core; the flow's routed report gives clk_dac +227.6 ps and clk_reg +4,690.3 ps at SS | signoff-route6; route6 |
| hold, func and txoff | 8 ps uncertainty, SS, TT, FF | SS +18.3 ps, TT +9.3 ps, FF -21.2 ps (input pmc_tx_rst_n, 3 endpoints) | signoff-route6 |
| hold, shift | 100 MHz, SS, TT, FF | SS +18.3 ps, TT -25.4 ps, FF -54.0 ps (152 endpoints); output hold -44.3 ps at FF | signoff-route6 |
| slew, capacitance | Liberty and SDC limits | 248 pins over 0.32 ns at SS; 6 scan outputs without a port buffer; clock pin slew 79.3 ps at TT (at most 60) at 12 pins | signoff-route6 |
| static IR drop | at most 3% per rail at 1.25 x peak (2.4% at the workload) | VDD 1.23%, VDD_TX 2.06%, VSS 6.34% | signoff-route6 |
| power | at the workload | 63.36 mW at TT (macros 46.97 mW, clock 4.75 mW, leakage 1.45 mW) | signoff-route6 |
| routing, DRC, LVS | no marker; every pin on its net | routing 0 violations; drc (133 of 663 windows) and lvs pass | signoff-route6 |
| equivalence, crossings | final netlist equal to synthesis and RTL; every crossing listed | equiv, rtl, crossings, structure pass | signoff-route6 |
| cells | about 50,000 (ceiling 100,000) | 55,138 synthesised (84,063 at the first synthesis, TAPS 8) | signoff-route6; place1, ab3897d |
| area | | standard cells 5,937 um2 at synthesis (before the scan swap), 7,230.1 um2 routed (no fill, tap or decap); macros 25,699 um2 | route6 synth_stat; signoff-route6 |
| outline | about 4:1 at 52% starting utilisation | core 499.878 x 123.12 um (4.06:1), die 504.198 x 127.44 um, 52.5% at floorplan | runs/checks.rst |
| SLVT share | at most 25% of cells | 0.4% on the final database | runs/checks.rst |
| clock tree | plan: clk_core insertion <= 300 ps, skew <= 50 ps; others 150 ps, 30 ps | clk_core skew 202.5 ps at SS (always-on branch; gated TX branch 46.6 ps), insertion to 500.3 ps; clk_dac and clk_reg meet | runs/checks.rst (6_final with its SPEF) |
| layers | signals to M7; M8, M9 power | met (sign-off routing, top layer M7) | signoff-route6 |
| bumps | 50 um pitch, each rail over its own region | the plan's map (12 VDD, 4 VDD_TX, 14 VSS bumps, 50 um apart); the bump check passes | runs/checks.rst |
| netlist simulations | power-state, reset and scan flush on the final netlist | all pass; 12 chains flush | sims-route6 |

## What is closed and what is open

Closed:
- The RTL of every unit at full size (TAPS 6), frozen at 1f209fd; its self-checking bench (ten
  runs), the Python reference model, coverage and mutants within their bars.
- Constraints by mode with a reason for every exception; every crossing listed with its
  scheme, and the crossings check passes.
- The flow from RTL to GDS: synthesis, scan swap and stitching by placement (12 chains, each in
  one clock and supply domain), floorplan from the data flow, a two-rail grid to M9 with the
  VSS grids of both domains joined, placement with domain assignment, the clock tree with SRAM
  clock pins on the register tree, repair at SS and FF and hold repair in shift, repair on
  global-route parasitics, detailed routing without violations, fill and GDS.
- In the whole sign-off run: function, logic (equivalence, RTL match, structure, crossings),
  placement, macros, grid, routing, power, DRC and LVS pass, as do sdc, constrained,
  exceptions, corners and parasitics.
- Hand-off views (`make views`, doc/handoff.rst): GDS, LEF, netlist with supply pins, SPEF,
  Liberty timing models per mode and corner (one corner a session) and SDC per mode, each
  checked against the final database as it is written; every check passed on route6's final
  database and failed once on a planted fault (runs/views.rst).
- Own checks, each seen to fail once on a bad input (runs/checks.rst): domains, SLVT share,
  utilisation, floorplan, bumps, clock skew and insertion; the netlist simulations on the final
  netlist (runs/sims-route6.rst), where the scan flush failed once on a chain with one
  flip-flop left out.

Open (signoff/pending lists each failing item of sign-off):
- Timing after routing. The signed database has had no repair after routing: setup misses by
  21.9 ps, hold by 21.2 ps in func and 54.0 ps in shift, and output hold in shift by 44.3 ps;
  248 pins exceed the slew limit. The ECO stage's repair (flow/eco.tcl) ran its shift round in
  a trial (runs/eco6.rst): the signal nets routed again without violations and shift hold
  went from -56.5 to -13.9 ps, but the new route put the staging register's hold loop, whose
  output drives the staging bus over the bank row, at -266.1 ps of setup. Every fresh route
  has shown that loop; the lasting fix is to drive the bus apart from the loop.
- The clk_core tree: the always-on branch is 202.5 ps wide at SS, with the banks' clocks late
  by a fourth-level net over banks 1 to 3 that carries two repeaters (runs/cts7.rst); the
  bank's clock arrives over 100 ps after the compare register's, which is
  more than the setup miss. clk_dac's and clk_reg's trees are about 200 ps shorter than
  clk_core's; by reasoning from the paths, that is the cause of the output hold misses in
  shift and of most of the 1,535 hold buffers of the shift repair.
- Clock pin slew at TT at 12 pins of the gated TX branch; no port buffer after the six scan
  output clamps.
- VSS drop of 6.34% at frame buffer 0 against 2.4%.
- No parent level has read the hand-off views yet; upf/txe.upf is written by hand and read by
  no tool here (OpenROAD's read_upf lacks the supply commands).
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
`ci: N passed, M failed`; on a clean clone of 682672a with an empty HOME it gave
`ci: 6 passed, 0 failed` in 20 min 2 s.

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
