# Rathenow-TXE

Rathenow-TXE is the 10GBASE-T transmit encoder of one port of a quad-port BASE-T PHY. It takes
64B/65B blocks from the PCS, builds LDPC frames (CRC-8, 58-bit scrambler, systematic
(2048,1723) encoder over nine generator SRAM banks), maps them to 128-DSQ symbols, precodes each
of the four pairs with a Tomlinson-Harashima precoder and sends one 10-bit level per pair in
every DAC cycle, with an echo copy. It is one flat ASAP7 block: a 900 MHz core clock, an 800 MHz
DAC clock and a 100 MHz register port, 11 SRAMs, and two supplies (VDD_TX, switched off-chip,
and the always-on VDD). The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the integration notes in doc/integration.rst, the hand-off views in
doc/handoff.rst and the review of the plan in doc/design_review.rst.

![Final layout of release 1.4](runs/eco2-final.png)

The final database of release 1.4 (run release-1.4, the ECO 2 stage at 0a57410), drawn by
that commit's `make eco2-picture`: the die outline, the SRAMs (grey), the TX region (yellow
outline) and every placed cell coloured by the rail on its power pin, VDD_TX orange and VDD
blue; pins red; the spare groups green. The nine generator banks lie along the north edge with
their channels between them; the TX region, with its two frame buffers at the west end, lies
under them; the always-on east block (register port, CSR, FIFO, output stage) lies east of
both.

## Releases

Each release is built from its own commit. A worktree of that commit in a folder of its own,
with its build folder empty, and one command there, build the release and run its sign-off:

| release | commit | what it is | command at that commit | record |
|---|---|---|---|---|
| 1.1 | 80d14e1 | the block as specified, from RTL | `make signoff NUM_CORES=14` | runs/clean15.rst, runs/signoff.rst |
| 1.2 | ce40a0b | ECO 1 on 1.1's final database: DAC_TEST | `make signoff NUM_CORES=14` (= `make release-1.2`) | runs/release-1.2.rst |
| 1.3 | 11ab61c | base-layer ECO on 1.2: 24 groups of spare cells | `setarch $(uname -m) -R make signoff NUM_CORES=14` (= `make release-1.3`) | runs/release-1.3.rst |
| 1.4 | 0a57410 | metal-only ECO 2 on 1.3: CTRL.CRC_ERR | `setarch $(uname -m) -R make signoff NUM_CORES=14` (= `make release-1.4`) | runs/release-1.4.rst |
| head | 9facbfa's flow (run clean16) | the power revision and the isolation mend, signed off by the sign-off command; no release cut | see below | runs/clean16.rst, runs/iso.rst, runs/release-2.0.rst |

For example, release 1.4:

    git worktree add ../txe-1.4 0a57410
    cd ../txe-1.4
    setarch $(uname -m) -R make signoff NUM_CORES=14

Releases 1.2 to 1.4 rebuild release 1.1 first, so each takes the chain's time (release 1.4
about 4 h). A rebuild equals the recorded databases bit for bit only under the conditions
that doc/handoff.rst lists (Rebuilding the chain), among them the same absolute checkout path
as the release run's. The sign-off runs of these commits compare the checkout with the locked
files, which now also hold release 1.4's testbench as ECO 1's and ECO 2's patches leave it.
Those commits keep the unpatched testbench in tb/ and patch a copy, so their lock check fails
(`signoff run signoff/txe-eco2.toml --only lock` at 0a57410: tb/txe_tb.sv and
tb/models/fakeram7_256x256.sv changed), and their sign-off runs end in SIGNOFF FAIL on the lock
alone. Commit 0a57410 was tried in a fresh worktree with the command above: release 1.1's
synthesis (56 s), floorplan and the start of its placement ran, and the run was stopped there
(runs/release-2.0.rst). Releases 1.1 to 1.3 were not tried again from their commits.

