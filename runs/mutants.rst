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
