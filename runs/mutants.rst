Mutants: survivors and what they change
=======================================

``signoff run signoff/txe.toml --only coverage,mutants`` passes both bars at the default draw
(CI runs at b4bbf02 and c44b6b7) and at seeds 2 and 3 (bench at 0c58675). A survivor is answered with a
better test; where the bench cannot see a survivor from the ports, the reason is given here.
The reasons come from reading the RTL and the specification and, where stated, from running the
bench on the mutant.

Default draw (CI, b4bbf02):

- 15, txe_ldpc_ctrl ``parity_words + 1`` with bit 2 inverted. The counter still reads non-zero
  from the first parity write and 6 at the end. The mapper first asks for word 51 at least
  231 cycles after the swap and the chain writes its last word at 82, so the parity interlock
  never engages.
- 90, txe_fb_bist ``pipeline_idle`` stuck at 1 in the start condition. The CSR refuses a
  frame-buffer BIST start unless the transmitter is stopped and idle, so this term never acts.

Earlier draws and other seeds:

- 110, txe_regif ``hold_write`` inverted while no request is held. clk_core copies it only two
  or three cycles after the request rises, when it is stable again.
- 13, ``tx_busy`` one cycle late at the start of a TX-domain reset: only a STATUS read in that
  cycle sees it, and the specification leaves the reset's timing open by a cycle.
- 18, the clamp of ``scan_out[1]``: the scan tail is constant 0 in RTL.
- 96, ``last_symbol`` loaded every cycle: the FIFO takes it only after an advance, when it is
  the same.
- 102, the flush acknowledge inverted: ``pcs_ready`` returns after 10 clk_core cycles instead
  of 12 or 13 (bench run on the mutant); the specification bounds the flush only from above.
- 103, the framer's ``write_enable`` without reset: one extra frame-buffer write at the reset
  edge, always overwritten before it is read.
- 1, idle reads by the mapper, discarded at the next start.

Seed 3 found two real gaps, now tested: bank 6 was never written through BANK_CMD, and the
frame-buffer BIST's length was not checked.

Release 1.2 (ECO 1)
-------------------

``signoff run signoff/txe-eco1.toml --only mutants`` on the patched copy (bench at 52ac776):
the default draw catches 29 of 30 and 19 of 20 (one control mutant proved equivalent). Its two
survivors are 15 and 90 above. All seven mutants drawn in the changed modules (txe_regif,
txe_outstage, txe_aon) are caught. Seed 2 passes with survivors listed above. Seed 3 passes
(28 of 30, 19 of 20) with two survivors not listed before:

- 103, txe_regif ``core_acknowledge_sync`` stuck at 1 in the ``reg_rdata`` logic. The read
  data register then also loads while ``reg_ack`` is 0, where the interface specification
  gives ``reg_rdata`` no value, so no test from the specification can see it. Left as a
  survivor.
- 5, txe_gen_bist ``g_compare[0].mismatch_seen`` stuck at 0. The bist run plants its bank
  fault in bank 6 only, so a fault in bank 0's comparator goes unseen. This is a gap of
  release 1.1's bist run, listed here and not yet tested.

Release 1.3
-----------

Mutant 5 of seed 3 is now tested. A second testbench, ``txe_gen_bist_tb``, starts the bank BIST
once with the transmitter stopped and checks what the interface specification gives for it.
BIST_STATUS must read GEN_DONE with exactly the GEN_FAIL bit of the faulty bank, the BIST must
not be seen ended before its 2,584 clk_core cycles, and the staging register must read back its
start value. Its ten runs plant no fault, or one stuck cell in bank 0, 1 and so on to bank 8
through the bank model (``+gen_fault``), at addresses and bits spread over the array and stuck at
0 or 1. A comparator or sticky fail bit stuck at 0 in any bank therefore fails the run of that
bank. Each run simulates about 4 us.

