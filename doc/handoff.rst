===========================
Rathenow-TXE hand-off views
===========================

The block is handed to chip integration as a set of views of its final layout. ``make views``
writes them into ``build/views/`` from the flow's final database and GDS and from the
constraints in ``constraints/``. Each view is checked by a small step of its own right after it
is written, and a view that fails its check is deleted, so that every file in the folder has
passed. The power intent of the flat netlist (``txe_flat.upf``, Power intent below) is written
from the same database, and the pin order is handed off beside the views. The views of release
1.1 were built from the clean run's signed final database (clean15 at 80d14e1), and every check
passed on them (runs/views.rst). Release 1.2's views come from the ECO's final database
(Release 1.2 below).

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - file
     - made by
   * - GDS
     - ``txe.gds``
     - the flow's final stream, copied
   * - abstract
     - ``txe.lef``
     - ``write_abstract_lef`` (scripts/views/lef.tcl)
   * - netlist
     - ``txe.v``
     - ``write_verilog`` (scripts/views/netlist.tcl)
   * - parasitics
     - ``txe_slow.spef``, ``txe_fast.spef``
     - ``extract_parasitics`` with the kit's rules (scripts/views/spef.tcl)
   * - timing models
     - ``txe_<mode>_<corner>.lib`` for func, txoff and shift at slow and fast
     - ``write_timing_model`` (scripts/views/lib.tcl)
   * - constraints
     - ``txe_func.sdc``, ``txe_txoff.sdc``, ``txe_shift.sdc``
     - the project's constraints, made to stand alone (scripts/views/sdc.tcl)

The inputs are ``6_final.odb`` and ``6_final.gds`` of the flow's final stage (the results folder
that the Makefile names ``FINAL_RESULTS``, else ``RESULTS``). ``VIEWS_DB`` and ``VIEWS_GDS`` name
other files, and ``VIEWS`` another folder, for example to try the scripts on an earlier
stage. On a database that is not routed, ``VIEWS_PARASITICS=placement`` reads placement
estimates in place of the SPEF, and only the netlist, abstract, constraints and models can be
built. ``make view-check VIEW_CHECK=<view>`` runs one check alone on a folder. Every script runs in OpenROAD with the flow's own settings (libraries, LEFs and
extraction rules of the platform) and two threads. Its log is in ``build/views/logs/``, and
intermediate files, such as the constraints as the timer holds them, are in
``build/views/check/``.

Names, units and corners
========================

Every view names the block ``txe``: the GDS top cell, the LEF macro, the Verilog module and the
Liberty cell. Times are in ps and capacitances in fF, as in the kit's libraries. The slow corner
is SS at 0.63 V and 100 C, the fast corner FF at 0.77 V and 0 C, both with the kit's NLDM libraries of
the three threshold voltages that the flow uses, and the SRAMs with their typical-only views in
both corners. The kit has one set of extraction rules, so both corners have the same
parasitics.

Each view
=========

GDS
---

``txe.gds`` is the flow's ``6_final.gds``: the routed block with fill, merged with the
standard cells' layouts. The SRAM macros are empty cells in it, because the kit gives the
SRAMs as abstracts only. The integrator has to merge the SRAM layouts of the chip's memory
compiler under the same cell names (``fakeram7_256x256``, ``fakeregfile_128x64``).

Check (scripts/views/check_gds.py, in KLayout, which has no Tcl): the file has exactly one top
cell, ``txe``, whose extent lies inside the abstract's outline; every master of the netlist is
a cell of the GDS, and only the SRAMs are empty.

Abstract
--------

``txe.lef`` is the block as a ``CLASS BLOCK`` macro of the die's size (504.198 x 127.44 um) with
every signal pin and the three supply pins. Signal pins are on M4 on the east and west edges
and on M5 on the north and south edges, as ``flow/pins.tcl`` placed them. VDD, VDD_TX and VSS are
the M9 straps of the grid, with VDD_TX only over the switched region. ``-bloat_occupied_layers``
obstructs every layer that the block uses over the whole outline, M1 to M9 and the threshold
voltage layers, so the parent routes nothing across the block and reaches the pins from
outside it.

