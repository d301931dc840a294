checks: own checks on the stage databases of one full run
=========================================================

The own checks of checks.mk (``make checks CHECK_DB=<database>``, two
threads) ran on the databases of one full flow run (route6). The run started from
1a2e339, and its global-route repair, ECO stage and final stage ran with
the flow scripts of 8182591. The scripts of the checks are those of
ee0d1e0, and for the clock check on 6_final those of 3e90c21. The clock
check runs each corner in an openroad session of its own under the flow's
settings, with clock wires estimated on M5 from placement, except on
6_final, where it reads 6_final.spef. Skew and insertion are taken from
each clock pin, driven ideally, to every register and SRAM clock pin,
without the on-chip variation derate.

The limits are the specification's. The clock tree targets of the plan
(Clocking, Clock tree targets) are held at both corners: clk_core insertion
at most 300 ps and skew at most 50 ps, clk_dac and clk_reg insertion at
most 150 ps and skew at most 30 ps. The bump map is the plan's (Floorplan,
Power grid and bumps): a 50 um grid at x = 25 + 50i and y = 20 + 50j, with
the rail of every site as its table gives, each rail over its own region as
the requirements state (Targets, Supply). The utilisation check holds the
starting utilisation of the requirements (Targets, Outline), so it reads
the run's floorplan database whatever stage is named.

The clean run clean15 (final database, release 1.1)
---------------------------------------------------

``make -k checks`` in the clean run clean15 (``make signoff NUM_CORES=14`` in a fresh clone of
80d14e1, runs/clean15.rst), on its final database with its SPEF, with the scripts of that
commit, in 3 min 18 s (the release run of the same database ran beside it). Every check passes:

.. code-block:: text

   check_utilisation: 2_1_floorplan.odb: core 61545 um2, cells 6626 um2, macros 25699 um2:
     52.5% (52% within 1): PASS
   check_domains: 6_final.odb: 199325 cells, 39938 of them logic in the TX region,
     0 fill supply pins not yet connected: PASS
   check_slvt: 6_final.odb: 641 of 57809 cells SLVT, 1.1% (at most 25%): PASS
   check_floorplan: 6_final.odb: core 499.88 x 123.12 um, placed utilisation 53.6%,
     4242 flip-flops in 12 chains: PASS
   check_bumps: VDD 12 bumps (59 points), VDD_TX 4 bumps (24 points), VSS 14 bumps
     (79 points); nearest bumps of two rails 50.0 um: PASS
   check_clocks: slow: clk_core insertion 244.1 to 282.0 ps (at most 300), skew 37.9 ps
     (at most 50); clk_dac mean +11.2 ps from clk_core's, clk_reg -0.1: PASS
   check_clocks: fast: clk_core insertion 163.9 to 204.4 ps, skew 40.5 ps; clk_dac -3.3,
     clk_reg -12.5: PASS
   upf check: txe.upf (20 commands) on 6_final.odb: PD_AON 18582 cells (700 of them buffers
     and inverters that sit in PD_TX and serve it alone), PD_TX 39238 cells; 63 nets leave
     PD_TX, 63 clamps (AND2x2_ASAP7_75t_R), clamp value 0, enable pmc_iso active high: PASS

The clean run clean13 (final database)
-------------------------------------

``make -k checks`` in the clean run clean13 (``make signoff`` in a fresh clone of 292b775,
runs/clean13.rst), on its final database with its SPEF, with the scripts of that commit, in
1 min 23 s:

.. code-block:: text

   check_utilisation: 2_1_floorplan.odb: core 61545 um2, cells 6626 um2, macros 25699 um2:
     52.5% (52% within 1): PASS
   check_domains: 6_final.odb: 199326 cells, 39938 of them logic in the TX region,
     0 fill supply pins not yet connected: PASS
   check_slvt: 6_final.odb: 642 of 57809 cells SLVT, 1.1% (at most 25%): PASS
   check_floorplan: 6_final.odb: core 499.88 x 123.12 um, placed utilisation 53.6%,
     4242 flip-flops in 12 chains: PASS
   check_bumps: VDD 12 bumps (59 points), VDD_TX 4 bumps (24 points), VSS 14 bumps
     (79 points); nearest bumps of two rails 50.0 um: PASS
   check_clocks: slow: clk_core insertion 244.2 to 282.5 ps (at most 300), skew 38.3 ps
     (at most 50); clk_dac mean +11.0 ps from clk_core's, clk_reg -0.2: PASS
   check_clocks: fast: clk_core insertion 164.0 to 204.8 ps, skew 40.9 ps; clk_dac -3.4,
     clk_reg -12.6: PASS
   upf check: txe.upf (20 commands) on 6_final.odb: PD_AON 18582 cells (699 of them buffers
     and inverters that sit in PD_TX and serve it alone), PD_TX 39238 cells; 63 nets leave
     PD_TX, 62 clamps
     u_aon/place9077 (BUFx2_ASAP7_75t_L): the UPF gives it PD_AON (outside VDD VSS); it is
       inside VDD_TX VSS
     isolation iso_tx_outputs: u_aon/net9076 leaves PD_TX unclamped into
       u_aon/u_clamp.g_bit\[1\].u_and/A (AND2x2_ASAP7_75t_SL)
     upf check: 2 faults: FAIL

