Runs iso1 to iso3: the isolation mend, laid out and signed off
==============================================================

Cause
-----

``pmc_iso`` is a clk_reg input and asynchronous to clk_core, but every clamp took it directly,
and 57 of the 64 clamped signals feed clk_core registers on VDD: the FIFO's push and word, the
banks' read enable and address, TX_BUSY, frame done, CRC insertion and the frame-buffer BIST's
status. An edge of ``pmc_iso`` near a clk_core edge could so split the FIFO's write pointer,
the frame counter or a bank controller's choice between an encoder read and a waiting bank
write. The crossing check did not see it, because ``pmc_iso`` was listed as static on the
ground that it changes only while the transmitter is idle or in reset, which the interface
does not promise. The same cause let the framer take blocks while ``pcs_ready`` was 0 at the
port: nothing in the VDD_TX domain knew that the clamps were set, so after a TX-domain reset
with ``pmc_iso`` still 1 the framer raised its own ready and took the block on ``pcs_data`` in
every cycle until the clamps opened.

Fix
---

The clamps are two banks. ``u_clamp_port`` (``pcs_ready``, ``scan_out[5:0]``) stays on
``pmc_iso``, so the port rules hold as before. ``u_clamp_core`` (the other 57) takes the
output of ``u_iso_sync``, the two-stage clk_core synchroniser that the CSR already read, so an
edge of ``pmc_iso`` reaches every always-on clk_core register at a clk_core edge. The
transmitter's enable is held at 0 while the synchronised isolation is set, so the framer takes
no block and starts no frame with the core clamps set, and after the clamps open it takes
blocks only once ``pcs_ready`` is 1 at the port (from the third clk_core edge after
``pmc_iso`` falls). When ``pmc_iso`` rises in traffic, the framer can still take the blocks of
three clk_core edges (four at a setup-window hit) that the port already refuses; they belong to
the frame in flight, which is lost, and the interface says so. The power intent has two
isolation strategies (``pmc_iso`` and ``u_aon/iso_sync``), the own UPF check follows each
clamp's control to its strategy's signal, txoff holds the core clamps' control at 1 as well,
and the crossing entry for ``pmc_iso`` is a synchroniser ending at ``u_iso_sync``'s first
stage.

Tests before and after
----------------------

tb/txe_iso_tb.sv runs the two inputs of the fault: ``iso_recover`` (``pmc_iso`` set in
traffic, a TX-domain reset 110 clk_core cycles later, the clamps cleared two clk_reg cycles
after it) and ``iso_restore`` (TX_ENABLE written while VDD_TX is off, then the restore), with
the PCS offering a new block in every cycle. It compares the first frame after the clamps open
with a clean start's from the same 50 blocks, checks the framer's accept against ``pcs_ready``
at the port outside the three-edge window, and ``pcs_ready`` at 0 while ``pmc_iso`` is 1.

.. list-table::
   :header-rows: 1

   * - check
     - d29f82d (before)
     - ddbb755 (after)
   * - iso_recover first frame
     - FAIL, 256 of 256 DAC words differ
     - PASS
   * - iso_recover accept
     - FAIL, 51 blocks taken with ``pcs_ready`` 0
     - PASS, 3 taken within the window
   * - iso_restore first frame
     - FAIL, 256 of 256 DAC words differ
     - PASS
   * - iso_restore accept
     - FAIL, 16 blocks taken with ``pcs_ready`` 0
     - PASS, none in the window
   * - crossings (the new ``pmc_iso`` entry)
     - FAIL, 840 crossings from ``pmc_iso`` unlisted: FIFO 667, bank controllers 108, CSR 41,
       bank BIST 24
     - PASS, 15 of 15 items

The crossing runs read each commit's synthesised netlist (``signoff run --only crossings``
with ``files.odb`` at 1_synth.odb, 32 and 34 s). With a window of two edges ``iso_recover``
fails by one block, so three is the window in simulation; the fourth edge of a setup-window
hit cannot occur at zero delay. Moving ``pmc_iso`` to 0.005 or 1.105 ns after a clk_core edge
gives the same results. The bench's accept check reaches the framer through a bind; in the
mutants check, which builds the benches on a flattened netlist, that check prints a note and
does not run, so no mutant is credited to it.

