grt6: the tree and global route of 1a2e339 with the last repair on the final global route
==========================================================================================

``make route NUM_CORES=8`` on a ``git archive`` of 1a2e339 with the flow changes of b301f81
(flow/grt_repair.tcl: setup and hold repair with incremental global routing after the
global route that detailed routing follows), in a folder of its own. RTL of 1f209fd (the
bank BIST compare registered beside each bank). Stage times on eight threads: synthesis to
placement 11 min, tree and repair 5 min, shift hold repair 3 min, first global route and
repair (flow/route_repair.tcl) 27 min, global route and last repair 17 min.

.. code-block:: text

   synth_stat.txt: 55149 3.16E+04 cells
   cts_after_repair:      setup wns 7.5    hold wns 8.4      (1810 hold buffers)
   shift_after_repair:    setup wns 5004.3 hold wns 5.1      (1535 hold buffers)
   route_repair_before:   setup wns -377.5 tns -6165.2  hold wns -69.0 tns -459.1
     slow setup clk_core -377.5 u_aon/u_csr.staging[126] -> u_aon/u_csr.staging[126]/D
     [INFO RSZ-0038] Inserted 405 buffers in 242 nets.   (slew)
     [INFO RSZ-0032] Inserted 179 hold buffers.
   ---- grt stage, routed afresh ----
   Total          6776254       1145269           16.90%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 768738 um
   grt_before:            setup wns -204.2 tns -2295.2  hold wns -8.6 tns -49.8
     slow setup clk_core -204.2 u_aon/u_csr.staging[1] -> u_aon/u_csr.staging[1]/D
   [INFO RSZ-0051] Resized 115 instances: 59 up, 0 up match, 0 down, 56 VT
   [INFO RSZ-0032] Inserted 100 hold buffers.
   grt (after the last repair): setup wns 0.9 tns 0.0   hold wns 10.0 tns 0.0
     slow setup clk_core 0.9 u_aon/g_bank[1]...u_macro/rd_out[30]
                             -> u_aon/u_gen_bist.g_compare[1].mismatch_seen/D
     fast hold  clk_core 10.0 u_aon/u_outfifo.storage[636] -> u_aon/u_outfifo.storage[349]/SI

Every route laid afresh misses where the one before it was repaired: the staging register's
hold-and-load loop (its output drives the 256-bit staging bus over the bank row) reads
-377.5 ps on the first global route and -204.2 ps on the second, and scan links between
always-on registers miss hold by 8.6 ps. The repair on the final global route, with only the
touched nets routed again, leaves both met (setup +0.9 ps, hold +10.0 ps beyond the 8 ps
uncertainty), without overflow on any layer. The worst setup path is now the bank BIST
compare (registered beside its bank since 1f209fd), the path that missed by 74.0 ps in grt5.