Check (scripts/views/check_lef.tcl): the abstract is read back with ``read_lef`` beside the
database. Its pins must be exactly the netlist's ports, each with the database terminal's
direction, use and shapes, its size must be the die's, the die must start at the origin, and
every routing layer up to the highest pin must be obstructed.

Netlist
-------

``txe.v`` is the flat final netlist, written with ``write_verilog -include_pwr_gnd``. It leaves
out the cells without a signal pin (taps, fill and decaps), since they carry no logic and
STA, simulation and equivalence have no use for them. The supply pins are kept, and the
module has the ports VDD, VDD_TX and VSS, matching the abstract. The supply of a cell follows
its place, not its hierarchy: a clock buffer at the top level that sits in the switched region
is on VDD_TX. So only a netlist with its supply connections tells the integrator which rail
feeds each cell, for power-aware simulation and for a rail check against the UPF. The kit's
Liberty files declare the supply pins as ``pg_pin``, so OpenSTA reads this netlist as it is.
The SRAMs' Liberty files have no supply pins, so OpenSTA warns that the SRAM instances'
VDD and VSS connections find no port (STA-0201) and leaves them out.

Check (scripts/views/check_netlist.tcl): the netlist is parsed and held to the database. It
must have the same ports with the same directions, every cell that has a signal pin with the
same master, no cell without one, and each cell's supply pins on the nets that the layout
connects them to.

Parasitics
----------

``txe_slow.spef`` and ``txe_fast.spef`` come from one extraction of the routed database with
``extract_parasitics`` and the platform's rules (``rcx_patterns.rules``), in the way of the
flow's final report, with the via resistances that the flow set in the database. Since the kit
has a single rule set, the two files are the same extraction written under both corners' names.
The names are those of the flat netlist, which contain slashes (``u_aon/...``), so the files use
``|`` as the hierarchy divider and a slash is part of a name. On the netlist view, where the
Verilog escapes such names, ``read_spef`` reads the files as they are. On the flow's database,
which keeps the names unescaped, OpenROAD needs ``sta::set_path_divider |`` around
``read_spef``, as the view scripts do.

Check (scripts/views/check_spef.tcl, once per corner): the netlist view is linked from the kit's
LEFs and Liberty files, as an integrator would link it, and the SPEF is read onto it.
``report_parasitic_annotation`` must list no driver of a signal net with loads as unannotated or
partly annotated. Drivers whose net reaches nothing, such as unused inputs and the outputs of
the dummy clock loads, have no wire and are counted apart.

Timing models
-------------

``txe_<mode>_<corner>.lib`` is an extracted timing model of the block, made by
``write_timing_model`` on the routed database with that corner's SPEF and the mode's
constraints view. Each input has setup and hold arcs to the clock pins of its registers (a
combinational arc where it reaches an output), and each output a clock-to-output table over its
load. The clock pins carry the tree's latency as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. The supplies are ``pg_pin`` groups on voltage maps.

Two rules of the model maker set how the models are made. A session holds one corner only:
with both corners loaded, the fast model gets the slow corner's clock-to-output, which at the
parent hides hold violations on every path from the block. The constraints are read without
their ``set_driving_cell``, which the model maker would otherwise count into every arc from the
clock ports. Port delays, loads and derates are
put aside by the model maker itself, so the models hold the block's own delays without OCV, and
the parent's derates apply to them as to any cell. The loads are left out of the constraints
that the model is made with, since a load changed after the SPEF is read is timed wrongly.

lib.tcl corrects three things in the model maker's output. Its output tables run over the
whole net's capacitance, the block's own wire from the output driver to the pin included,
while a parent sees only its own load on the pin. Left as they are, the tables give a parent a
clock-to-output that is short by the block's output wire, which reaches tens of femtofarads on
some pins. Each table is therefore evaluated again, along its own axis, at the block's wire
plus the parent's load. The model maker also writes the supply ports as plain inputs and the
area without its semicolon; the supplies become ``pg_pin`` groups and the area gets its
semicolon.

Parent levels use the func models for timing: the slow one for setup and the fast one for
hold. The txoff models hold the arcs with the clamps set (``pmc_iso`` at 1), and the shift
models the arcs of scan shift at 100 MHz, where the three clock pins carry one clock.

