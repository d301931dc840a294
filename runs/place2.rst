place2: six taps, outline from the first synthesis
===================================================

Synthesis and placement with TAPS 6 (RTL of b72dce2), on the outline that
d298759 records: core 499.878 x 123.12 um, from 6,303 um2 of cells and
25,699 um2 of macros at 52%. NUM_CORES 8, build/flow.

.. code-block:: text

   1_2_yosys.log:  55233 cells, 6302.8 um2 of standard cells
   3_5_place_dp.log: Design area 32672 um^2 53% utilization.
   global_route:   Total   6777194   1158389   17.09%   0 / 0 / 0
                   [INFO GRT-0018] Total wirelength: 774471 um

Timing at both corners, ideal clocks, placement parasitics
(flow/report_timing.tcl on this database with constraints/flow.sdc):

.. code-block:: text

   slow  setup clk_core  -105.2  u_aon/u_regif.access_address[0]$_SDFFE_PN0P_/QN
                                 -> u_aon/u_regif.core_read_data[10]$_SDFFE_PN0P_/D
   slow  setup clk_dac    279.9  u_aon/u_outstage.dac_sym[38]$_DFF_P_/QN -> dac_sym[38]
   fast  hold  clk_core   -11.0  u_aon/g_bank[2].u_bank.sram_address[7]$_SDFFE_PN0P_/QN
                                 -> u_aon/g_bank[2].u_bank.u_sram.u_macro/addr_in[7]
   setup wns -105.2 tns -326.2

Nine clk_core endpoints missed setup. Eight were the register read mux in
txe_regif, one level of select over every readable register in one cycle,
worst -105 ps; the ninth was the LDPC step counter at -12.8 ps. The
precoder loops had 97 to 125 ps to spare and pcs_ready 34 ps. The read mux
was split into two stages in the RTL (0326b7a: group select, then the
group), which place3 checks. Hold before the tree is not judged; the
-11 ps at the bank address pins is the macros' 50 ps hold at the fast
corner, which repair after the tree covers.

=================  ============  ============
figure             place1        place2
=================  ============  ============
synthesised cells  84,063        55,233
utilisation        53.4%         53.1%
setup WNS (SS)     -223.9 ps     -105.2 ps
setup TNS (SS)     -2,218.8 ps   -326.2 ps
GRT overflow       not run out   0
=================  ============  ============

Unchecked: no clock tree, no detailed routing.
