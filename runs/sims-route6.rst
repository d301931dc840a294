sims-route6: netlist simulations on the final netlist
=====================================================

``make sims`` at b301f81's sims.mk on the final database of route6 (eco/6_final.odb, first
final stage; the second differs only in the router's patches), netlist written by
scripts/sim/write_netlist.tcl, Icarus, one process: 6 min 8 s in all, netlist writing
included.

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

Every chain flushes on the final netlist, the reset from unknown state leaves no control output
unknown, and power-down and restore pass with the VDD_TX state unknown while off. The scan
flush runs at 100 MHz without delays (functional cell models), so it shows the chains' order
and connection, not their hold timing, which sign-off's shift mode judges.

The flush was seen to fail on a broken chain: ``scripts/sim/plant_fault.py`` wrote a copy of
the final netlist with the tenth flip-flop of chain 0
(``u_tx/g_pair[2].u_precoder.lookahead[0][13]``) left out of its chain, and ``make sim-scan
SIM_NETLIST=build/sims/fault_chain/txe.v`` failed:

.. code-block:: text

   ERROR 6190000 ps: chain 0 (395 flip-flops): 111 of 224 bits wrong at scan_out, first at cycle 395
   SCAN FAIL 1 errors