Check (scripts/views/check_lib.tcl, once per mode and corner): OpenSTA must read the model
beside the design, loaded at the same corner with the mode's constraints. The model's signal
pins must be exactly the netlist's signal ports and its supplies ``pg_pin`` groups. A port must
have an arc exactly when the design times a path through it in that mode, and each clocked arc
must be related to a clock port of the mode. Every clock-to-output table, at its smallest load,
must agree with the design's latest arrival from a register at that load, with the clock ports
undriven and no derates, within 5 ps or 3%. The allowance is there because the model maker
builds each table from the output driver's own table, which leaves it a little off the path's
delay. A model made with both corners loaded, with the driving cells, or with the output
tables left over the whole net's capacitance is well outside it.

Constraints
-----------

``txe_<mode>.sdc`` holds the project's constraints of that mode with their comments, as one
file that any SDC reader in Tcl can read without the project. The project's files source a
procedure of the sign-off tool that finds, on the layout, the register clock pin nearest the
mean clock arrival, which the port budgets count from. sdc.tcl reads the project's constraints
on the final database with its parasitics and both corners loaded, and writes each such
reference out as the pin that the procedure found. ``txe_txoff.sdc`` holds the functional
constraints inline. Clocks are to be propagated, as in the project.

The references are pins inside the block, so these files constrain the block with its netlist
and parasitics (a flat analysis at the parent, or the block on its own). A parent level timed
with the Liberty models uses its own constraints, in which the block's budgets are the
interface figures of the integration notes.

Check (scripts/views/check_sdc.tcl, once per mode): the view must not call ``source`` or the
procedure. Read alone on the database, it must leave the timer with the same constraints as the
project's files: ``write_sdc`` of both must give the same lines.

Using the views at a parent level
=================================

A parent that hardens around the block takes ``txe.lef``, ``txe.gds`` and the func models as
the block's macro views (in sign-off's configuration, a ``[[macro]]`` entry with ``lef``,
``gds`` and ``lib = {slow = ..., fast = ...}``), and the block's RTL for simulation. The parent
connects VDD, VDD_TX and VSS to the M9 supply pins. Its timing through the block then rests on
the models, and leaves out paths inside the block, which the block's own sign-off covers. The
models' setup, hold and clock-to-output count from the block's clock pins and so include its
clock insertion delay, which the clock tree path arcs give for the parent's clock tree. The
block's own budgets count from the mean arrival at its registers instead. For
a flat analysis the parent reads ``txe.v``, links the top, reads the block's SPEF with
``-path`` set to the block's instance, and the block's constraints view of the mode.

Each check was seen to fail on a changed copy of its view. The record of the runs, with the
database that each used and the figures, is runs/views.rst.

Power intent
============

``upf/txe.upf`` gives the domains by hierarchy (``u_tx`` on VDD_TX), which suits the RTL. The
delivered netlist is flat, has no ``u_tx`` instance, and places about 700 buffers and
inverters on VDD_TX outside ``u_tx``'s names, because the flow gives a cell the supply of the
region it sits in. A parent's tools could not apply the hierarchical file to it. We therefore
write a second file from the final database, ``txe_flat.upf`` (scripts/write_upf.tcl, ``make
upf-flat``). It has the same supplies, power states, isolation and level shifter rule, and it
lists every cell on VDD_TX by its name in the netlist view in PD_TX, with every other cell in
PD_AON through ``-include_scope``. The isolation strategy names each clamp's data input by
``-instance``. Taps, fill and decaps have no signal pin, are not in the netlist view, and are
not listed.

``make check-upf-flat-both`` writes the file for the final database of each release and holds
it to that database with scripts/check_upf.tcl. Every listed name must be a cell of the netlist
as ``write_verilog`` spells it (escaped names included), every cell must sit in the domain the
file gives it by its supply pins and its place, with no allowance for buffers, and the clamp
list must be exactly the inputs that read a net leaving PD_TX. Six planted faults of the
writer (taps listed, a name left unescaped, a cell moved to the wrong domain, a clamp dropped,
a clamp listed in PD_TX, a clamp named by its enable pin) must each fail the check.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - final database
     - cells in PD_TX
     - clamps
     - check
   * - release 1.1 (rebuild in release-1.2)
     - 39,938
     - 63
     - passes, six faults caught
   * - release 1.2 (ECO 1)
     - 39,939
     - 63
     - passes, six faults caught

