eco6: a trial of the ECO stage's repair on route6 (stopped after its shift round)
==================================================================================

``make eco`` at d7340c7's flow/eco.tcl (repair_design, then setup and hold repair, all signal
wires routed again from the guides) on route6's routed database, eight threads, alone on the
machine but for the tail of a sign-off run and a CI rehearsal. The shift round ran to the end;
the functional round was stopped after its timing report, at the start of its repair, since a
second full detailed route would not have ended within the session.

.. code-block:: text

   eco_shift_before:  hold wns -56.5 ps (567 endpoints at the repair's margin)
   [INFO RSZ-0034] Found 112 slew violations.   [INFO RSZ-0038] Inserted 62 buffers in 112 nets.
   [INFO RSZ-0032] Inserted 1049 hold buffers.
   eco eco_shift: 1113 new or resized cells; wires of 62539 nets removed
   detailed route: Number of violations = 0, elapsed 0:51:53, peak 29.5 GB
   eco_shift (after, flow_shift.sdc, routed, both corners):
     slow  hold  clk_shift    27.8
     fast  hold  clk_shift   -13.9  u_aon/u_csr.staging[154] -> u_aon/g_bank[3]...u_macro/wd_in[154]
     hold  wns -13.9 tns -28.3   (route6: -56.5, -3651.7)
   eco_func_before (the shift round's result under flow.sdc):
     slow  setup clk_core   -266.1  u_aon/u_csr.staging[200] -> u_aon/u_csr.staging[200]/D
     fast  hold  clk_core    -10.5  pmc_tx_rst_n -> u_aon/u_rstsync_tx.first_stage/D
     setup wns -266.1 tns -871.2   hold wns -10.5 tns -16.6

The repair path works: the detailed route from the guides ends without violations in 52
minutes, and shift hold improves from -56.5 to -13.9 ps (TNS from -3,651.7 to -28.3 ps). But
the new route of every signal net brings back the miss that each fresh route has shown since
grt6: the staging register's hold loop (its output drives the 256-bit staging bus over the
bank row, and the enable's feedback to its own input rides on that loaded net) misses setup by
266.1 ps. A functional round would repair it again on this route, and then route everything
once more. The lasting fix is in the structure: the staging bus driven apart from the
register's own feedback, so that no route of the bus lies on the loop. This database was not
carried to the final stage or signed.