We first ran the new bench outside signoff, with Verilator, on a copy of the RTL with bank 0's
``mismatch_seen`` held at 0 and on one with bank 3's held at 0. In each case the run of that bank
fails and the other nine pass::

  ERROR 3771000 ps: BIST_STATUS after the bank BIST is 00010000, expected 00010001 (bank 0)
  ERROR 3771000 ps: BIST_STATUS after the bank BIST is 00010000, expected 00010008 (bank 3)

Then ``signoff run --only mutants --seed 3`` ran on release 1.2's patched copy, with the second
bench added to its configuration as signoff/txe-spare.toml now holds it (bench at 5719c1e):

.. list-table::
   :header-rows: 1

   * - benches
     - all
     - control
     - survivors
   * - ``txe_tb`` only
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 1, 5, 103
   * - ``txe_tb`` and ``txe_gen_bist_tb``
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 1, 103

The draw is the same in both runs, and only mutant 5 changes. The run with the fault in bank 0
catches it. Survivors 1 and 103 are explained above.

Note that the command counts a second testbench for mutants and coverage only. The bench check
does not run it, and at a release only ``txe_tb`` counts (the command reports 93.3% of the seed 3
draw by the design's own bench alone). ``txe_tb`` already has the twelve runs that the command
allows. The default draw and seed 2 were not run again.

Release 2.0: ECO 1 and ECO 2 folded into the RTL
------------------------------------------------

``signoff run signoff/txe.toml --only coverage,mutants`` on the folded RTL at 99981e6 (run
fold-mutants), with the bank BIST testbench as the configuration's second bench: lines 99.8%,
branches 99.0%, mutants 29 of 30 (96.7%) and 19 of 20 (95.0%), by the design's own bench alone
too, as release 1.4's. The survivors are 16 (``parity_words + 1`` with bit 2 inverted, the
same change as 15 of the first draw above, under a new number) and 90 (above).

``--only mutants --seed 3`` at the same commit (run fold-seed3): 29 of 30 (96.7%) and 19 of 20
(95.0%) by txe_tb alone, survivors 1 and 103 (above). Mutant 5 is caught by txe_tb itself,
whose bist run now plants a fault in every bank.

Release 2.0: the power RTL
--------------------------

``signoff run signoff/txe.toml --only lock,design,bench,coverage,mutants`` on the power RTL at
e884588 (run gated-mutants, with both bank BIST testbenches): bench 17 of 17, lines 99.8%,
branches 99.1%, mutants 30 of 30 (100%; 96.7% by txe_tb alone) and 17 of 20 in control logic
(85.0%, the bar is 70%). Three control mutants survive, each in the enable of a clock gate on an
SRAM clock pin:

- 92, bank 0's gate enable with ``rst_n`` inverted in its reset term: the clock also runs in
  every cycle after reset and stops in reset, where the registered ``ce_in`` is 0. It costs only
  power.
- 106, frame buffer 0's read-port gate without its reset term: the read clock then stops during
  the TX-domain reset, where ``ren_in`` is 0, so no read is lost. It loses only the latch's
  known state after power-on, which the power-state simulation watches on the netlist.
- 109, bank 6's ``clock_hold`` stuck at 1: the bank clock runs in every cycle, as in release 1.4.
  It costs only power.

The proof that replaces an equivalent mutant treats the SRAM clock pin as an output, so these
stay survivors. The opposite faults, an enable that stays 0 where the SRAM port is used, are
caught: ``make gate-checks-faults`` plants one on bank 0 and on frame buffer 0's read port, and
the bound checks fail on each (besides the functional failures they cause).

An earlier draw on the same RTL, before the second bank BIST testbench, left mutant 30 alive:
bank 8's fail bit not cleared by a new start. No bench ran the bank BIST twice. The new bench
``txe_gen_bist_restart_tb`` runs it twice with a stuck cell in bank 0, 4 or 8 and reads
BIST_STATUS just after the second start; on a copy of the RTL with that change it fails in the
bank 8 run (``BIST_STATUS just after the second start is 00000100, expected 0``) and passes on
the RTL itself.