**Release 1.4 is the design of commit 0a57410**, signed off: `signoff run
signoff/txe-eco2.toml --record` gave **SIGNOFF PASS** (30 passed) and `--release` **SIGNOFF
PASS** (31 passed, nothing open). Its figures below are from that run (runs/release-1.4.rst).
Releases 1.1 to 1.3 were signed off the same way; their figures are in their records.

**Head's layout is signed off (SIGNOFF PASS), but no release has been cut from it.** ECO 1
(DAC_TEST) and ECO 2 (CTRL.CRC_ERR) are part of the RTL, the constraints and the bench, and
the flow places the spare cells before global routing. The power revision (the plan, Power,
reviewed before its RTL as PWR-R1 to PWR-R10 in doc/design_review.rst) is in the RTL: 89 leaf
clock gates and the bank BIST comparators' inputs isolated, each comparator with its own copy
of the BIST's busy. The isolation mend puts the 57 clamps that feed clk_core registers on
``pmc_iso``'s clk_core synchroniser, keeps ``pcs_ready`` and ``scan_out[5:0]`` clamped on
``pmc_iso`` itself, and stops the transmitter while the synchronised isolation is set
(interface specification, Power controller).

Head's layout is run clean16: `make signoff NUM_CORES=14` from an empty build folder in a
fresh worktree of 9facbfa (runs/clean16.rst). Its sign-off run (`signoff run signoff/txe.toml
-j 14 --record`, 747 s) gave **SIGNOFF PASS**, 29 passed (frozen, antenna, rebuilt, levels and
record not applicable), and runs/signoff.csv's txe row holds its figures. Every release part
passed but the own clock check, which failed on the plan's clk_core targets at SS and FF, so
that make ended with status 2. From 5753a1d on, tb/pending lists these four misses (clk_core
insertion and skew at SS and FF): the clock check still measures them, prints each as a listed
miss with its figure and ends OPEN, while a miss without a row, a row under which nothing
fails and a row it can't read fail it (`make check-clocks-fault`); `make signoff` ends with one
verdict line, FAIL, OPEN or PASS. The release parts again at 5753a1d on clean16's final
database (`make -o final signoff`, the default thread count) ended `signoff: OPEN: every part
passed but for the 4 listed misses above`, with exit 0; its sign-off run gave SIGNOFF PASS
again with the same figures (runs/clean16.rst). No whole `make signoff` of 5753a1d from an
empty build folder was run; its flow scripts are those of 9facbfa, and at 14 threads its flow
is clean16's. clean16 differs from the first signed-off layout of this design, iso5 (55c707e, built in
another checkout path), from the ECO stage's second functional round on: 3 cells there for
iso5's 4, and setup +10.1 ps at SS for +1.5 (runs/iso.rst, runs/clean16.rst). The final
layout's picture, drawn by `make picture-final` with the clock gates as green squares, is
runs/iso5.png, the same bytes for both runs. The ECO scripts, patches and sign-off configurations of releases 1.2 to 1.4 are in
eco/ and signoff/ as those releases left them, outside head's build and CI; they run at their
release commits in the table above.

## Targets and results

Release 1.4's figures are from release-1.4 at 0a57410 (sign-off of txe-eco2, the stage's
report, its netlist simulations and own checks; runs/release-1.4.rst). Head's figures are
from clean16 (the flow and sign-off at 9facbfa, the release parts again at 5753a1d) unless they
name another run. Figures that rest on the SRAMs' typical-only views are estimates.

