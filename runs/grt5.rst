grt5: clock wires allowed on M4, global routing without overflow
=================================================================

grt4's flow with one change: clock nets may route on M4 to M7 (MIN_CLK_ROUTING_LAYER = M4 in
flow/config.mk) instead of M5 to M7, which had left only M6 for horizontal clock wires beside
the M6 straps. The floorplan stores the routing layers, so the run starts from synthesis:
``make grt NUM_CORES=8`` on a ``git archive`` of bd06716 (RTL of e33a15d) with that change, in
a folder of its own; 16 min 18 s from RTL to 5_1_grt.odb.

.. code-block:: text

   synth_stat.txt:  54781 3.16E+04 cells
   cts: setup wns 10.1, hold wns 9.0 (func), 7.6 (shift); 1955 + 1357 hold buffers
   route_repair_before (first global route): slow setup clk_core -106.7, fast hold clk_core -81.9
   [INFO RSZ-0038] Inserted 334 buffers in 213 nets.
   [INFO RSZ-0032] Inserted 170 hold buffers.
   ---- grt stage, routed afresh ----
   M6             1050124        238442           22.71%             0 /  0 /  0
   Total          6776147       1151018           16.99%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 772449 um
   slow  setup clk_core  -74.0  u_aon/g_bank[0].u_bank.u_sram.u_macro/rd_out[195]
                                -> u_aon/u_gen_bist.fail[0]
   slow  setup clk_dac   208.5  u_aon/u_outstage.dac_sym[3] -> dac_sym[3]
   fast  hold  clk_core  -54.5  u_aon/u_csr.frame_count[19] -> u_aon/u_csr.status_read[26]/SI
   setup wns -74.0 tns -109.5
   hold  wns -54.5 tns -2104.8

The overflow is gone (0 on every layer, 17% usage), and the staging paths that limited grt3
meet on global-route parasitics. Setup misses on two endpoints: the bank BIST compare, from a
bank's read data through the 256-bit compare to its fail bit across the bank row. The RTL now
registers each bank's compare beside it (1f209fd), which this run does not contain. The hold
misses are scan links between always-on registers, seen on global-route wires after the last
hold repair. Detailed routing was not started.

=====================  ============  ============
figure                 grt4          grt5
=====================  ============  ============
clock routing layers   M5-M7         M4-M7
overflow               301           0
setup WNS SS           --            -74.0 ps
setup TNS              --            -109.5 ps
hold WNS               --            -54.5 ps
wire length            --            772,449 um
=====================  ============  ============