Runs
----

iso1 took the mended RTL (5e6c523, with the clock tree of 4f47532) through synthesis,
placement, the clock tree and both global routes at eight threads, then detailed routing at
fourteen (0 violations in 15.4 min). Its earlier attempt on the power RTL had stopped in the
global-route repair's incremental route with GRT-0229 (edge usage 65,535). The global router's
public bug reports trace such a wrapped usage to a rip-up of a net with a non-default rule being
refunded by the wrong amount, and the tree builder gives clock nets its half-spacing rule by
default, so the clock tree is now built with ``-apply_ndr none``. In iso1 the global route ended
with 0 overflow and the repair's incremental route completed. Its routed timing missed setup by
85.5 ps at SS from the bank BIST's ``busy``, which drove all 2,304 isolation AND gates of the
comparators along the bank row. Each comparator now takes its own registered copy of ``busy``
(674f1db), and iso1 was stopped in its ECO stage.

iso2 is one ``make signoff NUM_CORES=14`` from an empty build folder, in a worktree of 674f1db
at /var/cache/txe-s29/rel. From RTL to GDS it took 1 h 34 min (07:56:13 to 09:30:39), and the
sign-off run 13.8 min.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis, scan swap, floorplan and grid
     - 2.2
     - 58,127 cells after synthesis
   * - placement
     - 7.5
     -
   * - clock tree, shift hold
     - 7.6
     -
   * - first global route and its repair, spare cells
     - 11.9
     -
   * - global route and its repair
     - 8.3
     - 0 overflow; setup +0.1 ps at SS, hold +10.0 ps at FF (global-route parasitics)
   * - detailed routing
     - 14.6
     - 0 violations
   * - ECO: extraction, shift round (a second attempt after DRT-1231), functional round,
       shift check, hold swap
     - 37.8
     - routed: setup -41.4 ps at SS (``pcs_valid`` into the framer), hold -15.7 ps at FF;
       after the shift round -126.1 ps at SS on a comparator, where the shift round's hold
       buffers sat; after the functional round +5.3 ps and +10.0 ps
   * - final stage
     - 4.0
     -

Its sign-off run (``signoff run signoff/txe.toml --record``) ended in SIGNOFF FAIL, 28 passed,
on one check, the clock pin slew::

    FAIL  clocks       24 of 27 items passed, 378 s
            fail slew/func/TT: 206.36 ps (at most 60), u_aon/u_gen_bist.fail[3]$_SDFFE_PP0P_/CLK; 60 of 4308 pins over