| target | specification | release 1.4 (release-1.4) | head (clean16) |
|---|---|---|---|
| throughput | one frame every 288 core cycles or fewer | 288 cycles a frame | 288 cycles a frame (clean16) |
| function | self-checking bench from the specification | bench (17 items, crcerr included), coverage (99.8%, 99.0%), mutants (96.7%, 95.0%) and gatesim pass | bench 17 of 17, the bank BIST and isolation testbenches, coverage (99.8%, 99.1%), mutants (100%, 85.0%: three SRAM gate enables that cost only power), gatesim 24 of 24 pass; gate checks pass, every planted fault caught (clean16) |
| clk_core setup | 1.111 ns, 3% uncertainty, SS, 5% derate | met: SS +30.2 ps, TT +218.6, FF +295.0 in func (txoff +33.1 at SS); the armed path +39.7 ps in the stage | met: SS +10.1 ps, TT +183.2, FF +252.6 in func and txoff (clean16) |
| hold, func and txoff | 8 ps uncertainty, SS, TT, FF | met: SS +25.7 ps, TT +16.8, FF +8.9 | met: SS +30.3 ps, TT +17.0, FF +10.0 (clean16) |
| shift | 100 MHz, `scan_en` timed, SS, TT, FF | setup +2,242.6 ps at SS; hold SS +21.8, TT +16.0, FF +8.9 ps | setup +2,448.0 ps at SS; hold SS +30.3, TT +17.0, FF +10.0 ps (clean16) |
| slew, capacitance | Liberty and SDC limits | met at every corner | met at every corner (clean16) |
| clock pins | 60 ps slew at TT; port skew bars | 35.9 ps; passes; the changed leaf 18.1 ps | met: 43.7 ps at TT, 0 of 4,308 pins over; port skew bars pass (clean16) |
| clock tree (plan) | clk_core insertion <= 300 ps, skew <= 50 ps; clk_dac and clk_reg mean within 30 ps of clk_core's | clk_core 244.7 to 285.3 ps, skew 40.7 ps at SS (44.2 at FF); clk_dac and clk_reg pass | **not met**, listed open in tb/pending: clk_core 264.3 to 398.9 ps, skew 134.6 ps at SS (183.2 to 312.9 ps, skew 129.8 ps at FF), the latest the coefficient pair's registers; clk_dac and clk_reg pass, means 291.3 and 288.7 ps (clean16, own check) |
| static IR drop | at most 3% per rail at 1.25 x peak | VDD 1.10%, VDD_TX 2.12%, VSS 2.22% (estimates) | VDD 1.31%, VDD_TX 1.12%, VSS 1.19% at peak, bar 2.4% (estimates, clean16) |
| power | at the workload; release 2.0: at most 57.0 mW at TT | 64.99 mW at TT (estimate) | 52.03 mW at TT, goal 57.0 met (estimate, clean16) |
| standard-cell power | release 2.0: at most 90% of release 1.4's, power less macro power | about 18.1 mW (estimate) | 12.78 mW, bound 16.25 met (clean16, own check) |
| leakage | release 2.0: at most 2% above release 1.4's | 1.472 mW (estimate) | 1.477 mW, bound 1.501 met (estimate, clean16) |
| routing, DRC, LVS | no marker; every pin on its net | 0 router violations; routing, drc (83,909 stock markers, not judged) and lvs pass | 0 router violations; routing, drc (84,275 stock markers, not judged) and lvs pass (clean16) |
| equivalence, crossings | final netlist equal to synthesis and RTL; every crossing listed | equiv (against the patched RTL), rtl, crossings, structure pass | equiv, rtl, crossings (``pmc_iso`` through its synchroniser alone) and structure pass (clean16) |
| spare cells | every placed cell within 50 um of a group on its own supply; inputs tied, outputs unloaded, on the rail of their region, off chains and trees | spare check passes with the 17 spares in use held as logic | spare check and its planted faults pass on the final database (worst 45.6 um VDD_TX, 47.3 um VDD, clean16) |
| cells | about 50,000 (ceiling 100,000) | 51,633 logic cells and 926 spares and ties, 4,290 flip-flops and 124 spare (17 spares in use) | 54,187 logic cells, 4,308 flip-flops, 926 spares and ties; cell area 7,572.8 um2 (clean16) |
| outline | about 4:1 at 52%; die at most 64,500 um2 | unchanged; 53.9% placed | unchanged (clean16) |
| SLVT share | at most 25% of cells | 641 of 59,328 (1.1%) | 589 of 62,590 (0.9%); own check passes (clean16) |
| layers, bumps | signals to M7; M8, M9 power; 50 um bumps | met; bump check passes | met; bump check passes (clean16) |
| netlist simulations | power-state, reset and scan flush on the final netlist | all pass; chain 9 at 420 links; an error armed across power-down | power-state, reset and scan flush (chain 9 at 423 links) pass on the final netlist (clean16) |
| UPF | upf/txe.upf held to the final database; flat power intent by instance | flat file names 64 clamps, the new spare_aon1_and2_0 among them | the hierarchical UPF check passes on the final database (spare cells by their group's name); the flat power intent (two strategies, 64 clamp inputs) passes, and each of its 7 planted faults fails for its stated reason (clean16) |

## Closed and open

Closed at head:
- Head's layout signed off: run clean16, one `make signoff NUM_CORES=14` from a fresh worktree
  of 9facbfa, gave SIGNOFF PASS, as had iso5 (55c707e) before it. The clock pin slew that
  failed run iso3 (77.5 ps) reads 43.7 ps at TT; the clamps keep their RVT cells, so the
  hierarchical UPF check passes on the final database, the spare cells taking their domain from
  their group's name, and every planted flat-UPF fault fails for its stated reason
  (runs/iso.rst).
- The isolation mend: the always-on clk_core registers see ``pmc_iso`` only through its
  synchroniser, and the transmitter takes no block and starts no frame while the core clamps
  are set. The isolation testbench (both inputs of the fault) and the crossing check with
  ``pmc_iso`` as a synchroniser entry fail on the code before the mend and pass after it
  (runs/iso.rst); the interface, integration notes, plan, constraints and power intent state
  one rule for ``pmc_iso``.
- The seven reader questions of the interface specification settled in the documents.
- GRT-0229 in the global-route repair's incremental route: gone with the clock tree built
  without non-default rules (iso1 to iso3).
- The power plan from the folded RTL's sign-off power report and the RTL workload's register
  activity, reviewed before its RTL (PWR-R1 to PWR-R10, each fix in the plan); the power RTL
  with 112 bound gate checkers passing every testbench run and catching one planted enable
  fault per gate group; a second bank BIST testbench for the restart gap that a mutant showed;
  the clock stage for leaf gates meeting the tree targets after the tree (placement
  estimates); the own power estimate and the own check of the power goals that sign-off has no
  figure for.
- ECO 1's and ECO 2's RTL patches applied to rtl/, their bench patches to
  tb/power_state_tb.sv, and release 1.4's testbench taken into tb/ as its locked copy holds
  it; the DAC_TEST crossings in constraints/func.sdc and in signoff/txe.toml; every run of
  release 1.4's bench in design.json, and the bank BIST testbench as a second bench.
- On the folded RTL (run fold at 99981e6): bench 17 of 17, coverage 99.8% of lines and
  99.0% of branches, mutants 29 of 30 (96.7%) and 19 of 20 (95.0%), the scores of release 1.4,
  with survivors 16 (`parity_words + 1` with bit 2 inverted) and 90 (the frame-buffer BIST's
  `pipeline_idle` stuck at 1), both explained in runs/mutants.rst.
- Mutant 5 of seed 3 (bank 0's BIST comparator stuck) by release: it survives releases 1.1
  and 1.2, whose bist run plants its fault in bank 6 only; in release 1.3 only the bank BIST
  testbench catches it, and that bench counts for mutants but not at a release; from release
  1.4 on, txe_tb's bist run plants a fault in every bank and catches it. On the folded RTL
  (run fold-seed3 at 99981e6) the seed 3 draw gives 29 of 30 by txe_tb alone, mutant 5 caught
  and survivors 1 and 103.

Open:
- The plan's clk_core tree targets are not met on the routed database (own check, clean16:
  clk_core 264.3 to 398.9 ps, skew 134.6 ps at SS, 183.2 to 312.9 ps, skew 129.8 ps at FF,
  against at most 300 and 50 ps); tb/pending lists the four misses, so the clock check and
  `make signoff` report them with their figures and end OPEN. The tree balances to 303.1 ps on
  placement estimates, and the routed always-on taps come later than the gated ones. Closing them needs the tree balanced on routed wires
  inside a tap, which the ECO stage's tune, moving whole taps, does not do.
- Setup at SS is +10.1 ps (clean16, from coefficient register ``coef[52]`` to pair 0's
  precoder lookahead), against release 1.4's +30.2 ps; in iso5 it was +1.5 ps, from a bank
  BIST comparator's copy of busy to its mismatch register, and a gate enable from the same
  copies needed the ECO stage's second functional round in both runs (-9.6 and -10.1 ps after
  the first). The margin is thin; it was not analysed further.
