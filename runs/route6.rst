route6: detailed routing, routed timing and the final stage of grt6
====================================================================

The run of grt6 continued: ``make route`` (detailed routing, fill), then ``make final
ECO_REPAIR=0`` with the flow scripts of b75774c, which adds the VSS joins
(flow/vss_bridge.tcl), reports the routed timing of both ECO rounds on OpenRCX parasitics
without repairing, fills, extracts and streams the GDS (7 min 30 s). Eight threads. A first
``make final ECO_REPAIR=0`` at 8182591 wrote the ECO rounds' databases after extraction, which
drops the router's patches; the whole sign-off run on that GDS found over 6,000 spacing faults in
routing and 323 in DRC, so the ECO stage now writes before it extracts and the final stage
was run again.

.. code-block:: text

   5_2_route.log:  Number of violations = 0        (from 16,220 after the first pass)
                   Total wire length = 657553 um   Total number of vias = 641881
                   Elapsed time: 1:02:38, peak memory 27.6 GB
   VSS bridge: 3 M8 straps joined across the TX region's east edge
   timing_eco_shift_before (flow_shift.sdc, routed, both corners):
     slow  hold  clk_shift    -17.0  u_aon/u_outstage.echo_sym[24] -> echo_sym[24]
     fast  hold  clk_shift    -56.5  u_aon/u_csr.staging[129] -> u_aon/g_bank[2]...u_macro/wd_in[129]
     setup wns 4919.9   hold wns -56.5 tns -3651.7   (516 endpoints)
   timing_eco_func_before (flow.sdc, routed, both corners):
     slow  setup clk_core    -21.9  u_aon/g_bank[2]...u_macro/rd_out[31]
                                    -> u_aon/u_gen_bist.g_compare[2].mismatch_seen/D
     fast  hold  clk_core    -18.2  pmc_tx_rst_n -> u_aon/u_rstsync_tx.first_stage/D
     setup wns -21.9 tns -64.9   hold wns -18.2 tns -21.2
   6_report.log: Worstcase IR drop 1.15e-02 V, 1.82 % (the flow's own drop, VDD, fed on every top strap)

Routing met the router's rules, but the routed wires cost the timing that global routing had
met: the bank BIST compare misses setup by 21.9 ps, the input pmc_tx_rst_n misses hold at FF
by 18.2 ps, and under the shift constraints 516 endpoints miss hold by up to 56.5 ps (the
staging register into the banks' write data, whose SRAM pins need about 50 ps of hold, the
echo and DAC outputs, the register port's read data). The bank's clock arrives about 120 ps
after the compare register's (runs/cts7.rst), which is most of the setup miss.

The ECO stage's first form removed the wires of the 1,513 touched nets only and routed again;
the detailed router then reported about 900,000 violations against the wires it had kept, and
the round was stopped. Its present form removes every signal wire and routes again from the
guides. Its one trial (the shift round, six threads, beside the whole sign-off run) added or resized
760 cells for hold and was stopped by the kernel for want of memory at 28.6 GB, in
the detailed router's second pass (5,409 violations left at 80%, from 15,948 after the
first): a full detailed route needs the machine's memory to itself. So the database of the
whole sign-off run (runs/signoff.rst) is the one above, without ECO repair, and the ECO
stage's repair has not yet completed a run.
