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

**The design is not signed off.** The last whole `signoff run` (runs/signoff.rst, run
signoff-eco8) judged eco8's final database: 28 checks pass and one is open (electrical, one pin
at 0.386 ns against the 0.32 ns slew limit at SS, on the input port scan_in[4]'s net), so its
verdict was SIGNOFF OPEN. That database was built with the RTL of 1f209fd and the flow of
07e252a through three ECO rounds whose scripts changed between them. Since then the flow has
been restructured so that one `make signoff` from a clean clone rebuilds and judges the whole
design, and the RTL has had one change (0076249: the banks' write enable is gated by
`scan_mode`, so that `scan_en` can be timed in the shift mode). That clean run has not been
made yet, so the figures below are eco8's and describe the RTL and flow before these changes;
what was measured of the new flow is listed after the table.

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
| outline | about 4:1 at 52% starting utilisation; die at most 64,500 um2 (locked goal) | core 499.878 x 123.12 um (4.06:1), die 504.198 x 127.44 um (64,255 um2), 52.5% at floorplan | runs/checks.rst |
| SLVT share | at most 25% of cells | 0.4% (250 of 61,215 cells) on the final database | runs/checks.rst |
| clock tree | plan: clk_core insertion <= 300 ps, skew <= 50 ps; clk_dac and clk_reg skew <= 30 ps, mean insertion within 30 ps of clk_core's (until 7e30187: insertion <= 150 ps) | eco8, stock tree: clk_core skew 191.6 ps at SS (always-on branch; gated TX branch 38.8 ps), insertion 296.9 to 488.4 ps; clk_dac and clk_reg met the old targets | runs/checks.rst (final database with its SPEF) |
| layers | signals to M7; M8, M9 power | met (sign-off routing, top layer M7) | signoff-eco8 |
| bumps | 50 um pitch, each rail over its own region | the plan's map (12 VDD, 4 VDD_TX, 14 VSS bumps, 50 um apart); the bump check passes | runs/checks.rst |
| netlist simulations | power-state, reset and scan flush on the final netlist | all pass; 12 chains flush | sims-eco8 |

## The flow at this commit, measured so far

Each stage was run on its own, not yet as one clean run; every figure names its record.