Both UPF faults come from one clamp that the ECO stage's setup repair swapped to its SLVT twin,
which upf/txe.upf does not name as an isolation cell (runs/clean13.rst). The clock check passes
at both corners for the first time on a final database.

The clean run clean12 (final database)
-------------------------------------

``make -k checks`` in the clean run clean12 (``make signoff`` in a fresh clone of 199c611,
runs/clean12.rst), on its final database with its SPEF, with the scripts of that commit, in
2 min 18 s:

.. code-block:: text

   check_utilisation: 2_1_floorplan.odb: core 61545 um2, cells 6626 um2, macros 25699 um2:
     52.5% (52% within 1): PASS
   check_domains: 6_final.odb: 199334 cells, 39849 of them logic in the TX region,
     0 fill supply pins not yet connected: PASS
   check_slvt: 6_final.odb: 16 of 57752 cells SLVT, 0.0% (at most 25%): PASS
   check_floorplan: 6_final.odb: core 499.88 x 123.12 um, placed utilisation 53.6%,
     4242 flip-flops in 12 chains: PASS
   check_bumps: VDD 12 bumps (59 points), VDD_TX 4 bumps (24 points), VSS 14 bumps
     (79 points); nearest bumps of two rails 50.0 um: PASS
   check_clocks: slow: clk_core insertion 309.6 to 381.7 ps (at most 300), skew 72.1 ps
     (at most 50); clk_dac mean -14.0 ps from clk_core's, clk_reg +5.6: FAIL
   check_clocks: fast: clk_core insertion 186.4 to 246.8 ps, skew 60.4 ps (at most 50): FAIL
   upf check: txe.upf (20 commands) on 6_final.odb: PD_AON 18654 cells (740 of them buffers
     and inverters that sit in PD_TX and serve it alone), PD_TX 39109 cells, 63 clamps with
     value 0 and enable pmc_iso: PASS

The clock check's figures by branch are in runs/clean12.rst; the row clock_tree_targets of
signoff/pending carries them. The sections below are of earlier runs.

Results
-------

4_2_shift_hold is the clock tree database (the stage's 4_cts.odb, before
the route repair stage wrote its own result under that name). 6_final is
the final stage's database of the ECO result, from the first final stage
of route6 (scripts of 8182591); the final stage that the whole sign-off
run read was run again at b75774c, which restored the router's patches
on the wires and left cells, places and nets as they were.

============  =========  ==============  =========  =========  =========
check         3_place    4_2_shift_hold  5_1_grt    5_route    6_final
============  =========  ==============  =========  =========  =========
utilisation   52.5%      52.5%           52.5%      52.5%      52.5%
domains       PASS       PASS            PASS       PASS       PASS
SLVT          0.0%       0.2%            0.4%       0.4%       0.4%
floorplan     PASS       PASS            PASS       PASS       PASS
bumps         PASS       PASS            PASS       PASS       PASS
clocks        no tree    FAIL            FAIL       FAIL       FAIL
============  =========  ==============  =========  =========  =========

Every check but the clock check passes at every stage. The clock check
can't run on 3_place, which has no tree, and fails on clk_core from the
tree on. In ps:

