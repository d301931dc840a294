Runs
====

Every run of the flow that decided something, newest last. Slack is the
worst over both corners in ps (setup at SS, hold at SS or FF), read by
flow/report_timing.tcl with the flow's constraints unless the record says
otherwise; before the clock tree, clocks are ideal and hold is not judged.
Area is the placed standard-cell area with taps. Each run has a record
under its name.

=======  =======  ============  ========  ==========  ========  ========  =====  =========
run      commit   stage         WNS       TNS         hold      overflow  DRC    area um2
=======  =======  ============  ========  ==========  ========  ========  =====  =========
place1   ab3897d  place         -223.9    -2,218.8    (-11.4)   --        --     10,361
place2   b72dce2  global route  -105.2    -326.2      (-11.0)   0         --     6,973
place3   5c356b0  place         -111.8    -560.7      (-11.4)   --        --     6,960
cts1     (1)      clock tree    -1.8      -2.0        +9.8      --        --     7,309
cts2     1392e40  clock tree    -3.6      -3.8        +9.9      --        --     7,310
grt1     1392e40  global route  -1,269.5  -37,995.7   -199.5    0         --     7,310
grt2     (2)      grt repair    (+0.1)    --          (+10.0)   0         --     --
grt3     371278d  global route  -398.4    -11,079.0   -137.6    0         --     7,458
place4   e33a15d  place         +18.4     0           (-11.1)   --        --     6,904
cts4     e33a15d  clock tree    +10.1     0           +7.6      --        --     7,264
grt4     e33a15d  global route  --        --          --        301       --     7,264
grt5     (3)      global route  -74.0     -109.5      -54.5     0         --     --
cts6     1a2e339  clock tree    +7.5      0           +5.1      --        --     --
grt6     (4)      global route  +0.9      0           +10.0     0         --     --
route6   (5)      routed        -21.9     -64.9       -54.0     0         pass   7,230
eco7     (6)      ECO, routed   +8.5      0           +1.1      0         pass   7,289
eco8     (7)      ECO, routed   +21.9     0           +0.5      0         pass   7,307
place9   0300ef8  place         --        --          --        --        --     --
grt9     (8)      global route  -79.2     -950.0      +6.5      0         --     --
cts8     (9)      clock tree    -2.0      --          --        --        --     --
grt10    7e30187  global route  --        --          --        9         --     --
eco10    (10)     ECO, routed   -3.6      -3.6        +10.0     0         0      --
grt11    f3fa84b  global route  +3.7      0           +9.5      0         --     --
route11  f3fa84b  routed        --        --          --        0         0      --
clean12  (11)     signed off    +9.8      0           +9.9      0         pass   7,067
clocks12 96e06c9  clock report  --        --          --        --        --     --
clean13  (12)     signed off    +33.3     0           +5.0      0         pass   7,072
clean14  6754382  routed        --        --          --        0         0      --
clean15  (13)     signed off    +30.3     0           +4.9      0         pass   7,072
base-fold (14)    routed        +3.5      0           +5.5      0         0      --
cts-gates (15)    clock tree    +0.8      0           +8.0      --        --     --
grt-gates (16)    grt repair    --        --          --        0         --     --
iso1     (17)     routed        -85.5     --          -23.9     0         0      --
iso2     674f1db  sign-off      +5.3      0           +8.9      0         0      7,635
iso3     f7600d9  sign-off      +9.2      0           +9.3      0         0      7,638
iso4     (18)     sign-off      +1.4      0           +10.0     0         0      7,573
iso5     55c707e  sign-off      +1.5      0           +10.0     0         0      7,573
clean16  9facbfa  sign-off      +10.1     0           +10.0     0         0      7,573
=======  =======  ============  ========  ==========  ========  ========  =====  =========