| stage | change | measured | run |
|---|---|---|---|
| grid | the VSS straps and joins over the TX region are made by the grid stage (POST_PDN_TCL) and no longer by the ECO stage | the grid stage log shows the joins and straps | snapB (7e30187) |
| placement | every port buffer put beside its port after global placement; buffers fed from the east edge's ports kept always-on; each scan chain starts and ends at the flip-flop nearest its scan pins | no port net reaches a cell over 25 um from its pin (82 ports on route6's placement; on eco8 scan_in[4]'s net ran 157 um) | runs.rst, place9 |
| clock tree | clk_core built as a trunk to 32 taps from its pin; SRAM clock pins on buffers of their own, slow leaves split and taps balanced in this stage; clk_dac and clk_reg roots matched to clk_core | clk_core skew 33.0 ps at SS (163.5 stock), insertion 333.6 to 366.6 ps (291.1 to 454.5), hold buffers 995 in func and 60 in shift (1,810 and 1,284), placement estimates | runs/cts8.rst |
| repair before routing | slew and load repaired to 80% of their limits | 412 nets repaired at the first global route (242 on route6) | runs.rst, grt9 |
| global route | 15% capacity reduction on M4 to M7, 25% on M2 and M3 | cts8's tree left 9 overflows with the stock 25% everywhere; with this change the flow from RTL reaches global route with 0 overflow, setup +3.7 ps at SS and hold +9.5 ps (grt9, stock tree: -79.2 ps), in 45.5 minutes; its detailed routing ended with 0 violations in 62.8 minutes | runs/grt11.rst |
| ECO | each round routes only the nets whose pins changed, with a fresh-session retry after DRT-1231 | on route6: the shift round routed 1,882 nets again and the functional round 102, each with 0 violations; functional setup -119.4 -> -3.6 ps at SS, hold +10.0 ps (the flow's timing); about 2 h 5 min, 34 of them in two attempts stopped by DRT-1231 | runs/eco10.rst |
| scan enable | `scan_en` free in the shift mode with the shift inputs' budget; capture timed there too, one clock per capture; the banks' write enable gated by `scan_mode` (RTL, 0076249) | on eco8's database `scan_en` paths met setup +2,178.0 ps and hold +37.3 ps at FF | doc/integration.rst |

## What is closed and what is open

Closed:
- The RTL of every unit at full size (TAPS 6); its self-checking bench (ten runs), the Python
  reference model, coverage and mutants within their bars. After the change of 0076249, lock,
  design, bench, coverage, mutants and rtl pass through `signoff` (a partial run of 0076249's
  RTL).
- Constraints by mode with a reason for every exception. The multicycle paths into the banks'
  write data rest on two SAT proofs (`make check-shift-write`: `scan_mode` holds every bank's
  write enable low; a staging load never meets a bank write issued for the next edge), each seen
  to fail on its planted fault and run in CI.
- The flow from RTL to GDS with its stages as listed above; the own checks, each seen to fail
  once on a bad input (runs/checks.rst), and the UPF check (`make check-upf`: domains, supplies
  and every isolation clamp with its value, enable and supply, held to the database), which
  passes on eco8's final database and fails on each of seven planted bad UPFs
  (`make check-upf-fault`, in CI).
- Hand-off views (`make views`, doc/handoff.rst), each checked as it is written, on eco8's
  final database (runs/views.rst).

Open:
- One clean `make signoff` at one commit, from synthesis to the sign-off verdict, the own
  simulations and checks. It has not been run with the flow and RTL of this commit: eco8's
  figures above predate both.
- The clk_core insertion target: 333.6 to 366.6 ps at SS against 300 ps after three trunk
  structures (runs/cts8.rst), listed in signoff/pending under an own key; the own clock check
  fails on it. clk_dac and clk_reg, matched to clk_core, exceed the same bound.
- The ECO stage has run only on route6's database (runs/eco10.rst), where it left setup at
  -3.6 ps at SS. Its detailed routing costs 37 to 38 minutes a round however few nets it routes,
  and the first attempt of each round stopped on a pin of an untouched net (DRT-1231), which
  cost one more routing pass each.
- The bank read data under banks 6 and 7 leaves little vertical room in the always-on rows above
  the TX region; the global router's capacity there was raised rather than the crossing widened.
- No parent level has read the hand-off views. upf/txe.upf assigns supplies by hierarchy, while
  the flow assigns repair and clock buffers by place (1,267 buffers that serve u_tx alone sit on
  VDD_TX in eco8); the UPF check accepts them under the flow's rule and counts them.
- Mutant survivors (the LDPC parity-word counter's bit 2 and the frame-buffer BIST's idle term)
  are explained in runs/mutants.rst.

## Build and test

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and Python 3.

The test command is `bash .ci/run`, which runs `make ci`: lock, design, bench, coverage and
mutants through `signoff`, the proofs behind the multicycle paths into the banks' write data
(and each failing on its planted fault), the flow through placement, early sign-off on the
placed database, and the own checks that hold a placed database with the UPF check and its
planted faults. It prints one line a step and `ci: N passed, M failed`; on a clean clone of
572e176 with an empty HOME it gave `ci: 6 passed, 0 failed` in 24 min 3 s, beside other jobs
on the machine.

| command | what it does |
|---|---|
| `make synth` | synthesis at the slow corner and the scan flip-flop swap |
| `make floorplan`, `make place` | floorplan and grid, placement with scan stitching |
| `make cts`, `make grt`, `make route` | clock tree and repair, repair on global-route parasitics, detailed routing |
| `make eco` | ECO stage on the routed database: its parasitics, a round in shift and one in func (slew repeaters, repair, only the touched nets routed again, a fresh attempt after DRT-1231), then threshold-voltage swaps for the last hold paths (`ECO_REPAIR=0` reports the routed timing only) |
| `make final` | fill, final report and GDS of the ECO result |
| `make checks`, `make checks-placed` | own checks on the latest database (domains, SLVT share, utilisation, floorplan, bumps, clocks, UPF), or those that hold a placed one |
| `make check-upf-fault` | the UPF check on each planted bad UPF in tests/faults, each of which must fail |
| `make check-shift-write` | the proofs behind the multicycle paths into the banks' write data (`check-shift-write-fault`: each on its planted fault, which must fail) |
| `make sims` | power-state, reset and scan flush simulations on the latest netlist |
| `make views` | hand-off views: GDS, LEF, netlist, SPEF, Liberty per mode and corner, SDC per mode |
| `make picture-routed` | the routed picture above |
| `make signoff` | the whole flow to GDS, `signoff run signoff/txe.toml --record`, `make sims` and `make checks`, with the time of every stage in build/stage_times.txt |
| `make ci` | the CI run |

Work goes to build/ (a link to a cache folder on the development machine, a plain folder in a
fresh clone). The vectors in tests/cases/ are written by `python3 model/write_vectors.py`.
