clocks12: clk_core by tap on clean12's routed tree
==================================================

The own clock check fails on clean12's final database with clk_core skew 72.1 ps at SS
(runs/clean12.rst), where the tree's stage had balanced it to 35.6 ps on placement estimates.
To find where the skew comes from, ``make clock-taps`` (scripts/clock_taps.tcl, a report and
not a check: for each of the trunk's 33 taps the arrival at the tap's input and the earliest
and latest clock pin below it) was run with the script of 96e06c9 on clean12's final database at the slow
corner, once with its SPEF and once with placement estimates and the flow's clock wire setting
(``set_wire_rc -clock -layer M5``), which is what the tree stage balanced on. Each run took
about a minute and a half. The script stops with an error where it finds no tap, as it did on
clean12's placed database (``cannot run: no tap buffer of the clk_core trunk in the
database``).

Arrivals in ps at SS, no derate; x and y of the tap in um; ``gated0`` taps are below the TX
clock gate:

.. code-block:: text

   tap                               x      y sinks  placement estimate      routed (SPEF)         
   gated0_trunk_0_0_0_tap         13.7   15.4   111  277.9  362.5-366.4  247.1  329.5-333.8
   gated0_trunk_0_0_1_tap         13.7   29.7   166  251.7  343.8-349.0  221.5  310.7-317.7
   gated0_trunk_0_1_0_tap         41.5   11.3   114  274.5  363.2-367.2  244.7  331.9-338.4
   gated0_trunk_0_1_1_tap         41.6   25.1   146  248.4  343.6-358.4  219.1  312.0-327.7
   gated0_trunk_0_2_0_tap         65.9   10.8   187  268.2  358.6-362.8  240.7  330.0-335.3
   gated0_trunk_0_2_1_tap         82.5   10.5   145  268.4  358.8-363.7  240.9  330.1-336.3
   gated0_trunk_0_3_tap           74.2   27.0   144  245.5  338.3-347.7  218.7  309.6-324.1
   gated0_trunk_1_0_tap          112.2   21.9   180  254.3  353.7-360.4  233.9  329.3-341.7
   gated0_trunk_1_1_tap          156.5   21.6   214  225.1  342.2-348.8  205.4  319.6-326.1
   gated0_trunk_2_0_tap          201.0   20.0   216  241.5  356.7-366.1  221.4  333.9-346.5
   gated0_trunk_2_1_tap          245.3   20.5   203  243.2  359.0-370.2  223.5  336.8-351.4
   gated0_trunk_3_0_tap          277.7   20.0   160  252.4  348.6-353.5  230.0  322.8-334.3
   gated0_trunk_3_1_tap          299.5   20.8   132  254.8  351.6-357.0  232.8  322.8-344.2
   gated0_trunk_3_2_tap          321.9   19.2   121  258.6  357.2-361.1  236.3  331.2-337.1
   gated0_trunk_3_3_tap          343.8   20.8   135  259.9  354.9-363.1  237.8  329.3-339.7
   trunk_0_0_tap                  45.9  121.5    20  276.8  353.0-365.7  282.9  357.3-370.5
   trunk_0_1_tap                 128.0   41.3    31  279.2  352.7-355.1  277.1  351.5-353.9
   trunk_0_2_tap                 123.0  121.8    20  265.4  341.9-354.1  265.1  340.1-352.9
   trunk_1_0_tap                 153.6   39.1    43  271.3  349.3-352.6  266.9  344.1-348.3
   trunk_1_1_tap                 201.4   42.4    52  265.2  344.3-348.5  259.5  338.3-344.1
   trunk_1_2_tap                 203.6  121.8    20  278.6  354.8-367.4  267.4  342.5-354.7
   trunk_2_0_tap                 246.6   38.3    56  269.9  350.4-352.4  265.6  345.3-348.4
   trunk_2_1_tap                 289.2   59.1   113  264.7  363.2-370.4  276.4  373.7-381.7
   trunk_2_2_tap                 284.1  101.8   192  243.3  343.2-357.9  253.3  350.0-368.5
   trunk_3_0_tap                 330.6   50.5   119  247.5  340.9-346.9  242.9  335.1-343.6
   trunk_3_1_0_0_tap             381.4   10.5   142  250.1  340.1-344.6  239.7  328.5-333.6
   trunk_3_1_0_1_tap             381.3   24.8   148  249.6  339.3-343.4  239.4  328.4-333.1
   trunk_3_1_1_0_tap             396.1   10.5   141  251.3  340.8-344.8  241.2  329.7-334.6
   trunk_3_1_1_1_tap             395.8   24.6   145  250.8  340.7-343.9  240.8  329.5-333.4
   trunk_3_1_2_tap               387.1   46.2   118  254.4  346.0-354.8  243.9  332.1-344.6
   trunk_3_2_0_tap               331.3   78.8   162  246.9  340.9-344.6  242.7  335.2-340.3
   trunk_3_2_1_tap               330.2  107.5    58  249.0  334.8-348.5  245.1  328.1-342.5
   trunk_3_3_tap                 383.4   74.5   103  256.6  340.2-345.8  246.0  327.0-334.4

