cts8: a clk_core trunk with taps, balanced after the tree, and clk_dac and clk_reg matched to it
=================================================================================================

The stock tree, built from the clk_core pin with the SRAM clock pins hung on it afterwards,
left the always-on branch of clk_core 163.5 ps wide at the slow corner, from 291.1 ps at the
coefficient registers to 454.5 ps at bank 0's clock pin (check_clocks, placement estimate,
on grt6's placed database). cts7 found the cause in the tree's topology: one net of the tree
fed two channels of the bank row 92 um apart, and the clock net repair put repeaters on it
that the balancing never saw. The tree builder also balances the gated TX branch against the
free one only coarsely. The other two clocks were short (clk_dac 129 ps, clk_reg 89 ps
mean) against clk_core's 331 ps, so every functional crossing is an ordinary path in shift
with a hold miss of up to 192 ps, and the power controller's inputs, timed from clk_reg's
mean, missed hold at clk_core's registers in func by up to 158 ps (``pmc_tx_rst_n`` into the
TX reset synchroniser). Hold repair put in 1,810 buffers after the tree and 1,284 more under
the shift constraints.

We now build the top of the clk_core tree ourselves (flow/cts_prepare.tcl,
flow/clock_trunk.tcl). A buffer at the pin drives the wire down channel 2 to the TX clock
gate, which is moved to the always-on rows just above the TX region under the pin and sized
up to ICGx4, and to the first buffer of the always-on branch beside it. Each branch's sinks
are cut in halves across the wider side of their box until each part is at most 50 um
square and holds at most 250 sinks; each part gets a tap buffer, and the parts are joined by
trunk buffers, two cuts to a buffer, with repeaters on any wire over 90 um. That gives 18
taps on the always-on branch (twelve along the bank channels and the always-on rows under the
banks, six in the east block) and 14 on the TX branch. The tree builder then builds only the
local trees below the 32 taps and the clk_dac and clk_reg trees (``-clk_nets``, no dummy
loads). After the tree
(flow/cts_finish.tcl) each SRAM clock pin is hung on its nearest leaf and given a buffer of
its own, leaves over 60 ps at SS are split (flow/clock_split.tcl, now run here as well as in
the ECO stage), and flow/clock_balance.tcl puts buffers in front of every tap that is early
against the latest tap's midpoint, then a chain of buffers at the clk_dac and clk_reg pins
until their mean arrival reaches clk_core's. Every clock net then exists before routing.

.. code-block:: text

   Clock tree: clk_core root at the pin, 1 clock gates on it, 32 taps
   clock split: 11 clock leaves over 60.0 ps at the slow corner, 13 buffers added
   clock balance: round 0, 32 taps, target 383.7 ps, sinks 227.1 to 394.4 ps
   clock balance: round 2, 32 taps, target 383.7 ps, sinks 369.0 to 401.7 ps
   clock roots: clk_dac mean 380.1 ps against clk_core 381.4 ps
   clock roots: clk_reg mean 388.2 ps against clk_core 381.4 ps
   Clock tree: 80 buffers to balance the taps, 18 to delay clk_dac and clk_reg

   check_clocks: slow: clk_core: 4057 sinks, 607 buffers and inverters, 0 dummy loads,
     insertion 333.6 to 366.6 ps, mean 345.8 (at most 300), skew 33.0 ps (at most 50);
     gated TX branch 2374 sinks, 333.6 to 360.2 ps, skew 26.5; always-on branch 1683 sinks,
     335.3 to 366.6 ps, skew 31.4; SRAM clock pins 13, 353.5 to 366.6 ps: FAIL
   check_clocks: fast: clk_core: ... insertion 194.1 to 234.2 ps, mean 212.9, skew 40.0 ps: PASS

