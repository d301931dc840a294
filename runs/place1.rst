place1: first placement, eight precoder taps
============================================

The first full synthesis and placement, with the precoder at its planned
eight taps (RTL of ab3897d, the flow scripts as first committed in 17a4333),
on a first outline of 70,292 um2 of die. NUM_CORES 8.

Synthesis gave 84,063 cells, far over the specification's estimate of
about 50,000. The placed database read at the slow corner, with ideal clocks
and placement parasitics:

.. code-block:: text

   3_5_place_dp.json:  detailedplace__design__instance__count__stdcell  96139
                       detailedplace__design__instance__area__stdcell   10361.3
                       detailedplace__timing__setup__ws                 -223.858
                       detailedplace__timing__setup__tns                -2218.81
                       detailedplace__timing__hold__ws                  -11.4356
   sta (slow corner):  WNS clk_core: -223.857712   WNS clk_dac: 170.570663

The precoder loops and the register read mux took most of the negative
slack. The taps set both the cell count and the loop depth, and the
specification accepts 6 to 10, so TAPS went to 6 (f762c11) and the outline
was drawn again from that synthesis (place2).

=================  ==============  ==============
figure             place1          place2
=================  ==============  ==============
taps               8               6
synthesised cells  84,063          55,233
cell area (synth)  8,995 um2       6,303 um2
setup WNS (SS)     -223.9 ps       -105.2 ps
setup TNS (SS)     -2,218.8 ps     -326.2 ps
=================  ==============  ==============

Unchecked: global routing of this placement was started but not finished,
so its overflow is not known; hold was read before the clock tree only.
