checks: own checks on the stage databases of one full run
=========================================================

We ran the own checks of checks.mk at 597baba on the databases of one
full flow run of 1a2e339, stage by stage (``make checks
CHECK_DB=<database>``, two threads). The clock check runs each corner in an
openroad session of its own, under the flow's settings, with clock wires
estimated on M5 from placement unless the record names a SPEF. Skew and
insertion are taken from each clock pin, driven ideally, to every register
and SRAM clock pin, without the on-chip variation derate.

The limits are the specification's. The clock tree targets of the plan
(Clocking, Clock tree targets) are held at both corners: clk_core insertion
at most 300 ps and skew at most 50 ps, clk_dac and clk_reg insertion at
most 150 ps and skew at most 30 ps. The bump map is the plan's (Floorplan,
Power grid and bumps): a 50 um grid at x = 25 + 50i and y = 20 + 50j, with
the rail of every site as its table gives, each rail over its own region as
the requirements state (Targets, Supply). The utilisation check holds the
starting utilisation of the requirements (Targets, Outline), so it reads
the run's floorplan database whatever stage is named.

Results
-------

=================  ==================  ==================
check              3_place             4_cts
=================  ==================  ==================
utilisation        52.5% PASS          52.5% PASS
domains            PASS                PASS
SLVT               0.0% PASS           0.2% PASS
floorplan          PASS                PASS
bumps              FAIL, 71 faults     FAIL, 71 faults
clocks             cannot run, no      FAIL, clk_core
                   clock tree
=================  ==================  ==================

Clock figures on 4_cts, placement estimate, in ps:

==========  ======  ===============  ======  ===============  ================
clock       corner  insertion        skew    gated TX skew    always-on skew
==========  ======  ===============  ======  ===============  ================
clk_core    slow    291.1 to 454.5   163.5   49.3             163.5
clk_core    fast    186.5 to 317.8   131.3   33.4             131.3
clk_dac     slow    125.3 to 139.2   13.9    --               --
clk_dac     fast    83.6 to 95.1     11.4    --               --
clk_reg     slow    88.4 to 89.0     0.7     --               --
clk_reg     fast    61.0 to 61.6     0.6     --               --
==========  ======  ===============  ======  ===============  ================

.. code-block:: text

   check_clocks: slow: clk_core: 4057 sinks, 377 buffers and inverters, 269 dummy loads,
     insertion 291.1 to 454.5 ps, mean 330.6 (at most 300), skew 163.5 ps (at most 50);
     gated TX branch 2374 sinks, 318.3 to 367.6 ps, skew 49.3; always-on branch 1683 sinks,
     291.1 to 454.5 ps, skew 163.5; SRAM clock pins 13, 322.9 to 454.5 ps: FAIL
     clk_core: skew 163.5 ps between u_aon/u_csr.coef\[134\]$_SDFFE_PN0P_/CLK (291.1 ps)
       and u_aon/g_bank\[0\].u_bank.u_sram.u_macro/clk (454.5 ps), above 50 ps

The gated TX branch meets the skew target at both corners, and clk_dac
and clk_reg meet both targets. The always-on branch of clk_core does not.
Its late sinks are the bank clock pins and the address and enable
flip-flops of the bank controllers beside them, later the further west
the bank: bank 0 at 454.5 ps, bank 4 at 398.8 ps, banks 6 to 8 near
325 ps at the slow corner, while the rest of the always-on logic lies
between 291 and 359 ps. The leaves over the west banks are what the tree
has to balance next.

The bump check fails on the feed points in the sign-off configuration,
which scripts/power_sources.tcl writes on a different map from the plan's:
VDD and VDD_TX on a lattice at y = 25 + 50j, and VSS on its own lattice
offset by 25 um both ways, so that bumps of two rails stand 35 um apart
(28.9 um at the top row, where the pads meet the die edge).

.. code-block:: text

   check_bumps: 4_cts.odb, signoff/txe.toml: VDD 23 bumps (115 points), VDD_TX 7 bumps
     (42 points), VSS 18 bumps (54 points); nearest bumps of two rails 28.9 um
     VDD_TX bump of 6 points about (26.1, 25.0) is off the 50 um bump grid
     VSS bump of 3 points about (54.2, 50.0) is off the 50 um bump grid
     ...
   check_bumps: FAIL, 71 faults

The same script with its two lattice loops replaced by the plan's table
(one grid, the rail of each site as listed) gives feed points that pass:
VDD 12 bumps, VDD_TX 4 and VSS 14, 50.0 um apart at the nearest. That
file was made in the build folder for this test and is not part of the
repository.

Bad inputs
----------

Each new check was seen to fail on a bad input made at run time. The
scripts that make them are deliberate bad inputs under tests/faults.

=========================  ===================================================  ===========
input                      how it was made                                      result
=========================  ===================================================  ===========
bump over the TX region    tests/faults/move_bump.py: the VDD bump at           exit 1, 8
                           (375, 20) of the passing feed points moved 50 um     faults
                           west, onto the VDD_TX bump at (325, 20)
bump off the grid          the VDD bump at (425, 120) moved 12.5 um east,       exit 1, 3
                           still on VDD straps                                  faults
clock buffer removed       tests/faults/clock_buffer.tcl on 4_cts: the clk_dac  exit 1
                           buffer with the most register clock pins
                           (clkbuf_4_0__f_clk_dac, 14) removed and its loads
                           moved to its input net
no clock tree              3_place.odb                                          exit 1
=========================  ===================================================  ===========

.. code-block:: text

   check_bumps: ... nearest bumps of two rails 0.0 um
     VDD point (332.360, 20.000) is on no VDD M9 strap, but on VDD_TX's
     VDD point (332.360, 20.000) lies over the TX region
     VDD bump at (325.0, 20.0) and VDD_TX bump at (325.0, 20.0) stand 0.0 um apart, closer
       than the 50 um pitch
     no bump at (375, 20)
   check_bumps: FAIL, 8 faults

   check_bumps: ... nearest bumps of two rails 36.5 um
     VDD bump of 4 points about (438.6, 117.3) is off the 50 um bump grid
     VDD bump at (438.6, 117.3) and VSS bump at (475.0, 120.0) stand 36.5 um apart, closer
       than the 50 um pitch
     no bump at (425, 120)
   check_bumps: FAIL, 3 faults

   check_clocks: slow: clk_dac: 114 sinks, 20 buffers and inverters, 12 dummy loads,
     insertion 108.8 to 144.5 ps, mean 128.4 (at most 150), skew 35.7 ps (at most 30): FAIL
   check_clocks: fast: clk_dac: ... skew 20.5 ps (at most 30): PASS

   check_clocks: cannot run: clk_core has no clock tree in 3_place.odb

Removing the buffer moves its 14 output registers one stage earlier, so
clk_dac's skew grows from 13.9 to 35.7 ps at the slow corner, and from
11.4 to 20.5 ps at the fast corner, which is still within 30 ps.

Not checked
-----------

The clock figures rest on placement estimates except where a SPEF is
named, and the SRAM views are typical only, so the SRAM clock pins'
figures are estimates. CI runs ``make checks`` on the placed database,
where the clock check can't run and the bump check fails on the present
feed points, so that step fails. ``make checks-placed`` runs the five
checks that hold a placed database.