The check writes its own netlist with the rule of the netlist view rather than reading
``txe.v``, so a change to one rule alone would go unnoticed. No third-party UPF tool has read
the file, and the reading of ``-instance`` as the clamp cell with its data pin is the one that
the check and the writer share.

Release 1.2
===========

``make eco1-views`` writes release 1.2's views into ``build/views-eco1/`` from the ECO's final
database and GDS, with the same scripts and checks. The func and txoff constraints also read
eco/dac_test.sdc, the DAC_TEST crossing. The same target builds release 1.1's views of the
ECO's start database into ``build/views/`` if they are absent, and requires the two abstracts
to be the same file, so the outline, pins, pin order and obstructions are unchanged. The
Liberty models, netlist, SPEF and GDS are new. Each folder also gets its release's checked
``txe_flat.upf``.

Rebuilding release 1.1
======================

A rebuild of release 1.1 from its commit is signed (SIGNOFF PASS) but is not the handed-off
GDS. Every rebuild so far wrote clean15's databases checksum for checksum through detailed
routing (5_route.odb) and then differed in the ECO stage's routing. On the same routed
database the shift round's router reported 2,108 violations after its first pass in clean15
and 2,199 or 2,209 in three rebuilds, and the final databases came out 130,789,533 bytes
(clean15, md5 2c354b29) against 130,787,412 and 130,789,450 bytes (runs/release-1.2.rst).
Their timing differs by a few picoseconds. The cause is release 1.1's slew repeater script,
which connects a new repeater's loads in the order of their object handles, which are memory
addresses. Release 1.1's scripts stay as they were signed, so the handed-off GDS is the
reference for release 1.1, and ECO 1 starts from the release 1.1 database that the same run
built and signed. ECO 1's own rounds connect the loads in name order, and two runs of ECO 1
from the same start wrote the same databases, md5 for md5 (runs/release-1.2.rst).

With address-space randomisation off (``setarch -R``), release 1.1's ECO stage repeats: run twice
on the same routed database, it wrote every database with the same md5 (runs/release-1.3.rst,
Rebuilds). ``make release-1.3`` builds the chain that way. The result is still not the
handed-off release 1.1 or 1.2, which were built with randomisation on.

Release 1.3: spare cells
========================

Release 1.3 is release 1.2 with 24 groups of spare cells and their tie cells, 926 cells in
all, added in free sites (the plan, Spare cells). Nothing else in the layout changed, so the abstract and pin
order are release 1.2's. ``make spare-views`` writes its views into ``build/views-spare/``
with the same scripts and checks as release 1.2, and requires its abstract to be the same file
as release 1.2's. The netlist, SPEF, GDS and Liberty models are new, and the folder also holds
the checked ``txe_flat.upf`` and the spare map.

Spare map
---------

``spare_map.csv`` lists every spare and tie cell of the final database, one row each, written by
scripts/views/spare_map.tcl. The copy of release 1.3 is committed as doc/spare_map.csv.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - column
     - content
   * - name
     - instance name, ``spare_<group>_<type>_<n>``, in the netlist view as written
   * - cell
     - library cell
   * - supply
     - VDD_TX (groups tx1 to tx7, inside the TX region) or VDD (groups aon1 to aon17)
   * - group
     - the group; its centre is the mean of its cells' places
   * - x_um, y_um
     - lower-left corner of the cell in the block's coordinates

Every placed standard cell lies within 50 um (Manhattan) of a group on its own supply. Each
group's spares have all inputs on the group's TIELO net (``spare_<group>_tielo``) and no
output connected. The group's TIEHI drives a net without load (``spare_<group>_tiehi``) and
serves a fix as a constant 1. Every spare and tie net is dont_touch.

Using a spare in a metal-only change
------------------------------------

A later fix that uses the spares changes routing and vias from M1 to M7 only. Cells, their
places and orientations, the fill and the power grid (M8 and M9 included) stay as they are, so
the base layers of the chip are not touched.

- Cut the spare's inputs from its TIELO net and join them to the functional nets, and its
  output to its loads. The database refuses to edit a dont_touch cell or net, so clear
  dont_touch on each spare that is used and on its group's tie nets, edit, and set it again.