The 58 register pins over the bar hang on nine leaf nets whose drivers lay 40 to 140 um from
their registers across a bank: three leaves of the coefficient hold clock, two of the bank BIST
clock, three of the repair's wire repeaters on clock nets, and split copies of the staging-word
gates; one FIFO entry gate with 41 registers read 60 to 62 ps. Setup (+5.3 ps at SS), hold,
crossings, equivalence with RTL and synthesis, power (44.28 mW), drop, DRC, LVS and the rest
passed. The own power-goal check failed on the macro loads: the gated banks' views gave 1.773
to 1.815 mW beside the 1.43 mW added (3.20 to 3.25 mW against 4.0), the frame buffers' 0.519
mW beside 0.77 (1.29 against 1.5). The adds are now 2.23 and 0.99 mW, and the ECO stage's
first round moves every leaf clock driver more than 12 um from its registers' centre onto the
register nearest it (flow/clock_leaves.tcl, 25 drivers on iso2's database, f7600d9).

iso3 is iso2's routed database taken again through the ECO stage, the final stage and the
release parts at f7600d9, in the same worktree (``make -o route final NUM_CORES=14``, then
``make -o final signoff NUM_CORES=14``): ECO and final stages 41 min (09:50:22 to 10:31:16;
the shift round again needed a second attempt after DRT-1231), sign-off run 14.9 min. The first round moved
25 leaf drivers; the functional round then started from -141.4 ps of setup at SS and -43.6 ps
of hold and ended at +9.2 ps and +10.0 ps.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.4
     - iso3
   * - setup, func SS / TT / FF (ps)
     - +30.2 / +218.6 / +295.0
     - +9.2 / +190.9 / +272.4
   * - hold, func SS / TT / FF (ps)
     - +25.7 / +16.8 / +8.9
     - +26.4 / +16.2 / +10.0
   * - shift: setup SS, hold SS / TT / FF (ps)
     - +2,242.6; +21.8 / +16.0 / +8.9
     - +2,492.5; +19.8 / +14.2 / +9.3
   * - clock pin slew at TT (bar 60 ps)
     - 35.9 ps
     - 77.5 ps, 21 of 4,308 pins over (FAIL)
   * - power at TT on the workload
     - 64.99 mW
     - 51.92 mW (clock 4.13, sequential 2.79, combinational 5.76, macros 39.24, leakage
       1.475)
   * - static drop VDD / VDD_TX / VSS (bar 2.4% at peak)
     - 1.10 / 2.12 / 2.22%
     - 1.08 / 1.01 / 1.15%
   * - cells, flip-flops, utilisation
     - 51,633 logic cells, 4,290, 53.9%
     - 54,187 logic cells, 4,308, 54.5%
   * - mutants, all / control
     - 96.7% / 95.0%
     - 100% / 85.0%

Setup at SS is 21 ps below release 1.4's. The worst path runs from a coefficient register to a
precoder's look-ahead register, and the functional round of the ECO stage repaired it to +9.2
ps; why it is tighter than in release 1.4 was not analysed. Sign-off's power counts each bank at 4.0 mW and each frame buffer at
1.5 mW (the adds of f7600d9), and the own power-goal check passes: standard cells 12.69 mW
(bound 16.25), every SRAM at its stated load.

The clock pin slew is the one failed check. The 21 pins hang on two split copies of the
staging-word gates (12 pins, 69.7 to 75.6 ps), whose 16 registers spread over about 45 um of
the bank row with the gate already near their centre, on one comparator's copy of busy (63.5
ps) and on one FIFO entry gate with 41 registers (60.6 to 61.6 ps). Moving a driver does not
help these; splitting the staging-word copies further, or a buffer level under them, would,
and needs a new clock stage.

The release parts of ``make signoff`` on iso3's final database, with their times:

.. list-table::
   :header-rows: 1

   * - part
     - seconds
     - result
   * - sign-off run
     - 896
     - SIGNOFF FAIL, clock pin slew alone
   * - power goals and their planted fault
     - 2
     - pass: standard cells 12.687 mW, banks 4.003 to 4.046 mW, frame buffers 1.509 mW
   * - gate checks and their planted faults
     - 726
     - pass, every fault caught
   * - netlist simulations
     - 213
     - reset, scan flush and power-state pass
   * - own checks
     - 119
     - utilisation, domains, SLVT, floorplan and bumps pass; clocks and UPF fail
   * - spare check and its planted faults
     - 77
     - pass (worst 45.56 um VDD_TX, 47.46 um VDD)
   * - flat power intent, its check and planted faults
     - 291
     - the flat file (57 clamp inputs on the synchroniser, 7 on ``pmc_iso``) passes; the fault
       that drops a clamp is not caught
   * - views
     - 986
     - pass
   * - picture
     - 7
     - runs/iso3.png

The own clock check reads clk_core at SS from 228.1 to 413.7 ps, skew 185.6 ps (at FF 167.6 to
312.5 ps, skew 144.9 ps), the latest registers on the bank BIST's gated clock, whose registers
lie beside every bank along the row; on iso2's routed database before the ECO stage the same
check read up to 491.0 ps, so the leaf moves shortened it. clk_dac's and clk_reg's means are
335.2 and 329.8 ps at SS. The hierarchical UPF check fails on 296 items of the final database:
PD_TX names only u_tx, so the VDD_TX spare groups' cells read as misplaced, one core clamp is
an AND2x2 at SLVT after the ECO stage, and one buffer placed in the TX region is assigned to
PD_AON. The flat power intent names every cell by its supply and passes. The dropped-clamp fault
names a net of a placed database, which the final database no longer has.

Not run: a fresh ``make signoff`` of f7600d9 as one command, and the bit-for-bit repeat of
iso2.

Runs iso4 and iso5: the clock stage for spread gates, and the clamps held
-------------------------------------------------------------------------

What iso3's final database showed, read with OpenSTA on sign-off's extracted parasitics (TT for
slew, SS for arrivals):

