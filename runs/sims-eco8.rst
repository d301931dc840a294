sims-eco8: netlist simulations on eco8's final netlist
======================================================

``make sims`` at 07e252a on eco8's final database (eco/6_final.odb after the hold swap),
netlist written by scripts/sim/write_netlist.tcl, Icarus, one process: 4 min 54 s in all,
netlist writing included.

.. code-block:: text

   note: scan_out 1111xx111111, chains end on flip-flops without reset
   XRESET PASS
   note: chain 0: 395 flip-flops, 224 bits out as shifted in       (chains 1-5 the same)
   note: chain 6: 418 flip-flops, 201 bits out as shifted in       (7: 419, 8: 418, 9: 419)
   note: chain 10: 114 flip-flops, 505 bits out as shifted in
   note: chain 11: 84 flip-flops, 535 bits out as shifted in
   SCAN PASS
   note: TAPS 6, 2370 VDD_TX and 1872 VDD flip-flops
   note: before power-down: 2 frames sent as run 1, equal to the model's
   note: 62 of 63 clamp inputs unknown while VDD_TX is off
   note: after restore: 2 frames sent as run 2, equal to the model's
   POWER PASS

The chains keep their order through the ECO stage (the port buffers after the six scan-out
clamps sit between each VDD_TX chain's clamp and its port). The failing case of the flush (a
chain with one flip-flop left out) was shown on route6's netlist (runs/sims-route6.rst) and
was not run again here.
