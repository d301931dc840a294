sims-e33a15d: netlist simulations on the tree of cts4
=====================================================

``make sims`` on build/flow's 4_cts.odb of cts4 (RTL e33a15d, which holds the bank write
enable at 0 during shift), netlist written by scripts/sim/write_netlist.tcl, Icarus, one
process: 1 min 14 s in all.

.. code-block:: text

   note: scan_out 1011xx111111, chains end on flip-flops without reset
   XRESET PASS
   note: chain 0: 395 flip-flops, 222 bits out as shifted in      (chains 1-5 the same)
   note: chain 6: 416 flip-flops, 201 bits out as shifted in      (7, 8: 416; 9: 417)
   note: chain 10: 114 flip-flops, 503 bits out as shifted in
   note: chain 11: 84 flip-flops, 533 bits out as shifted in
   SCAN PASS
   note: TAPS 6, 2370 VDD_TX and 1863 VDD flip-flops
   note: before power-down: 2 frames sent as run 1, equal to the model's
   note: 62 of 63 clamp inputs unknown while VDD_TX is off
   note: after restore: 2 frames sent as run 2, equal to the model's
   POWER PASS

The scan flush, which on the cts2 netlist (RTL 5c356b0) had found banks written during shift,
passes here with no bank write while scan_en is 1. The one clamp input that stays known while
VDD_TX is off is pcs_ready's, which u_tx gates with the domain reset. These are tree-stage
netlists; the routed and final netlists have not been simulated.