- The bank BIST's gate (45 registers beside the banks, 78 fF) was given to the tree builder,
  which put an H-tree of three levels and the repair's wire repeaters under a gate that the
  trunk clocked like a flip-flop. Its registers came at up to 413.7 ps at SS, and its tap,
  with no pad, set the padding of every other tap: the median register read 329.8 ps.
- Each copy of a split gate hung on its gate's own clock net. One leaf of the tree carried seven
  copies of the staging-word gates across 45 um and read 136 ps at their clock pins at TT (76
  ps on placement estimates at SS); the gates passed that edge to their staging registers (69.7
  to 77.5 ps), and two FIFO entry gates saw 117 to 120 ps at their clock pins.
- Core clamp ``g_bit[0]`` was an AND2x2 at SLVT from the clock stage's setup repair on, so the
  hierarchical UPF check found a clamp cell that its strategy does not name and a buffer before
  it that then served no clamp; the flat file's dropped-clamp fault failed for that reason
  rather than its own.

The changes (a814e84 to 55c707e): a gate over 60 fF is copied into parts of at most 40 fF and
80 um before the tree; a copy made after the tree takes its clock from the tree's nearest leaf
of the same clock and branch; leaves of buffers are cut after the gates', all at 45 ps on
placement estimates; every ECO round cuts clock nets of two sinks or more over 55 ps at SS on
its extracted wires; the ECO stage has a second functional round; timing repair holds the
clamps in every stage (flow/clamps.tcl); the UPF check takes the spare cells' domain from their
group's name, with a planted fault of its own (2f8a78d).

