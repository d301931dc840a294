place4: the three-stage register read, placed
=============================================

Synthesis and placement of 01dec9a (coefficient reads through a tap stage and a pair stage,
TAPS 6), from a ``git archive`` of that commit, with ``make place NUM_CORES=4`` in a folder
of its own: 5 min 45 s of wall time from RTL to 3_place.odb. Timing was read with OpenSTA on
3_place.odb and 3_place.sdc, SS Liberty, placement parasitics, ideal clocks.

.. code-block:: text

   synth_stat.txt:  55340 3.16E+04 cells   (u_tx 40,562, u_aon 14,778)
   scan_chains.txt: chains 0-5 clk_core tx 395 each, 6-9 clk_core aon 416-417,
                    10 clk_dac 114, 11 clk_reg 84
   wns max -37.92   tns max -104.23   5 failing clk_core endpoints
   -37.9  u_aon/u_csr.staging[252] -> u_aon/u_gen_bist.fail[7]
   -35.0  u_aon/u_csr.staging[252] -> u_aon/u_gen_bist.fail[6]
   -28.0  u_aon/u_rstsync_tx.second_stage -> u_tx/u_framer.taken[5]
    -2.9  u_aon/u_csr.staging[252] -> u_aon/u_gen_bist.fail[3]
    -0.4  u_aon/u_csr.staging[252] -> u_aon/u_gen_bist.fail[2]
   clk_dac  +251.4  u_aon/u_outfifo.read_binary[1] -> u_aon/u_outstage.echo_sym[16]
   clk_reg +4729.5  reg_req -> u_aon/u_regif.hold_write_data[12]
   areas: 31,642 um2 at synthesis with 25,699 um2 of macros (5,943 um2 of cells);
          placed 32,537 um2 with taps, 53% of the core
   core 2.16..502.038 x 2.16..125.28 um (499.878 x 123.12), die 504.198 x 127.44 um
   precoder loop, worst path among each pair's loop registers (picks, window carries):
   pair 0 +178.5, pair 1 +157.6, pair 2 +193.9, pair 3 +175.1 ps
   make checks: check_utilisation, check_domains, check_slvt, check_floorplan PASS
   signoff --early: placement, constrained (26 items), sdc (31), exceptions (3) PASS

The register read no longer limits the clock: the coefficient path of place3 (-111.8 ps) is
gone, and clk_core is within 5% of its period at placement (-37.9 ps against -56 ps). The
worst paths left are the bank BIST compare, where the one staging register feeds the
comparators of all nine banks along the bank row, and the TX reset synchroniser's fanout
into the framer. In place3's netlist the same two paths (-7.4 and -21.5 ps there) were closed
by sizing after the clock tree (cts1, cts2). The lock check was not applicable in this folder, which has no lock beside it.

=====================  ============  ============
figure                 place3        place4
=====================  ============  ============
commit                 5c356b0       01dec9a
synthesised cells      55,292        55,340
setup WNS clk_core SS  -111.8 ps     -37.9 ps
setup TNS              -560.7 ps     -104.2 ps
clk_core misses        12            5
=====================  ============  ============