- A spare flip-flop takes its CLK from the nearest leaf net of its clock (clk_tx inside the TX
  region), and its SE from the scan enable of a flip-flop on that leaf. It joins the scan chain
  of its clock and supply between two links, never after the last, where the shift hold slack
  at FF is largest, and the scan flush's chain file gains it. A spare buffer can add hold
  delay. The leaf gains one clock pin, so its slew and skew must be read again.
- A VDD spare may drive VDD_TX logic. A VDD_TX spare may drive only VDD_TX logic or the data
  input of a clamp. A new signal from VDD_TX into always-on logic passes a spare AND2 of an
  always-on group near the TX region, whose B input joins the enable net of the core clamps
  (the synchronised ``pmc_iso`` inverted), so that it reads 0 while the core clamps are set. A
  signal that reaches only a port joins the port clamps' net (``pmc_iso`` inverted) instead.
- The flat power intent is written again from the changed database, so that a new clamp is
  listed. The domain check knows the clamps by their place in ``u_aon/u_clamp_*`` and must be
  given the new clamp's name.
- The change's sign-off configuration starts from release 1.3's final database and keeps
  ports, pins, pin order, outline, base_layers (the same cells in the same places, fill too)
  and the power grid's layers V7, M8, V8 and M9, with goals of 0 cells added, removed, moved
  and resized. Its [frozen] except names the spares it uses. The spare check must then be
  given the spares in use, which it holds as logic.

Release 1.4: the CRC error, metal only
======================================

Release 1.4 is signed off (run release-1.4, the README). It is release 1.3 with CTRL.CRC_ERR (the interface, CRC error) made from 17 of its
spares by a metal-only change (the plan, ECO 2). No cell was added, removed, moved, resized or
re-oriented, so the base layers of release 1.3 stay valid and only routing masks change. ``make
eco2-views`` writes its views into ``build/views-eco2/`` with the same scripts and checks, and
requires its abstract to be the same file as release 1.3's, so outline, pins, pin order and
obstructions are unchanged. The netlist, SPEF, GDS, Liberty models and flat power intent are
new. The spare map gains a column ``use`` (``in use`` or ``free``), added by
eco/spare_map_used.py to the map that scripts/views/spare_map.tcl writes, and the release 1.4
copy is committed as doc/spare_map.csv. The flat power intent lists the new clamp
spare_aon1_and2_0 among the clamps.

Mask list
---------

``make eco2-masks`` compares release 1.3's and release 1.4's GDS files layer by layer
(scripts/views/compare_masks.py, in KLayout): the flattened shapes of each layer, XORed in
20 um tiles, and the place, orientation and cell of every placed instance. Only M1 to M7 and
V1 to V6 may differ. ``make eco2-masks-fault`` shows that the comparison fails on a copy of
release 1.4's GDS with one cell moved by one site (tests/faults/mask_moved_cell.py).

The mask list below is the comparison of release 1.3's final GDS with release 1.4's signed
final GDS (run release-1.4, runs/release-1.4.rst): MASKS PASS, no placed instance differs, and
every base layer, V7, M8, V8 and M9 have no differing shape, so their masks are reused. The
masks of M1 to M7 and V1 to V6 are new. The fault run on a copy of release 1.4's GDS with
u_aon/place9350 moved by one site gave MASKS FAIL, with 15 layers outside the allowed set
differing. Differing shapes are the merged polygons that the other file does not cover.

