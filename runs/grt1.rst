grt1: the clock tree, globally routed; timing far from met
===========================================================

cts2 is cts1 built again after the domain fix (commit 1392e40, NUM_CORES 8,
2 min for the tree and its repair, 1 min for the shift pass). Its domain
check passed (``check_domains: 4_cts.odb: 66567 cells, 40656 of them logic
in the TX region ... PASS``), and with placement parasitics setup was
-3.6 ps at SS, hold +9.9 ps in func and +10.0 ps in shift, with 1,573 and
1,643 hold buffers. grt1 routed that database globally (7 min 14 s):

.. code-block:: text

   Total          6776495       1176355           17.36%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 790827 um
   Timing grt: slow  setup clk_core  -1269.5  u_aon/u_csr.staging[255]$_SDFFE_PN0P_/QN
                                              -> u_aon/u_csr.stage_read[31]$_SDFF_PN0_/D
   Timing grt: fast  hold  clk_core   -198.1  u_aon/g_bank[5].u_bank.write_done$_SDFF_PN0_/QN
                                              -> u_aon/u_csr.staging[169]$_SDFFE_PN0P_/SI
   setup wns -1269.5 tns -37995.7
   hold  wns -199.5 tns -42404.6

No overflow, but timing was nowhere near met, so detailed routing was not
started. On the worst path the same nets read very differently at the two
stages:

=================================================  ==========  ==========
net on the worst path                              after tree  global rt
=================================================  ==========  ==========
clknet_4_2_0_clk_core_regs load                    52.0 fF     92.8 fF
  wire delay to clkbuf_leaf_28                     57.6 ps     222.0 ps
u_aon/net11345 (staging bit, 8 pins) load          41.5 fF     97.8 fF
  wire delay to place11344                         41.6 ps     510.3 ps
launch clock latency, staging[255]                 ~494 ps     754.5 ps
=================================================  ==========  ==========

Over a sample of 310 nets the global route's wire capacitance was only
1.27 times the placement estimate, so most nets are fine; the long ones
across the bank row, the staging bus and some clock leaves, are laid
about twice as long as their Steiner trees and take slews of 0.5 to 1.5
ns, which no repair after placement saw. clk_core's latency at SS went
from 406-518 ps (mean 441) to 452-737 ps (mean 503): a tail of late
leaves, which costs setup on paths from them and hold on paths into them.

Fix: a repair stage on global-route parasitics (flow/route_repair.tcl):
route once, repair clock-net and signal slews, setup and hold on those
parasitics, legalise with the domain assignment, and route afresh in the
grt stage (grt2).