- A make signoff in another checkout path gives another final database: clean16 and iso5, with
  the same flow scripts, part from the ECO stage's second functional round on. Sign-off
  figures hold for the run that made them, not bit for bit for another path.
- No release has been cut from head; the release bars (`--release`) were not run.
- The ECO stage's shift round adds hold buffers on shared segments of long functional paths
  (iso2: a comparator path went from about -40 to -126.1 ps at SS), which the functional round
  then repairs.
- The isolation testbench's accept check runs at RTL only; the mutants check builds the benches
  on a flattened netlist without the framer instance, where it prints a note instead. Its
  expected frame comes from a clean start of the same design, not from the reference model.
- The ECO stage's clock tune moves only tap pads and the leaf drivers, not the raised gates,
  gate pads and copies.
- Hold repair after the tree added 1,260 buffers in func in run cts-gates (812 in release 1.4).
- The bound gate checks run on RTL only and outside the sign-off command's bench, which refuses
  a bench that reaches inside the design; the TX branch gate and the banks' clock-hold term have
  no checker.
- Mutants 92, 106 and 109 (SRAM gate enables) survive as power-only changes.
- The locked testbench files differ from those in tb/ at the commits of releases 1.1 to 1.4,
  so the lock check fails at each of them against the lock as it now stands.
