place4: staging paths over two cycles, placed
=============================================

Synthesis and placement of e33a15d, from a ``git archive`` of that
commit, into build/flow with NUM_CORES 8: 10 min 5 s from RTL to
3_place.odb. The RTL there reads the staging register back, and compares
it in the bank BIST, over two cycles (3cd0996, with the rules asserted
and the multicycle paths in constraints/func.sdc), and holds the bank
write enable at 0 during shift (4c43270).

.. code-block:: text

   synth_stat.txt:  54781 3.16E+04 txe
   make checks:     check_utilisation: ... 52.5% (52% within 1)  PASS
                    check_domains: 3_place.odb: 62094 cells, 38946 of them logic in the TX region  PASS
                    check_slvt: 3_place.odb: 0 of 55260 cells SLVT, 0.0% (at most 25%)  PASS
                    check_floorplan: ... placed utilisation 53.0%, 4233 flip-flops in 12 chains  PASS
   flow/report_timing.tcl, constraints/flow.sdc, ideal clocks, placement parasitics:
   slow  setup clk_core    18.4  u_tx/u_ldpc_ctrl.step_count[3]$_SDFFE_PP0P_/QN
                                 -> u_tx/u_ldpc_ctrl.step_count[7]$_SDFFE_PP0P_/D
   slow  setup clk_dac    269.8  u_aon/u_outfifo.read_binary[0] -> u_aon/u_outstage.echo_sym[34]
   slow  setup clk_reg   4706.8  reg_req -> u_aon/u_regif.hold_write_data[29]
   fast  hold  clk_core   -11.1  u_aon/g_bank[6].u_bank.sram_address[7] -> .../u_macro/addr_in[7]
   precoder loops +71.3 to +138.9 ps, pcs_ready +37.7 ps

Every clock meets setup at placement, so the aim of the placed rerun
(clk_core within 5% of its period, -56 ps or better) is met here, with
18.4 ps to spare. The hold figure is the banks' 50 ps hold before the
tree, which repair after the tree covers.

runs/place.png shows this placement (make picture): always-on cells blue,
TX cells orange, macros grey, the TX region outlined.

=====================  ============  ============
figure                 place3        place4
=====================  ============  ============
commit                 5c356b0       e33a15d
synthesised cells      55,292        54,781
placed cells           55,839        55,260
utilisation            53.1%         53.0%
setup WNS clk_core SS  -111.8 ps     +18.4 ps
setup TNS (both)       -560.7 ps     0
precoder loops         +60..+154 ps  +71..+139 ps
pcs_ready              -11.8 ps      +37.7 ps
=====================  ============  ============
