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