- The SRAMs have typical-only views: timing through their pins at SS and FF, their power and
  their part of the static drop are estimates.
- The drc check samples 133 of the die's 663 windows, and the stock markers are not judged.
- Two mutants survive at seed 3 of the folded RTL as of release 1.4's (1 and 103, runs/mutants.rst).
- eco/eco2_drc.py of release 1.4 listed 6 router-checker markers of one changed net alone and
  63 between held nets alone on release 1.4's final database, which sign-off's routing check
  does not report; they were not examined one by one, and stay open in release 1.4's record.
- No parent level has read the hand-off views of any release.

## Build and test

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and Python 3.

The test command is `bash .ci/run`, which runs `make ci`: lock, design, bench, coverage and
mutants through `signoff` beside synthesis and placement, the proofs behind the multicycle
paths into the banks' write data (each also on its planted fault, where it must fail), every
testbench run on RTL with the clock gate checks bound (`make gate-checks`), early
sign-off on the placed database, the own checks that hold a placed database with the UPF
check and its planted faults, and the spare stage on the placed database with the spare check
and its planted faults. It prints one line a step with its time and `ci: N passed, M failed`.
The CI of 5753a1d passed its 8 steps in about 18 min from a fresh clone with an empty HOME, on
the development machine at low priority beside the release parts of clean16 (placement and the
function checks side by side 725 s, gate checks 75 s, early sign-off 62 s, placed checks with
the UPF faults 107 s, spare check 112 s); later commits change only documents and records.
Release 1.4's CI took 28 min.

`make signoff` builds head from a clean checkout: the flow to GDS with its ECO stage,
`signoff run signoff/txe.toml --record`, the netlist simulations, the own checks, the spare
check, the flat power intent, the views and the picture. The flow runs on 14 threads unless
`NUM_CORES` names another count; its databases repeat only at the same count, and every layout
named here was built with 14. Each part's time goes to build/signoff_time.txt, its output to
build/signoff_parts/, and the flow's stage times to build/stage_times.txt. The last lines
print every miss that tb/pending lists as open, with the figure this run measured, and one
verdict: `signoff: FAIL` with the parts that failed (make exits 2), `signoff: OPEN` when every
part passed but for listed misses (exit 0), or `signoff: PASS` when nothing is open.