==============  ======  ===========  ===============  ======  ========  =========
database        corner  clock        insertion        skew    gated TX  always-on
==============  ======  ===========  ===============  ======  ========  =========
4_2_shift_hold  slow    clk_core     291.1 to 454.5   163.5   49.3      163.5
4_2_shift_hold  fast    clk_core     186.5 to 317.8   131.3   33.4      131.3
4_2_shift_hold  slow    clk_dac      125.3 to 139.2   13.9
4_2_shift_hold  fast    clk_dac      83.6 to 95.1     11.4
4_2_shift_hold  slow    clk_reg      88.4 to 89.0     0.7
4_2_shift_hold  fast    clk_reg      61.0 to 61.6     0.6
6_final, SPEF   slow    clk_core     297.8 to 500.3   202.5   46.6      202.5
6_final, SPEF   fast    clk_core     191.0 to 351.9   160.9   35.2      160.9
6_final, SPEF   slow    clk_dac      102.8 to 114.1   11.3
6_final, SPEF   fast    clk_dac      67.6 to 77.4     9.8
6_final, SPEF   slow    clk_reg      71.3 to 72.9     1.5
6_final, SPEF   fast    clk_reg      47.6 to 49.1     1.5
==============  ======  ===========  ===============  ======  ========  =========

On placement estimates 5_1_grt, 5_route and 6_final give the same tree
figures, clk_core skew 158.8 ps at the slow corner and 120.6 ps at the
fast one.

.. code-block:: text

   check_clocks: slow: clk_core: 4057 sinks, 378 buffers and inverters, 269 dummy loads,
     insertion 297.8 to 500.3 ps, mean 336.0 (at most 300), skew 202.5 ps (at most 50);
     gated TX branch 2374 sinks, 314.6 to 361.2 ps, skew 46.6; always-on branch 1683 sinks,
     297.8 to 500.3 ps, skew 202.5; SRAM clock pins 13, 327.6 to 500.3 ps: FAIL
   check_clocks: slow: 6_final.odb, 6_final.spef
     clk_core: insertion 500.3 ps at u_aon/g_bank\[0\].u_bank.u_sram.u_macro/clk, above 300 ps
     clk_core: skew 202.5 ps between u_aon/u_csr.coef\[143\]$_SDFFE_PN0P_/CLK (297.8 ps)
       and u_aon/g_bank\[0\].u_bank.u_sram.u_macro/clk (500.3 ps), above 50 ps

The gated TX branch meets the skew target at both corners, and clk_dac
and clk_reg meet both targets. The always-on branch of clk_core does not.
Its late sinks are the bank clock pins and the address and enable
flip-flops of the bank controllers beside them, later the further west
the bank. On 6_final at the slow corner bank 0's clock pin is at
500.3 ps, bank 4's at 438.0 ps and those of banks 6 to 8 near 330 ps,
while the rest of the always-on logic lies between 298 and 401 ps. The
figures of the SRAM clock pins rest on typical-only SRAM views, so they
are estimates.

The bump check failed on the feed points of 1a2e339, which
scripts/power_sources.tcl wrote on a different map from the plan's: VDD
and VDD_TX on a lattice at y = 25 + 50j, and VSS on its own lattice offset
by 25 um both ways, so that bumps of two rails stood 35 um apart (28.9 um
at the top row). The first excerpt below is that run, on 4_cts.odb when it
was still the clock tree database. Since 1a9ec4f the script writes the
plan's map, and the table above shows the check on those points.

.. code-block:: text

   check_bumps: 4_cts.odb, signoff/txe.toml: VDD 23 bumps (115 points), VDD_TX 7 bumps
     (42 points), VSS 18 bumps (54 points); nearest bumps of two rails 28.9 um
     VDD_TX bump of 6 points about (26.1, 25.0) is off the 50 um bump grid
     VSS bump of 3 points about (54.2, 50.0) is off the 50 um bump grid
     ...
   check_bumps: FAIL, 71 faults

   check_bumps: 6_final.odb, signoff/txe.toml: VDD 12 bumps (59 points), VDD_TX 4 bumps
     (24 points), VSS 14 bumps (37 points); nearest bumps of two rails 50.0 um
   check_bumps: PASS

On the routed databases the domain and floorplan checks first stopped with
Tcl errors: the domain check on the supply pins of fill and decaps, which
have no net until the final stage connects them (268,922 such pins on
5_route), and the floorplan check on the first routed signal wire, whose
layers it read with a method that dbWire lacks. ee0d1e0 counts those
supply pins and reads each wire's layers with a wire decoder. On 6_final
every fill supply pin is connected.

Bad inputs
----------

Each new check, and the floorplan check's rule on signal wires, which had
never run on a routed database, was seen to fail on a bad input made at run
time. The scripts that make them are deliberate bad inputs under
tests/faults.

=======================  ====================================================  ===========
input                    how it was made                                       result
=======================  ====================================================  ===========
bump over the TX region  tests/faults/move_bump.py on signoff/txe.toml of      exit 1, 8
                         1a9ec4f: the VDD bump at (375, 20) moved 50 um west,  faults
                         onto the VDD_TX bump at (325, 20)
