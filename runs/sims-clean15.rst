sims-clean15: netlist simulations on the signed final netlist of release 1.1
============================================================================

``make sims``, run by ``make signoff`` in the clean run clean15 (fresh clone of 80d14e1,
runs/clean15.rst) right after the sign-off run, on the final database that sign-off passed
(eco/6_final.odb): netlist written by scripts/sim/write_netlist.tcl, Icarus, one process,
5 min 24 s in all, netlist writing included (the release run of the same database ran beside
it).

.. code-block:: text

   note: scan_out 0111xx111111, chains end on flip-flops without reset
   XRESET PASS
   netlist_probes: 2370 VDD_TX and 1872 VDD flip-flops, 9 banks, 2 frame buffers, 63 clamps
   note: chain 0: 395 flip-flops, 224 bits out as shifted in       (chains 1-5 the same)
   note: chain 6: 418 flip-flops, 201 bits out as shifted in       (8 the same)
   note: chain 7: 419 flip-flops, 200 bits out as shifted in       (9 the same)
   note: chain 10: 114 flip-flops, 505 bits out as shifted in
   note: chain 11: 84 flip-flops, 535 bits out as shifted in
   SCAN PASS
   note: TAPS 6, 2370 VDD_TX and 1872 VDD flip-flops
   note: before power-down: 2 frames sent as run 1, equal to the model's
   note: VDD_TX off at 4666000 ps
   note: the data input of u_aon/u_clamp.g_bit[0].u_and is 0 while VDD_TX is off
   note: 62 of 63 clamp inputs unknown while VDD_TX is off
   note: VDD_TX on at 5268000 ps
   note: after restore: 2 frames sent as run 2, equal to the model's
   POWER PASS

The chain lengths are those that the placement stage stitched (scan_chains.txt of the run), the
same as clean13's. The failing case of the flush (a chain with one flip-flop left out) was shown
on route6's netlist (runs/sims-route6.rst) and was not run again here.