| command | what it does |
|---|---|
| `make synth` | synthesis at the slow corner and the scan flip-flop swap |
| `make floorplan`, `make place` | floorplan and grid, placement with port buffers and scan stitching |
| `make cts`, `make grt`, `make route` | the clk_core trunk and clock tree, shift hold repair, repair on global-route parasitics, the spare cells, global and detailed routing |
| `make eco` | the ECO stage on the routed database: its parasitics, a round in shift that first tunes the clock taps on them (`ECO_CLOCK=0` leaves the tree alone), two in func, each round cutting clock nets over 55 ps at SS on its extracted wires, and a shift check round that routes only if it finds something to repair, then threshold-voltage swaps for the last hold paths (`ECO_REPAIR=0` reports the routed timing only) |
| `make final` | fill, final report and GDS of the ECO result |
| `make signoff` | the release run above |
| `make checks`, `make checks-placed` | own checks on the latest database (domains, SLVT share, utilisation, floorplan, bumps, clocks, UPF), or those that hold a placed one; the clock check prints a miss that tb/pending lists (`own:check_clocks:CORNER:CLOCK:ITEM`) as a listed miss with its figure and ends OPEN |
| `make check-clocks-fault` | the clock check at SS on tb/pending with a row under which nothing fails, with a row it can't read, and without its clock rows; each must fail it for its own reason |
| `make check-power-goals`, `make check-power-goals-fault` | release 2.0's standard-cell power bound and each SRAM's counted power on a sign-off run's report (scripts/check_power_goals.py); the same on a copy with one frame buffer's row lowered, which must fail |
| `make gate-checks`, `make gate-checks-faults` | every run of the testbench on RTL with the clock gate checks of tb/txe_gate_checks.sv bound, and every checker seen once; each gate group's planted enable fault (tests/faults/gate_*.patch, applied to a copy), which its checks must catch |
| `make check-upf-fault` | the UPF check on each planted bad UPF in tests/faults (upf_*.patch) and on a copy of the database with one planted fault (upf_db_*.tcl), each of which must fail |
| `make upf-flat`, `make check-upf-flat`, `make check-upf-flat-fault` | the flat power intent by instance of the final database (scripts/write_upf.tcl), its check, and the check on each planted writer fault |
| `make check-shift-write` | the proofs behind the multicycle paths into the banks' write data (`check-shift-write-fault`: each on its planted fault, which must fail) |
| `make sims` | power-state, reset and scan flush simulations on the latest netlist |
| `make views`, `make views-release` | hand-off views: GDS, LEF, netlist, SPEF, Liberty per mode and corner, SDC per mode; with the spare map and the flat power intent |
| `make check-spares`, `make check-spares-fault`, `make spare-map` | the spare check on a database (the final one by default); each planted fault in tests/faults/spare_*.tcl, which must fail, and the check on a database without spares; the spare map |
| `make spare-ci` | CI: the spare stage on the placed database, the spare check and its planted faults |
| `make power-estimate POWER_DB=<odb> POWER_OUT=<folder>` | own power estimate with OpenSTA at TT (not the sign-off figure): the stage's netlist simulated on the workload in Verilator, each pin's activity set from the steady-state window, placement parasitics unless `POWER_SPEF` names a SPEF; tables by group and by unit |
| `make power-units POWER_TSV=<instances.tsv> POWER_DB=<odb>` | the sign-off power check's per-instance report summed by unit |
| `make register-activity` | the RTL workload's share of cycles in which each register group changes, and the read buses' toggles |
| `make power-faults` | each of the power scripts on a bad input, where it must fail |
| `make clock-taps` | report of the clk_core tree by tap on the final database |
| `make picture-final`, `make picture-routed` | the final database's picture; the routed metal of the final GDS |
| `make ci` | the CI run |

Work goes to build/ (a link to a cache folder on the development machine, a plain folder in a
fresh clone). The vectors in tests/cases/ are written by `python3 model/write_vectors.py`.