Three structures were run from the same placed database (own build folder, four threads).
The first had a junction buffer under the pin driving an x1 clock gate, which drove one
buffer beside it; the second took the junction out and let an x4 gate drive its trunk; the
third also puts each trunk buffer halfway from the centre of its sinks toward the point of
their box nearest to its driver, so that no wire runs past a buffer and back. The third is
kept.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - at SS unless marked (placement estimate)
     - stock tree
     - first
     - second
     - third (kept)
   * - clk_core insertion, always-on branch
     - 291.1 to 454.5
     - 345.2 to 378.7
     - 343.2 to 377.6
     - 335.3 to 366.6
   * - clk_core insertion, gated TX branch
     - 318.3 to 367.6
     - 348.3 to 373.0
     - 346.1 to 370.6
     - 333.6 to 360.2
   * - clk_core skew, SS / FF
     - 163.5 / 131.3
     - 33.4 / 36.7
     - 34.3 / 47.4
     - 33.0 / 40.0
   * - clk_core insertion at FF
     - 186.5 to 317.8
     - 208.9 to 245.6
     - 199.0 to 246.4
     - 194.1 to 234.2
   * - clk_dac mean, skew, SS / FF
     - 129.3, 13.9 / 87.1, 11.4
     - 405.5, 12.8 / 241.2, 10.7
     - 380.6, 12.8 / 226.8, 10.7
     - 356.1, 12.8 / 212.5, 10.7
   * - clk_reg mean, skew, SS / FF
     - 88.7, 0.7 / 61.3, 0.6
     - 387.2, 1.9 / 228.0, 1.1
     - 363.3, 1.9 / 214.2, 1.1
     - 363.3, 1.9 / 214.2, 1.1
   * - hold buffers, func (tree step)
     - 1,810
     - 966
     - 961
     - 995
   * - hold buffers, shift
     - 1,284
     - 27
     - 75
     - 60
   * - setup WNS after the tree step (func)
     - +7.5
     - +6.0
     - -0.9
     - -2.0
   * - setup WNS after shift hold (shift)
     - 2,536.9
     - 2,497.8
     - 2,506.6
     - 2,508.4
   * - clock buffers, clk_core / clk_dac / clk_reg
     - 377 / 21 / 9
     - 593 / 31 / 20
     - 601 / 30 / 19
     - 607 / 29 / 19

The stock column is the committed tree scripts rerun on the same database with the same
constraints. The domain check passes on the kept tree's database (``check_domains: PASS``),
and the clock split called as the ECO stage calls it finds nothing more to split there.
Before the shift repair, the worst shift hold path fell from -192.2 ps to
+6.7 ps at SS and from -137.0 to -22.9 ps at FF. The functional hold repair now starts from
-20.8 ps (``pcs_data[2]`` into the framer, whose west end is the latest tap) instead of
-158.2 ps.

What is missed or open:

- Insertion is 366.6 ps at SS against the plan's 300. The latest sinks are the SRAM clock
  pins (353.5 to 366.6 ps), each a stage on its own buffer after its leaf's input. What
  sets the level is the west end of the TX branch, the latest taps before balancing (369
  to 394 ps in the flow's view, with derates), about 300 um from the pin:

  .. code-block:: text

     clk_core_root                          in   0.2
     u_aon/u_tx_clock_gate.u_icg (ICGx4)    in  35.9
     clk_core_gated0_trunk_0_r1             in 131.4   (the gate drives four trunk wires)
     clk_core_gated0_trunk_0                in 183.3
     clk_core_gated0_trunk_0_0              in 223.8
     clk_core_gated0_trunk_0_0_1_tap        in 252.2
     clkbuf_0_clknet_..._tap (beside it)    in 275.4
     clkbuf_4_0_0_clknet_..._tap            in 313.0
     u_tx/u_framer.block[11] CLK               348.1 ps

  The gate's stage (95 ps), the tree builder's root buffer beside each tap (23 ps) and the
  tap right under the pin, which is fed from the bottom of channel 2 and then padded by six
  buffers, are what a next attempt would change. Meeting 300 ps would also take the gate
  nearer the middle of its sinks or a faster trunk on upper metal.
- clk_dac and clk_reg now read 356 and 363 ps at SS against the plan's first estimate of
  150 ps. That target and the matching to clk_core cannot both hold, so the plan (Clock tree
  targets) now gives them clk_core's 300 ps bound and a mean within 30 ps of clk_core's, with
  the reason, and the own clock check holds that. On this tree the match passes (+10.3 and
  +17.6 ps at SS, -0.4 and +1.3 ps at FF); on the stock tree of route6's clock-tree database
  it fails (-201.4 and -241.9 ps at SS), as it must.
- Setup after the tree step is -2.0 ps at SS (the TX reset synchroniser's second stage to
  ``u_tx/u_framer.block[9]``), where the stock tree's uneven branches happened to give
  +7.5 ps. It is left to the repair before routing.
- All figures are placement estimates (no global route, no extraction). The run stopped
  after the shift hold repair; routing, the ECO stage (which calls the same clock split) and
  sign-off were not run on this tree here.
- On the placement of 0300ef8 with the RTL of 0076249, at 7e30187 (a clone built with
  ``make grt``), the tree gave +3.2 ps of setup and +9.6 ps of hold after the tree step, 948
  hold buffers in func and 108 in shift; the first global route of the repair step then
  ended with 9 overflows under banks 6 and 7 (GRT-0116), where the bank read data comes down
  into the TX region. Building the tree without non-default rules did not clear them (the
  same step was still iterating after 24 rounds and was stopped); the global router's
  capacity on M4 to M7 was raised instead (2360f01).