(1) The flow of 1392e40 before its dummy-load fix to the domain assignment.
(2) flow/route_repair.tcl before its legalisation reach was widened; its
repair reached these figures on global-route parasitics, and legalisation
then failed (DPL-0036), so no database was kept.
(3) bd06716 with clock routing on M4 to M7, committed afterwards.
(4) 1a2e339 with the flow changes of b301f81 (repair on the final global route).
(5) grt6 routed in detail; the final stage with the flow scripts of b75774c, timed by the whole
sign-off run (runs/signoff.rst) on extracted parasitics: setup and hold are sign-off's worst
over func, txoff and shift at SS, TT and FF, the DRC column is sign-off's drc and routing
checks, and the area is its standard-cell area without fill, decap or tap. cts7 (runs/cts7.rst)
was a trial of the tree stage that was not kept.
(6) route6's routed database after the ECO stage's shift round (b0aa06b) and functional round
(c603ce7), runs/eco7.rst; figures as in (5), from the whole sign-off run signoff-eco7.
(7) eco7's database after a further functional round (682672a) and the hold swap (07e252a),
runs/eco8.rst; figures as in (5), from the whole sign-off run signoff-eco8.
(8) place9's database through the clock tree, the first global-route repair and the global
route with the flow of b0aa454 (the stock clock tree, repair to 80% of the slew and load
limits): 412 nets repaired for slew at the first global route, against 242 on route6. Not
routed in detail. place9 itself is the placement of 0300ef8 (port buffers beside their ports,
scan chains opened at their pins), with the RTL of 1f209fd.
(9) The kept tree of runs/cts8.rst, on route6's placed database (placement estimates).
grt10 is the same tree on a clone of 7e30187 built with make grt: the first global route of the
repair step ended with 9 overflows (GRT-0116) and the build stopped there.
(10) route6's routed database after the ECO stage of 9ab48e4 (runs/eco10.rst: the shift
round, the functional round and the hold swap): slack and TNS from the functional round's own
report on extracted parasitics; the DRC column is the router's violation count.
(11) One ``make signoff`` from a fresh clone (runs/clean12.rst): slack from the whole sign-off
run signoff-clean12 (setup at SS in func, hold at FF in shift), which ended in SIGNOFF PASS;
area is sign-off's standard-cell area without taps. Its stages up to detailed routing repeat
grt11 and route11 exactly. clocks12 is a report of clk_core by tap on clean12's final database
(runs/clocks12.rst), with no flow run.
(12) One ``make signoff`` from a fresh clone of 292b775 (runs/clean13.rst), SLVT clock cells
and the ECO stage's clock tune: slack from the whole sign-off run signoff-clean13 (setup at SS
in func, hold at FF in shift), SIGNOFF PASS; the own clock check passes, the UPF check fails on
one clamp that the ECO repair swapped to SLVT.
clean14 is one ``make signoff`` from a fresh clone of 6754382, stopped after detailed routing
because its machine routed at half clean13's pace (runs/clean14.rst); the DRC column is the
router's violation count. Its record holds the thread test: the same databases at 7 and 8
threads through global routing.
(13) One ``make signoff NUM_CORES=14`` from a fresh clone of 80d14e1 (runs/clean15.rst), the
ECO stage's clamps held during its setup repair: slack from the whole sign-off run
signoff-clean15 (setup at SS in func, hold at FF in shift), SIGNOFF PASS; every own check
passes, the clock and UPF checks included. Release 1.1.
(14) The folded RTL of release 2.0 (ECO 1 and ECO 2 in the RTL) at 99981e6, through detailed
routing without the ECO stage and without spare cells (runs/base-fold.rst): slack from the
flow's global-route report, DRC the router's violation count. Its power and drop are in the
record.
(15) The power RTL of release 2.0 (89 leaf clock gates) through the clock tree and shift hold
with the clock scripts of e8241fd, the sixth trial of the clock stage (runs/release-2.0.rst);
placement parasitics.
(16) cts-gates' database through the first global-route repair, the spare stage and the global
route (0 overflow); the global-route repair's incremental route stopped with GRT-0229, so no
database was kept (runs/release-2.0.rst).
(17) The isolation mend (5e6c523, the clock tree of 4f47532) through detailed routing, eight
threads to global routing and fourteen after; slack from the ECO stage's extraction of the
routed database, before any ECO repair (runs/iso.rst). iso2 is one ``make signoff
NUM_CORES=14`` from an empty build folder, iso3 its ECO stage and release parts again at
f7600d9; their slack is sign-off's (setup at SS in func, hold at FF in shift), area sign-off's
cell area, and both ended in SIGNOFF FAIL on the clock pin slew alone.
(18) iso2's placement in a copy of the tree, the clock stage at a814e84 and 8122aca, the ECO
stage at 19b9d0d and its second functional round at 55c707e (runs/iso.rst); its sign-off run
without ``--record`` passed every check but the record comparison. iso5 is ``make signoff
NUM_CORES=14`` from an empty build folder (8122aca, the ECO stage again from the routed
database at 55c707e), with iso4's databases bit for bit through detailed routing, and ended in
SIGNOFF PASS; slack and area are sign-off's.
clean16 is ``make signoff NUM_CORES=14`` from an empty build folder in a fresh worktree of
9facbfa, in another folder than iso5's; it ended in SIGNOFF PASS (slack and area sign-off's),
and the make failed on the own clock check alone (runs/clean16.rst).
From the clock tree on, slack is with propagated clocks; cts rows read
placement parasitics, grt rows global-route parasitics.