What the table shows:

- Every tap of the gated TX branch is 20 to 31 ps earlier at its input on the routed wires
  than the estimate said, and its clock pins 22 to 33 ps earlier. The earliest pin of the
  design (309.6 ps) is below gated0_trunk_0_3.
- The always-on taps east of the banks (trunk_3_*) are 4 to 12 ps earlier, close to the
  estimate.
- The two always-on taps in bank channel 3 are later than estimated: trunk_2_1 by 11.7 ps at
  its input, with its 113 pins (the CSR coefficient registers among them) at 373.7 to
  381.7 ps, the latest of the design, and trunk_2_2 by 10.0 ps. The channel also carries
  banks 6 and 7's read data down to the TX region.
- Below each tap the spread stays small (at most 21.4 ps, gated0_trunk_3_1), so the skew is
  between taps, not inside them.

So the skew is the tree stage's balance missing on routed wires, in two parts: the gated
branch's wires are faster than the M5 estimate, and the trunk wires into channel 3 slower.
The trunk's tap balancing (flow/clock_balance.tcl) had delayed trunk_2_1 and trunk_2_2 with
five and four pad buffers (clk_core_trunk_2_1_tap_pad_0 to 4, _2_2_tap_pad_0 to 3), since on
the estimates they were early; on the routed wires they are late.

What-if on the routed database
------------------------------

scripts/clock_whatif.tcl (a report; it writes nothing) reads the same final database with its
SPEF at SS and makes edits in the timer's session only, reporting clk_core's pin spread after
each. The new and edited nets have no parasitics (ideal wires), so these are estimates of a
rebalancing, not a routed result, and no setup or hold path was timed:

.. code-block:: text

   edit                               gated TX        always-on       all             skew
   as routed                          309.6-351.4     327.0-381.7     309.6-381.7     72.1
   trunk_2_1: one pad fewer           309.6-351.4     327.0-370.5     309.6-370.5     60.9
   + trunk_2_2: one pad fewer         309.6-351.4     325.4-370.5     309.6-370.5     60.9
   + one BUFx4 at the gate's input    318.8-360.5     321.8-366.9     318.8-366.9     48.1
   + a second BUFx4 there             342.9-384.7     321.8-366.9     321.8-384.7     62.9

So taking the last pad off trunk_2_1 and trunk_2_2 and delaying the gated branch by one
buffer would, by these figures, bring clk_core's skew under 50 ps at SS; insertion would stay
above 300 ps (366.9 ps). Not tried: doing this as a step on the routed database (the nets
routed again, then hold and setup repaired under both modes), or balancing the taps in the
clock-tree stage on parasitics closer to the routed ones.