iso4 took iso2's placed database (674f1db; placement's scripts and the RTL are unchanged since)
in a copy of the tree through the clock stage, both global routes and detailed routing at
fourteen threads, then the ECO stage and the final stage, with the scripts of each change as it
was made: the clock stage at a814e84 and 8122aca, the ECO stage at 19b9d0d, whose first
functional round ended at -9.0 ps at SS on one gate enable (``compare_busy`` of comparator 7
to a copy of staging word 0's gate), and the second functional round of 55c707e on that
round's database (+1.4 ps). Its sign-off run, without ``--record``, passed every check but the
record comparison (29 passed; without ``--record`` that check holds the figures to the row
that release 1.1 recorded for txe in runs/signoff.csv): setup +1.4 ps at SS, clock pin slew 43.7 ps at TT with no
pin over, power 52.03 mW. The own clock check read clk_core 264.3 to 398.8 ps at SS (mean
293.2, skew 134.5; the latest the coefficient pair's registers), the hierarchical and the flat
UPF checks passed, and every planted flat-UPF fault, the dropped clamp among them, failed for
its stated reason.

iso5 is ``make signoff NUM_CORES=14`` from an empty build folder in a worktree of 8122aca at
/var/cache/txe-s36/rel. Its placed, clock-tree and global-route databases are iso4's bit for
bit (md5 of 3_place.odb, 4_cts.odb and 5_1_grt.odb equal), and so is its routed database. The
worktree was moved to 19b9d0d during detailed routing (the files that changed are read only by
the ECO stage; the clock stage's new default of four sinks is the value written there before),
the run was stopped in its ECO stage when iso4's first functional round showed the miss, and it
was started again from the routed database at 55c707e with ``make -o route signoff
NUM_CORES=14``.

Its ECO stage: the shift round found 11 clock pins over 55 ps at SS on the routed wires, tuned
the taps (clk_core 247.9 to 481.1 ps at SS as routed, with the late derate), moved 23 leaf
drivers and cut 7 clock nets; from then on no round found a clock pin over 55 ps. The first
functional round took setup from -42.4 to -9.6 ps at SS, the second to +1.5 ps (4 cells, 12
nets routed again), the shift check found nothing to repair, and the hold swap none.

.. list-table::
   :header-rows: 1

   * - ECO round
     - cells added
     - nets routed again
     - setup / hold after (ps, the round's own extraction)
     - seconds
   * - shift, with the clock tune and cuts
     - 267
     - 580
     - +2,454.3 / -35.6 (shift)
     - 1,160
   * - functional
     - 117
     - 239
     - -9.6 / +10.0
     - 822
   * - functional, second
     - 4
     - 12
     - +1.5 / +10.0
     - 767
   * - shift check
     - 0
     - 0
     - +2,427.5 / +10.0 (before; nothing to repair)
     - 56

Its sign-off run (``signoff run signoff/txe.toml -j 14 --record``, 816 s) ended in **SIGNOFF
PASS**, 29 passed, and recorded its figures as txe's row of runs/signoff.csv::

    PASS  clocks       27 of 27 items passed
    SIGNOFF PASS txe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - iso3
     - iso5
   * - setup, func SS / TT / FF (ps)
     - +9.2 / +190.9 / +272.4
     - +1.5 / +184.1 / +253.9
   * - hold, func SS / TT / FF (ps)
     - +26.4 / +16.2 / +10.0
     - +30.3 / +17.1 / +10.0
   * - shift: setup SS, hold SS / TT / FF (ps)
     - +2,492.5; +19.8 / +14.2 / +9.3
     - +2,449.2; +30.3 / +17.1 / +10.0
   * - clock pin slew at TT (bar 60 ps)
     - 77.5 ps, 21 of 4,308 pins over
     - 43.7 ps, none over
   * - power at TT on the workload
     - 51.92 mW
     - 52.03 mW (leakage 1.477 mW, summed from sign-off's instance table)
   * - static drop VDD / VDD_TX / VSS (bar 2.4% at peak)
     - 1.08 / 1.01 / 1.15%
     - 1.31 / 1.12 / 1.19%
   * - cell area, wire length
     - --
     - 7,572.8 um2, 645,650 um
   * - mutants, all / control
     - 100% / 85.0%
     - 100% / 85.0%

The worst setup path at SS runs from comparator 7's copy of the bank BIST's busy to its
mismatch register (+1.5 ps), 28.7 ps under release 1.4's worst; it was not analysed further.

The release parts of ``make signoff`` on iso5's final database, with their times; the command
exits 2 because the own checks' part failed on the clock check alone:

.. list-table::
   :header-rows: 1

   * - part
     - seconds
     - result
   * - sign-off run
     - 816
     - SIGNOFF PASS, 29 passed
   * - power goals and their planted fault
     - 3
     - pass: standard cells 12.777 mW (bound 16.25)
   * - gate checks and their planted faults
     - 658
     - pass, every fault caught
   * - netlist simulations
     - 173
     - reset, scan flush (chain 9 at 423 links) and power-state pass
   * - own checks
     - 118
     - utilisation (53.0%), domains, SLVT, floorplan, bumps and the hierarchical UPF check pass;
       the clock check fails on the plan's clk_core targets
   * - spare check and its planted faults
     - 59
     - pass (worst 45.55 um VDD_TX, 47.33 um VDD)
   * - flat power intent, its check and planted faults
     - 246
     - the flat file (PD_TX 40,442 cells, 64 clamp inputs) passes; all 7 planted faults fail for
       their stated reasons, the dropped clamp among them
   * - views
     - 930
     - pass
   * - picture
     - 7
     - runs/iso5.png

From RTL to the routed database the run took 3,348 s of stage time (detailed routing 1,706 s);
the ECO stage's four rounds 2,805 s and the final stage 227 s.

The own clock check reads clk_core at SS from 264.3 to 398.9 ps (mean 293.2 ps), skew 134.5 ps
(the gated TX branch 264.3 to 328.0 ps, the always-on branch 267.8 to 398.9 ps, the latest the
coefficient pair's registers), and at FF 183.2 to 312.9 ps, skew 129.7 ps; clk_dac's and
clk_reg's means are 291.4 and 288.7 ps at SS, within 2 and 5 ps of clk_core's, and pass. iso3
read 228.1 to 413.7 ps at SS, skew 185.6 ps. The plan's targets (300 ps, 50 ps) stay open.

The hierarchical UPF check passes: PD_AON and PD_TX hold their cells, 406 VDD_TX spare cells
and 520 always-on ones by their group's name, every clamp an AND2x2 at RVT.

runs/iso5.png is iso5's final layout, drawn by ``make picture-final``: cells by the rail on
their power pin (VDD_TX orange, VDD blue), SRAMs grey, the clock gates as green squares.

