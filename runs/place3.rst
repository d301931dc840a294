place3: the two-stage register read, placed
============================================

Synthesis and placement of 5c356b0 (the two-stage register read of
0326b7a, TAPS 6), from a ``git archive`` of that commit, into build/flow
with NUM_CORES 8: 7 min 10 s of wall time from RTL to 3_place.odb.

.. code-block:: text

   synth_stat.txt:     55292 3.16E+04 txe    (55,292 cells, 5,929 um2 of them standard cells)
   3_5_place_dp.log:   Design area 32658 um^2 53% utilization.
                       Scan chain 0: clk_core, tx, 395 flip-flops ... chain 11: clk_reg, aon, 84
                       Domain assignment: 39430 cells in TX, 218 of them from outside u_tx
   make checks:        check_utilisation: ... 52.5% (52% within 1)  PASS
                       check_domains: 3_place.odb: 62673 cells, 39432 of them logic in the TX region  PASS
                       check_slvt: 3_place.odb: 0 of 55839 cells SLVT, 0.0% (at most 25%)  PASS
                       check_floorplan: ... placed utilisation 53.1%, 4182 flip-flops in 12 chains  PASS

Timing with ideal clocks and placement parasitics, both corners, from
flow/report_timing.tcl with constraints/flow.sdc:

.. code-block:: text

   slow  setup clk_core  -111.8  u_aon/u_regif.access_address[3]$_SDFFE_PN0P_/QN
                                 -> u_aon/u_csr.coef_read_held[7]$_SDFF_PN0_/D
   slow  setup clk_dac    275.5  u_aon/u_outstage.dac_sym[1]$_DFF_P_/QN -> dac_sym[1]
   slow  setup clk_reg   4734.1  reg_req -> u_aon/u_regif.hold_write_data[14]$_SDFFE_PN0P_/D
   fast  hold  clk_core   -11.4  u_aon/g_bank[7].u_bank.sram_address[6]$_SDFFE_PN0P_/QN
                                 -> u_aon/g_bank[7].u_bank.u_sram.u_macro/addr_in[6]
   setup wns -111.8 tns -560.7

The register read is not closed at placement. The group select of
0326b7a removed the old paths into core_read_data, but the coefficient
group still selects one of 24 coefficients (4 pairs x 6 taps, 12 bits)
straight from the registered access address in one cycle, and the
address bits fan out to all 288 mux inputs and the staging and status
selects. Eight coef_read_held bits miss, from -29 to -112 ps. The other
clk_core misses are the TX reset synchroniser's output, which fans out to
the whole TX domain (u_tx/u_framer.taken[5] -21.5 ps, pcs_ready -11.8 ps),
and the bank BIST compare (u_aon/u_gen_bist.fail[6] -7.4 ps). The precoder
loops keep 60 to 154 ps.

So the aim of this run, clk_core within 5% of its period at placement
(-56 ps or better), was not met. Repair after the clock tree brings them to
-1.8 ps with 53 resized cells and 6 buffers (cts1), but the read mux is one level too deep for
the period: decoding the coefficient index into a registered one-hot
select when the access address is loaded would take the address fanout
out of this cycle.

=====================  ============  ============
figure                 place2        place3
=====================  ============  ============
commit                 b72dce2       5c356b0
synthesised cells      55,233        55,292
placed cells           56,035        55,839
utilisation            53.1%         53.1%
setup WNS clk_core SS  -105.2 ps     -111.8 ps
setup TNS (both)       -326.2 ps     -560.7 ps
clk_core misses        9             12
precoder loops         +97..+125 ps  +60..+154 ps
pcs_ready              +33.8 ps      -11.8 ps
=====================  ============  ============

Early sign-off on this database (``signoff run signoff/txe.toml --early``):

.. code-block:: text

   PASS  lock  placement  constrained  sdc  exceptions
   SIGNOFF PARTIAL txe (not signed off): 5 passed

Unchecked here: global routing of this placement.