.. csv-table:: Release 1.3 against release 1.4, by GDS layer (make eco2-masks, run release-1.4 at 0a57410)
   :header: "layer", "name", "shapes 1.3", "shapes 1.4", "differing 1.3", "differing 1.4", "mask"

   "1/0", "well drawing", "200,475", "200,475", "0", "0", "reuse"
   "1/251", "well pin", "193,652", "193,652", "0", "0", "reuse"
   "2/0", "fin drawing", "2,005,030", "2,005,030", "0", "0", "reuse"
   "3/251", "P_SUB pin", "193,652", "193,652", "0", "0", "reuse"
   "7/0", "Gate drawing", "2,328,338", "2,328,338", "0", "0", "reuse"
   "10/0", "GCut drawing", "775,153", "775,153", "0", "0", "reuse"
   "11/0", "Active drawing", "387,467", "387,467", "0", "0", "reuse"
   "12/0", "Nselect drawing", "200,503", "200,503", "0", "0", "reuse"
   "13/0", "Pselect drawing", "200,503", "200,503", "0", "0", "reuse"
   "16/0", "LIG drawing", "859,794", "859,794", "0", "0", "reuse"
   "17/0", "LISD drawing", "2,513,302", "2,513,302", "0", "0", "reuse"
   "18/0", "V0 drawing", "6,130,019", "6,130,019", "0", "0", "reuse"
   "19/0", "M1 drawing", "1,138,202", "1,138,219", "73", "83", "new"
   "19/251", "M1 pin", "588,979", "588,979", "0", "0", "reuse"
   "20/0", "M2 drawing", "831,938", "832,213", "283", "389", "new"
   "20/251", "M2 pin", "13,298", "13,298", "0", "0", "reuse"
   "21/0", "V1 drawing", "3,744,687", "3,744,704", "235", "252", "new"
   "25/0", "V2 drawing", "391,864", "392,014", "520", "670", "new"
   "30/0", "M3 drawing", "685,679", "686,194", "253", "411", "new"
   "31/0", "(no name)", "1", "1", "0", "0", "reuse"
   "35/0", "V3 drawing", "116,945", "117,133", "134", "322", "new"
   "40/0", "M4 drawing", "208,238", "208,706", "73", "221", "new"
   "40/2", "M4 label", "177", "177", "0", "0", "reuse"
   "40/251", "M4 pin", "177", "177", "0", "0", "reuse"
   "45/0", "V4 drawing", "92,767", "92,887", "23", "143", "new"
   "50/0", "M5 drawing", "99,714", "100,000", "10", "106", "new"
   "50/2", "M5 label", "82", "82", "0", "0", "reuse"
   "50/251", "M5 pin", "82", "82", "0", "0", "reuse"
   "55/0", "V5 drawing", "24,391", "24,459", "2", "70", "new"
   "60/0", "M6 drawing", "36,390", "36,531", "1", "48", "new"
   "65/0", "V6 drawing", "55,598", "55,624", "0", "26", "new"
   "70/0", "M7 drawing", "9,040", "9,079", "0", "13", "new"
   "75/0", "V7 drawing", "135,240", "135,240", "0", "0", "reuse"
   "80/0", "M8 drawing", "2,542", "2,542", "0", "0", "reuse"
   "85/0", "V8 drawing", "311,248", "311,248", "0", "0", "reuse"
   "88/0", "SDT drawing", "2,529,430", "2,529,430", "0", "0", "reuse"
   "90/0", "M9 drawing", "1,816", "1,816", "0", "0", "reuse"
   "90/2", "M9 label", "3", "3", "0", "0", "reuse"
   "90/251", "M9 pin", "140", "140", "0", "0", "reuse"
   "97/0", "SLVT drawing", "2,130", "2,130", "0", "0", "reuse"
   "98/0", "LVT drawing", "107,410", "107,410", "0", "0", "reuse"
   "100/0", "BOUNDARY drawing", "200,475", "200,475", "0", "0", "reuse"
   "235/0", "(no name)", "1", "1", "0", "0", "reuse"

Rebuilding the chain
--------------------

The databases of releases 1.1 to 1.4 repeat from their commits when these stay the same: the
thread count (every release was built with ``NUM_CORES=14``), address-space randomisation off
for release 1.1's ECO stage and ECO 1 (``setarch -R``, which ``make release-1.3`` and ``make
release-1.4`` apply), the same absolute checkout path as the release run's, and the
installed tools (OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8) with TMPDIR=/tmp. Under these, the
rebuild of release-1.4 on another machine of the same kind wrote release 1.1's routed and final databases, release 1.2's and
release 1.3's final databases with the md5 of release 1.3's run (d55d046a, dc7411ad, 2ad81787,
0d555329; runs/release-1.4.rst). Another checkout path or another
environment was not tried, and with randomisation off the addresses that decide release 1.1's
slew repeater order can follow the size of the environment and the path. The rebuilt databases
differ from the handed-off release 1.1 (clean15, final database md5 2c354b29) and release 1.2,
which were built with randomisation on, from release 1.1's ECO stage on (Rebuilding release
1.1 above). Release 1.3's handed-off database is such a rebuild, and the one that the
release-1.4 run started from is the same file.