bump off the grid        the VDD bump at (425, 120) moved 12.5 um east, still  exit 1, 3
                         on VDD straps                                         faults
clock buffer removed     tests/faults/clock_buffer.tcl on 4_2_shift_hold: the  exit 1
                         clk_dac buffer with the most register clock pins
                         (clkbuf_4_0__f_clk_dac, 14) removed and its loads
                         moved to its input net
no clock tree            3_place.odb                                           exit 1
signal wire on M8        tests/faults/signal_on_m8.tcl on 5_route: the wire    exit 1
                         of net aux_bit replaced by a segment on M8
=======================  ====================================================  ===========

.. code-block:: text

   check_bumps: 4_2_shift_hold.odb, build/checks/txe_bump_over_tx.toml: ... nearest bumps
     of two rails 0.0 um
     VDD point (332.360, 20.000) is on no VDD M9 strap, but on VDD_TX's
     VDD point (332.360, 20.000) lies over the TX region
     VDD bump at (325.0, 20.0) and VDD_TX bump at (325.0, 20.0) stand 0.0 um apart, closer
       than the 50 um pitch
     no bump at (375, 20)
   check_bumps: FAIL, 8 faults

   check_bumps: 4_2_shift_hold.odb, build/checks/txe_bump_off_grid.toml: ... nearest bumps
     of two rails 36.5 um
     VDD bump of 4 points about (438.6, 117.3) is off the 50 um bump grid
     VDD bump at (438.6, 117.3) and VSS bump at (475.0, 120.0) stand 36.5 um apart, closer
       than the 50 um pitch
     no bump at (425, 120)
   check_bumps: FAIL, 3 faults

   check_clocks: slow: clk_dac: 114 sinks, 20 buffers and inverters, 12 dummy loads,
     insertion 108.8 to 144.5 ps, mean 128.4 (at most 150), skew 35.7 ps (at most 30): FAIL
   check_clocks: fast: clk_dac: ... skew 20.5 ps (at most 30): PASS

   check_clocks: cannot run: clk_core has no clock tree in 3_place.odb

   check_floorplan: 5_route_m8.odb: ... placed utilisation 53.8%, 4242 flip-flops in 12 chains
     signal net aux_bit is wired on M8
   check_floorplan: FAIL, 1 misses

Removing the buffer moves its 14 registers one stage earlier, so clk_dac's
skew grows from 13.9 to 35.7 ps at the slow corner, and from 11.4 to
20.5 ps at the fast corner, which is still within 30 ps.

Not checked
-----------

The clock figures before 6_final rest on placement estimates. CI stops at
placement, where the clock check can't run, so it runs
``make checks-placed``, the five checks that hold a placed database.

Own checks on eco8's final database
-----------------------------------

``make checks`` at 07e252a on eco/6_final.odb (eco8 after the hold swap) with its SPEF, two
threads:

.. code-block:: text

   check_utilisation: 2_1_floorplan.odb: core 61545 um2, cells 6634 um2, macros 25699 um2: 52.5% (52% within 1): PASS
   check_domains: 6_final.odb: 202513 cells, 40679 of them logic in the TX region, 0 fill supply pins not yet connected: PASS
   check_slvt: 6_final.odb: 250 of 61215 cells SLVT, 0.4% (at most 25%): PASS
   check_floorplan: 6_final.odb: core 499.88 x 123.12 um, placed utilisation 54.0%, 4242 flip-flops in 12 chains: PASS
   check_bumps: VDD 12 bumps (59 points), VDD_TX 4 bumps (24 points), VSS 14 bumps (79 points): PASS
   check_clocks: slow: clk_core: insertion 296.9 to 488.4 ps, mean 335.4 (at most 300), skew 191.6 ps (at most 50);
                 gated TX branch skew 38.8; always-on branch skew 191.6: FAIL
   check_clocks: slow: clk_dac: insertion 102.8 to 112.9 ps, skew 10.1 ps: PASS;  clk_reg: skew 1.7 ps: PASS
   check_clocks: fast: clk_core: insertion 190.0 to 347.2 ps, skew 157.3 ps: FAIL;  clk_dac 8.7 ps, clk_reg 1.7 ps: PASS

The bump check reads the power sources that signoff/txe.toml now gives (the extra VSS straps
under the VSS pads bring VSS from 37 to 79 feed points; the bumps are the same 30). The clock
check fails on the plan's clk_core targets as on route6 (the always-on branch over the bank
row, runs/cts7.rst); sign-off's own clock checks pass on this database.
