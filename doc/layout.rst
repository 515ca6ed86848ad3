Layout
======

Both levels of Giluwe-DWE are laid out on OpenROAD-flow-scripts (ORFS) with
the ASAP7 platform, at full size and at the 703 ps clock from the first run.
``dwe_slice`` is built once, placed, and turned into an abstract LEF and one
Liberty view per corner. ``dwe_top`` places four copies of it as hard macros.
The tools that run each step are listed in the folder ``tools/``. The slice
goes through clock tree, global and detailed routing, filler cells and the
final report with extraction to a GDS, and its abstract and timing views are
written from its routed database. The top has the same stages, merges the
slice's GDS into its own, and has its own abstract and timing views.

Make targets
------------

Every target builds from a clean checkout into ``build/``. A stage runs again
only when the hash of its inputs changes: the RTL, scripts and settings of
the stage, and the key of the stage before it (``flow/stage.sh``). Each stage
saves its database and a DEF beside it.

====================== ==================================================== ==========================================
Target                 Work                                                 Results in ``build/LEVEL/``
====================== ==================================================== ==========================================
``synth-slice``        synthesis of ``dwe_slice`` at SS                     ``synth.v``, ``synth/``
``floorplan-slice``    outline, memories, scan swap, taps, grid             ``floorplan.odb``, ``floorplan.def``
``place-slice``        pins, global placement, scan chains, repair,         ``place.odb``, ``place.def``, ``reports/``
                       detailed placement, setup repair
``cts-slice``          clock tree, setup and hold repair at SS and FF       ``cts.odb``, ``cts.def``, ``cts.sdc``
``route-slice``        global route, repair, detailed route, filler cells   ``grt.odb``, ``route.odb``, ``route.def``
``gds-slice``          final report with extraction, GDS                    ``final.odb``, ``final.def``, ``final.gds``,
                                                                            ``final.v``, ``final.spef``, ``final.sdc``
``views-slice``        abstract LEF, timing views at SS, TT and FF          ``views/dwe_slice.lef``, ``dwe_slice_SS.lib``
``synth-top``          synthesis of ``dwe_top`` against the slice view      ``synth.v``
``floorplan-top``      as for the slice, with four slices and the keep-out  ``floorplan.odb``, ``floorplan.def``
``place-top``          as for the slice                                     ``place.odb``, ``place.def``, ``reports/``
``cts-top``,           as for the slice, with the slices' views and the     as for the slice
``route-top``,         slice GDS merged into the top's
``gds-top``
``signoff``            whole sign-off of both levels of the base and of     ``build/signoff/NAME``
                       the bin, one at a time, and the own checks on each
                       bin's layouts (``signoff-base``, ``signoff-eco``,
                       ``signoff-slice``, ``signoff-top``,
                       ``signoff-slice-eco``, ``signoff-top-eco``)
``views-top``          abstract LEF, timing views at SS, TT and FF          ``views/dwe_top.lef``, ``dwe_top_SS.lib``
``views``              hand-off views of both levels of both bins           ``build/handoff/BIN/LEVEL/``
                       (see Views)
``images``             pictures of the placed and routed levels             ``place.png``, ``final.png``
``check-floorplan``    floorplan and scan targets on both placed levels
``supply-points``      the slice's feed points for sign-off (see Grid)      ``signoff/dwe_slice.sources.toml``
``ir-estimate-slice``  static drop of the slice's grid on a saved stage     ``ir_estimate/``
``eco-slice``,         ECO round of each level of the 1.47 GHz bin          ``build/LEVEL_eco/``: ``final.*``,
``eco-top``            on the base's routed level (``eco.mk``)              ``reports/eco_summary.txt``
``views-eco``          abstract LEF and timing views of the bin             ``build/LEVEL_eco/views/``
``own-checks``         the own checks on one bin's layouts                  ``build/checks``, ``build/checks_eco``
                       (``CHECK_BIN=base`` or ``eco``)
====================== ==================================================== ==========================================

``reports/place_summary.txt`` holds the figures of the run table (slack at SS
with ideal clocks, cells, SLVT share, utilization), ``place_endpoints.txt``
every failing endpoint with its start point, and ``place_paths.txt`` the
worst paths in full. The later stages write ``cts_``, ``grt_`` and
``final_summary.txt`` with setup and hold at both corners, on estimated wires
after the clock tree, on global routes and on the extracted final layout,
with ``_paths.txt`` and ``_clocks.txt`` beside them.

The stages from the clock tree on also read the level's ``route.mk``, which
the floorplan and placement never see, so that a change there reruns only
the clock tree and what follows.

Constraints
-----------

The constraints of each level and mode are in ``constraints/``, in ps and fF.
The layout flow reads the ``func`` file. ``scan_en`` and ``test_mode`` are
held at 0 by case analysis in ``func`` and at 1 in ``shift``, where both
resets are also held released. The ``func`` files time the scan ports,
because the chains exist in the layout, but nothing samples them, so the top
leaves only 35 ps outside for them.

Every slice port is registered inside the slice, and the top drives or
captures it with a register next to the slice's pin edge. Outside the slice,
a port path is that register's clock-to-output (about 55 ps at SS with the
derate) or setup (about 25 ps), up to 20 um of wire and one buffer (about
35 ps), and 30 ps for the skew between the two clock trees, about 120 ps in
all. The slice constraints leave 140 ps (20% of the period) outside for every
port. The timing views are written from the same file with
``SLICE_TIMING_VIEWS`` set, which drops the driving cell, because
``write_timing_model`` would add its delay to every arc.

Slice
-----

Outline
~~~~~~~

The outline follows from the netlist of the first synthesis (run s01 in
``runs/``) and was set again when the RTL shrank (run s07):

===================================================== =========== ===========
Item                                                  s01         s07
===================================================== =========== ===========
synthesized cells                                     108,233     103,264
registers                                             22,633      21,542
standard cells after scan swap and repair (um2)       17,727      16,930
memories (um2)                                        8,168       8,168
core at 63% (um2)                                     41,100      39,840
core chosen, 294.84 um wide (um2)                     41,555      39,883
utilization after placement                           62.3%       62.9%
===================================================== =========== ===========

The macro row along the north edge needs 200.26 um of memories and five pin
channels of 7.56 um between the pairs, 238.1 um. The width of 297 um is set
by the top's 3:2 outline (below), and the rest goes to the two channels at
the kernel memories, 28.39 um each, whose 523 pins need room for their
drivers and hold buffers. The height then follows from the core area: 135.27
um of core, or 501 rows, and a die of 297.0 x 137.43 um with a 1.08 um
margin.

Memories
~~~~~~~~

``flow/dwe_slice/macros.tcl`` finds the memories by their masters and places
them against the north edge of the core, from east to west:

========================================= ============ ================= ===========
Instance                                  Master       Orientation       Pins face
========================================= ============ ================= ===========
``u_hkernel``                             fakeram7     R0                west
``g_hpass[0]`` to ``g_hpass[3]``          fakeram      MY, R0 in pairs   east, west
``g_bank[0]`` to ``g_bank[7]``            fakeregfile  MY, R0 in pairs   east, west
``u_vkernel``                             fakeram7     MY                east
========================================= ============ ================= ===========

The pairs stand back to back, so every channel holds the pin edges of the two
memories beside it. Soft blockages keep global placement out of the 7.56 um
channels, and repair may still put buffers there.

Pins
~~~~

Every pin is on M5 on the south edge, which faces the spine at the top:

============================================================ ==================
Pins                                                         x (um)
============================================================ ==================
``out_*``, ``st_idle``                                       5 to 60
``core_clk``, ``rst_n``, ``scan_*``, ``test_mode``           118.5 to 178.5
``in_*``                                                     202 to 292
============================================================ ==================

Grid
~~~~

M1 and M2 rails follow the rows. M5 pairs (0.12 um straps, pitch 1.8 um) run
north to south and M6 pairs (0.288 um straps, pitch 5.4 um) east to west.
Both sets of pairs are centred on the
slice's centre lines, so a copy that stands MX, MY or R180 presents the same
grid to the top. Over the memories, M5 pairs every 0.54 um meet their M4
supply stripes and the M6 straps. No M4-M5 supply via stands within 0.3 um
of a memory's pin edge (``flow/dwe_slice/pdn_post.tcl``): there the vias'
M4 ends came 37 nm from the memories' M4 signal pins, 58 markers in the
top's sign-off of t26. Nothing of the slice lies on M7 or above.

The top feeds the slice only where its M7 pairs cross the slice's M6
straps, every 9.36 um (see the top's grid), so the slice's 1% share of the
drop includes the drop along its M6 straps. The supply pins are pieces of
the M6 straps under those crossings, 1.344 um long, as wide as a whole M7
pair, so that a mirrored copy meets its own net's M7 strap on the pin
(``flow/dwe_slice/supply_pins.tcl``, after the grid); the straps themselves
stay as wires. The top's drop analysis loads a hardened block at the middle
of each of its pin shapes. With the whole straps as pins (t26) it took each
slice's current on the slice's centre line, where five M6-M7 vias carried
23 mA each, and found 6.3% and 8.0% of drop. The pair pitch stands in
``flow/supply.mk``, which both levels read. ``make supply-points`` writes those
775 points a supply from the routed slice into
``signoff/dwe_slice.sources.toml``, which the slice's sign-off reads as
``power.sources``, and ``make check-supply-points`` fails when the committed
file no longer matches the routed slice.

The first grid (M5 every 5.4 um, M6 every 10.8 um, nothing extra over the
memories) dropped 1.93% on VDD and 2.09% on VSS in sign-off run s14, fed
along the whole pins. ``make ir-estimate-slice`` solves the grid of a saved
stage with the layout tool, with cell power from a flat activity scaled to
the workload's 186 mW and each memory's power on top, fed at the crossing
points or (``IR_FEED=pins``) along the whole pins. Its resistances are the
platform's. Its figures for the first grid came out about twice the
sign-off's, and for the present grid fed at 14.04 um within 0.6 mV of
sign-off run s17 (7.51 mV on VDD, 8.1 mV on VSS), so it serves to compare
grids. It placed the worst points at the
corner-turn banks, which draw about 9 mW each on 8.4 um of width and met only
one or two M5 straps, and at the clock buffers in the 7.56 um channels
between them, which only the M5 straps in the channel feed. With M5 every
2.7 um and the M7 pairs every 9.36 um, sign-off's drop check (``--only
power,ir`` on s16) gave 0.66% on VDD and 1.02% on VSS, the worst point at a
large clock buffer at the top of the channel between banks 4 and 3, so the
M5 pitch went to 1.8 um:

============================================== =========== ===========
Grid (estimate, clock tree stage or routed)    VDD (mV)    VSS (mV)
============================================== =========== ===========
first grid, fed along the pins                 29.0        28.9
first grid, fed at 28.08 um crossings          63.9        61.4
M6 5.4, memories 0.54, fed at 28.08 um         20.8        22.7
M6 5.4, memories 0.54, fed at 14.04 um         7.9         11.1
M5 2.7, M6 5.4, memories 0.54, at 14.04 um     7.8         7.5
M5 2.7, routed (s16), fed at 9.36 um           4.4         6.1
M5 1.8, routed, fed at 9.36 um                 4.4         4.1
============================================== =========== ===========

Top
---

Outline
~~~~~~~

Two slices and the corridor between them take 2 x 297 + 11.88 = 605.88 um,
and with a core margin of 2.16 um the die is 610.2 um wide. The 3:2 ratio
gives 406.89 um (1,507 rows of 0.27 um). From south to north:

=================== ==================== ==================================================
Region              y (um)               Contents
=================== ==================== ==================================================
margin              0 to 2.16
port strip          2.16 to 22.68        ports' register slices, ``port_gate``, fab_clk side of the FIFOs
lower slice row     22.68 to 160.11      ``u_slice2`` (MX), ``u_slice3`` (R180)
spine               160.11 to 267.30     core_clk side of the FIFOs, decoder, distributor, reorder banks
upper slice row     267.30 to 404.73     ``u_slice0`` (R0), ``u_slice1`` (MY)
margin              404.73 to 406.89
=================== ==================== ==================================================

The slices of a row stand at x = 2.16 and 311.04 um, 11.88 um apart. The
corridor between the lower slices has no rows. A cell there can only be
reached through the corridor's two ends, since the slices block M1 to M6, and
the buffers that placement and repair put there drew 2,362 nets into 1,076
tracks (run t12). The nets between the port strip and the spine cross the
lower slices on M7 instead, which the slice leaves free apart from the
supply straps (see Routing).

The port strip is a region during global placement. It holds the cells of
the register slices and of ``port_gate``, so that the path from ``fab_rst_n``
to ``s_axis_tready`` and ``m_axis_tvalid``, which closes the ports without a
clock edge, stays short. Every cell on a stream port's net joins the region
too, since synthesis names the inverters behind the egress registers apart
from their module (run t12). The fab_clk side of both FIFOs joins it as well:
the storage, write pointer, read select and read mux of the ingress FIFO and
the read side of the egress FIFO, with the fab_clk reset synchronizer. So
fab_clk has no sink outside the strip, and the buses that cross the lower
slice row are the FIFOs' read words (268 and 259 bits) and their pointers.
The cells of synthesis carry no module name. Each group of them that is
wired only to region members and ports, over nets of at most 32 pins, joins
too.

The placer keeps every cell that is no member out of a region. The region
is therefore dropped right after global placement, when the port buffers are
also set above their pins. The two gates through which ``fab_rst_n`` closes
``s_axis_tready`` and ``m_axis_tvalid`` are set beside their output buffers
then as well. The placer had put them by the port registers, 80 um along the
strip, and the 150 ps bound from the pin was missed by 29 ps (run t21). Kept on, it held the buffers of repair and of the
clock tree at the foot of the spine, 140 um from their loads in the strip,
and the fab_clk tree came to 271 ps of skew with 378 ps of slew at a register
(run t16).

Each slice's idle flag (``idle_seen``) and the reset gate on its D input are
set at the slice's ``st_idle`` pin at the same point, and the gate and the
net from the pin are kept from repair. The slice's ``st_idle`` leaves it
about 600 ps after the clock. Placed halfway to the decoder, the flag missed
by 33.2 ps (run t50), and with the flop alone at the pin, repair remapped the
gate and left it by the decoder (run t51). The flags reach ``slices_idle``
with a whole cycle.

Reorder banks
~~~~~~~~~~~~~

The banks are 16.72 x 84 um and stand upright, two side by side at each end
of the spine, centred in its height (y = 171.705 to 255.705 um). Their pins
face the centre of the die: ``g_bank[0]`` (x = 2.16) and ``g_bank[2]``
(x = 26.44) stand MY at the west end, under ``u_slice0`` and over
``u_slice2``, and ``g_bank[1]`` (x = 591.32) and ``g_bank[3]``
(x = 567.04) stand R0 at the east end. A channel of 7.56 um lies between the
two banks of each end. Upright, the banks keep their M4 supply stripes
horizontal, and the M5 straps of the grid cross them.

Keep-out
~~~~~~~~

The thermal monitor's 25 x 25 um keep-out is centred at 0.40 x 610.2 =
244.08 um and 0.55 x 406.89 = 223.79 um, so it spans x = 231.58 to 256.58 um
and y = 211.29 to 236.29 um. It lies in the spine, 51.2 um above its south
edge and 31.0 um below its north edge. A placement blockage and M1 to M4
routing blockages cover it, and the rows stop at its edges so that no tap
cell stands in it.

Pins
~~~~

Every pin of the top is on M5 on the south edge. The ingress stream takes the
230 um west of the middle and the egress stream the 230 um east of it.
``fab_rst_n``, ``s_axis_tready`` and ``m_axis_tvalid`` stand together in the
middle 40 um, with the clocks, the other reset and the test ports. The scan
ports may stand anywhere on the edge.

Grid
~~~~

The top has M1 and M2 rails and M5 and M6 straps where its own cells stand,
M7 straps (0.544 um) over the whole die, M8 straps (1.6 um, pitch 27 um) and
M9 straps (1.6 um, pitch 18.72 um), and its supply pins on M9. The M7 pitch is
one 33rd of the slice pitch, (297 + 11.88) / 33 = 9.36 um
(``SLICE_M7_PAIRS``), with a pair on the vertical centre line of every slice,
so all four copies meet the same straps whatever their orientation. At
14.04 um the slice missed its share in sign-off run s17 (1.07% and 1.16%),
and at 28.08 um its estimate was several times the share (see the slice's
grid). The M7 straps join the slices' M6 supply
pins. The vias from M6 to M7 and from M8 to M9 take a cut pitch of 0.078 and
0.114 um, since the stock via arrays break ASAP7's via spacing rules there.

Clock tree
----------

Each level builds one tree a clock from its clock ports. The memories stay
sinks of that tree, and the tree builder balances their clock pins with the
flops: in run s13 the slice's flops have a mean latency of 311 ps at SS, and
the memories' clock pins 284 to 361 ps (early to late). The tree's wires are
estimated on M5, where it runs (``set_wire_rc -clock -layer M5``), at 19 ohm/um
against the platform's 51 for clock wires.

After the tree, ``flow/common/clock_tree_post.tcl`` reads the level's
constraints again with ``::clock_tree_built`` set, so that every port budget
counts from the mean latency of the registers, and then repairs setup and
hold at both corners (``CORNERS = slow fast``) with a hold margin of 10 ps
in the slice and 20 ps at the top. After the global route,
``flow/common/global_route_post.tcl`` gives the top a second hold round at
15 ps (``HOLD_ROUND_MARGIN``), since the stage's own repair stops at its
buffer limit there.

``make clock-skew`` reports the latency of every clock pin of each routed
level at SS, TT and FF, the top with its slices flat, by group and module,
and fails above 80 ps of skew on any clock of a level. On t31 the top's
core_clk spreads 66.3 ps at SS: the slices' registers arrive 29 ps after
the top's own on average, because the slice view's clock tree path is
shorter than the flat latency, and the reorder banks' clock pins 10 ps
before them.
The memories have a typical view only, which both corners read. Their inputs
ask 55 ps of hold with the derate, which most of the hold buffers serve.

Routing
-------

The slice routes its signals on M2 to M6 and the top on M2 to M7, the clock
from M4 up. The global route fails on overflow, so the detailed route starts
only from a clean one, and the route stage fails on any violation that the
detailed router leaves. Before the global route, ``flow/common/pin_edges.tcl``
puts an M5 obstruction from 0.25 um inside to 0.15 um outside each memory's
pin edge. The memories' pins sit on M4 at the very edge, 48 nm from the ends
of their own M4 supply stripes, and a via to M5 dropped on a pin breaks the
spacing to those stripe ends (run s12). Every pin then leaves on M4 first.

The route stage ends with filler and decap cells in every free site. The GDS
stage writes the final DEF without routing obstructions, extracts the wires
and streams the GDS. The memories have no layout, so ``GDS_ALLOW_EMPTY``
names them. The top's GDS stage merges the slice's own GDS (run t19).

=============================== ============ ============ ============ ============
Slice, run s34                  clock tree   global route final SS     final FF
=============================== ============ ============ ============ ============
setup WNS (ps)                  +12.1        +8.4         +18.9        +236.2
hold WNS (ps)                   +20.4        +24.8        +21.7        +8.5
cells                           114,636      115,602      115,602
standard cell area (um2)        17,738       17,918       17,918
utilization                     65.0%        65.4%        65.4%
=============================== ============ ============ ============ ============

The figures are the flow's own, from estimated wires after the tree and from
the final report's extraction at the end, with the memories' typical views
at both corners, so they are estimates. The global route of s34 ended 42
tracks over the router's derated capacity on 38 gcell edges, all with free
tracks, and the detailed route with no violations. Its repair took the SLVT
share from 9.9% to 14.0%. Sign-off's own figures are in ``runs/signoff.csv`` and the run
records.

Before repair at placement, every net with a pin in the port strip and one
above the lower slice row, of at most 16 pins, is held to M6 and M7
(``set_net_routing``), so that estimates price it there and repair drives it
from its ends. Over the slices only M7 is open, along the crossing. Buffers
that repair puts on such a net keep the range. The M7 supply pairs take 1.34
um of every 9.36 um over the slices, so about 86 % of the M7 tracks there are
free. The global router derates M2 to M7 by 25 %, as for the slice. The
range is dropped again before the detailed route, which follows the global
route's guides. Kept on, it left the detailed router M6 and M7 alone for the
ways into the pins next to the corridor, and the M7 shorts grew in every
round (run t17).

========================= ============ ============ ============ ============ ============
Top, run t43              placement    clock tree   global route final SS     final FF
========================= ============ ============ ============ ============ ============
setup WNS (ps)            +30.1        +19.3        -11.4        +31.0        +98.1
hold WNS (ps)             +22.8        +29.0        +50.5        +45.0        +15.1
cells                     33,655       38,556       42,476       42,611
standard cell area (um2)  6,693.8      7,164.7      7,550.9      7,562.8
========================= ============ ============ ============ ============ ============

The clock tree and global route columns give SS; the global route's setup
figure is on estimated wires before the repair ahead of the detailed route
closes it. The global route of t43 left 3 tracks over the derated capacity,
with free tracks, and the detailed route no violations. The slew repair
before the detailed route added 135 cells. The top repairs hold with
a margin of 20 ps, twice the slice's: with 10 ps, t19 missed hold by 9.3 ps
at FF on ``s_axis_tdata`` inputs of ``fab_port_in`` and t20 by 1.3 ps.

Views
-----

``make views-slice`` writes the abstract LEF and one Liberty view for each of
SS, TT and FF from the final database and its SPEF, each corner in a session
of its own. With several corners loaded, every view would take the slow
corner's clock-to-output, which hides hold at the top. The constraints are
read with ``SLICE_TIMING_VIEWS`` set, which drops the driving cell, since
``write_timing_model`` would add its delay to every arc. The LEF has the
supply pins on M6 under the top's M7 pairs and nothing on M7. The views give the slice's clock
insertion delay, against which the top's tree balances its own flops.

``make views-top`` writes the top's views in the same way, with
``TOP_TIMING_VIEWS`` set and, at each corner, the slices' view of that
corner. ``make views-eco`` does the same for the bin's levels after their
ECO rounds (see Timing ECO of the 1.47 GHz bin).

``make views`` builds the views of both levels of both bins and gathers the
hand-off set of each in ``build/handoff/BIN/LEVEL/`` (``base`` and ``eco``):
the GDS (the top's with the slices merged), the routed database (``.odb``
and DEF), the abstract LEF, Liberty at SS, TT and FF, the routed netlist,
SPEF for each corner, the stand-alone constraints of both modes, and the
summary and ``report.json`` of the whole sign-off that signed the layout off
(committed copies in ``signoff/reports``), with a ``MANIFEST.txt`` for each
bin that names each file's run and commit. ``scripts/handoff_manifest.py``
fails unless each report is a SIGNOFF PASS of the handed-off DEF and, but
for the stream's time stamps, of its GDS (``make
handoff-manifest-selftest`` shows it failing on six bad folders). After a
new whole sign-off, ``scripts/report_index.py`` writes its row of
``signoff/reports/index.csv`` from the report and the GDS it signed off.
Each extraction is a target of its own (``extraction-base-slice`` and so on),
and the ECO rounds take the base's. The SPEF is
sign-off's own extraction (``signoff run --only parasitics`` on the level's
configuration, kept in ``build/LEVEL[_eco]/extraction/`` until the layout
changes), since sign-off sets via resistances that the flow's extraction
lacks; the kit has one set of extraction rules, so the three corners' files
are equal. ``scripts/standalone_sdc.py`` writes each stand-alone file, with
the bin's ``source`` of the base's file written out in place, and times it
against the original in one timer at SS; the worst setup and hold slacks
over all paths, the inputs and the outputs must agree within 0.01 ps
(``make standalone-sdc-selftest`` shows it failing on four bad files).

Scan
----

After the floorplan, ``flow/common/scan_swap.tcl`` replaces every
``DFFHQN`` by the ``SDFH`` of the same drive and threshold under the same
name, and joins its scan enable to ``scan_en``. The flops of the
synchronizers (``*_sync.*``) and the reset synchronizers stay plain and out
of the chains. After the first global placement, ``scan_stitch.tcl`` cuts each
clock domain into columns of equal count, one a chain. A chain runs north
through the west half of its column and back south through the east half,
so both ends lie near the scan pins, and it ends on a buffer that replaces the
tie cell of the RTL on ``scan_out``. Within each half column the flops of one
clock gate follow each other, in the order of the gate's first flop, so that
few shift steps cross between branches of the clock tree. Stitched by place
alone, two of three steps did, and their skew took 13,000 of the top's
18,922 hold buffers in t29 (6,380 in all from t31 on). The chains invert at
every flop, since ``SDFH`` has only ``QN``.

``scan_en`` reaches every SE pin through a tree that
``flow/common/scan_enable_tree.tcl`` builds after the placement's repair at
both levels. It halves the SE pins along the longer side of their region
until a group holds at most 24 pins within 40 um, drives each group with a
BUFx4f at its load nearest the centre, and puts a BUFx8 over every two
halvings above. The tree is held ``dont_touch``, since repair sees
``scan_en`` as constant under the functional constraints, and it is repaired
with the case analysis lifted after placement, after the clock tree and after
the global route. The slice's tree has 1,374 buffers in 9 levels.

At the top, the repair behind ``scan_en`` cannot buffer the tree's upper
nets, which span the die, and no repair sees the nets behind ``test_mode``,
which the functional constraints also hold at 0. Sign-off judges both as
switching. So before detailed routing the top lifts the case analysis of both
ports and the tree's ``dont_touch``, repairs slew and capacitance with a 20%
margin, and then holds the tree again (``flow/dwe_top/detail_route_pre.tcl``).
Without it, a tree net of 668 um under one BUFx8 and an inverter behind
``test_mode`` failed sign-off's slew limit of 320 ps
(``runs/s34_t47_vertical_rate_repair.rst``).

===================== ========== ============ ===========================
Level                 Chains     Clock        Flops per chain (s34, t43)
===================== ========== ============ ===========================
``dwe_slice``         0 to 7     core_clk     2,708 to 2,709
``dwe_top``           32 to 35   core_clk     2,282 to 2,283
``dwe_top``           36, 37     fab_clk      1,745
===================== ========== ============ ===========================

Chains 0 to 31 of the top are the slices' chains, on top ports ``8s + c``.

Checks
------

``make check-floorplan`` reads each placed DEF and the level's flow settings
and fails on any miss: utilization of the slice within 3 points of 63%,
channels between slices of at most 12 um, the keep-out free of cells and
covered by placement and M1 to M4 blockages, every signal pin on the south
edge (and on one long edge of the slice, inputs in its east half), memory
and slice orientations, the reorder banks in the spine and never turned by
90 degrees, the routing layers (M6 and M7) and supply pin layers, every flop
a scan flop but the synchronizers, and every chain traced from ``scan_in`` to
``scan_out``. An input that it cannot read is a miss. A utilization miss of
the slice that ``signoff/pending`` lists as ``open:slice-utilization`` is
printed as listed and fails nothing. ``make check-floorplan-selftest`` runs
it on both placed levels and on copies of their DEFs with one planted fault
each (``tests/cases/check_floorplan``), which must fail, and on the slice with
an empty pending list while the row is listed, which must fail too.

``make check-place`` reads each placed database in a session of the layout
tool and fails on any of these:

* a cell that is not placed, off its rows or over another (``check_placement``)
* a macro that is not placed, leaves the die, is off the manufacturing grid,
  or overlaps another macro or a cell
* a supply pin on no net, or a supply net (VDD, VSS) that is not in one piece
  (``check_power_grid``)
* an unconstrained endpoint, a register clock pin with no clock or several,
  or a combinational loop (``check_setup``)

It prints one line for each level. ``make check-place-selftest`` runs it on
the DEFs of both levels and on four planted faults, which must fail
(``tests/cases/check_place``): a memory moved onto the corner-turn banks, a
cell moved onto another, the output delays of ``out_data`` taken out of the
slice's constraints, and one slice of the top moved onto another.

``make equivalence-slice`` and ``make equivalence-top`` prove the last netlist of the
flow equal to the RTL: the routed slice, and the placed top until the top is
routed (``EQUIV_SLICE``, ``EQUIV_TOP``). The netlist is written from the
database without taps, fillers and decaps. Its scan chains are not in the
RTL, so ``scan_en`` is held at 0, and ``scan_out`` is taken off the reference
and off a copy of the netlist. The reset is held for four clocks. Only a
proof passes: a difference or no answer fails the target.

Timing ECO of the 1.47 GHz bin
------------------------------

The premium bin runs ``core_clk`` at 680 ps instead of 703 ps. It is made
from the routed layouts of the 1.42 GHz base by one timing ECO round on each
level, so that RTL, floorplan, outline, pins, memories and their placement,
and the power grid stay those of the base. The slice goes first. Its round
starts from the base's final database and parasitics, and new abstract and
timing views are written from the result. The top's round then starts from
the top's final database, timed with those views. Flat timing of the pair at
680 ps closes the bin.

Each round runs in one session of the layout tool (``eco/eco_round.tcl``):

#. The final database and the bin's functional constraints are read at the
   slow and the fast corner, as in the level's routing stages, with two sets
   of parasitics of the start: the flow's SPEF and sign-off's own extraction
   of the base's layout (its ``parasitics`` check). Started from the flow's
   own base, the round takes the base's hand-off extraction
   (``build/LEVEL/extraction``, made once for ``make views``), which is the
   same file but for its date line; started from a folder of copies, the
   stage runs the extraction itself.
#. The layout tool's own settings for the repairs are read from ``tools/``
   (``ECO_REPAIR_TCL``: its price of speed; see ``tools/README.rst``).
#. Fillers are removed and an incremental global route is opened.
#. The scan enable tree is repaired for slew with its case analysis lifted,
   since the functional constraints hide it from the timer while sign-off
   times it in the shift mode.
#. Setup is repaired at the slow corner by sizing, threshold swaps and
   buffers, on sign-off's parasitics, then on the flow's, then on sign-off's
   again. Pin swaps and rebuilt logic are left out, because the frozen logic
   allows only sizes, buffers, inverter pairs and clones, and the clock tree
   is not touched.
#. Hold is repaired at the fast corner, with a capped number of buffers.
#. A start cell that a repair moved without resizing it is put back on its
   start site and orientation, and every cell that the repairs did not add or
   resize is locked for detailed placement, so that only added and resized
   cells are legalized. A resized cell that grew may then stand on the
   nearest free site beside its start.
#. The wires of every net whose terminals changed or moved are removed, the
   global route is closed, and the detailed router reroutes those nets.
#. Fillers are placed again and the supplies connected.
#. The routed result is extracted as the flow's final report extracts it,
   and its worst slacks at both corners are recorded (``routed1_*``). While
   setup or hold misses at either corner, a further pass repairs the check
   that misses on that extraction, legalizes and routes as above and
   extracts again, up to ``ECO_ROUTED_PASSES`` passes. The repairs before
   the route time the nets that they change on estimates, while the
   level's timing views are written on this extraction, and the slice's
   view states a minimum period of ``core_clk`` that the top's sign-off
   holds against the bin's period.

Sign-off sets its own via resistances before it extracts. On the top's long
wires sign-off's timing was up to 27 ps slower than the flow's, while in the
slice it was faster, so a round that met 680 ps on either alone missed it on
the other (see the trial below).

The round counts its changes against the base and writes a database only if
it kept to its limits. The flow's own final report, extraction and GDS then
run on that database as the ORFS variant ``eco``.

Limits
~~~~~~

=========================== ============================================================
Limit                       Rule
=========================== ============================================================
touched cells               at most 4% of the base's standard cells (taps, fillers and
                            decaps aside), counting added, removed, resized and moved
                            cells, a cell that is resized and moved twice
SLVT share                  at most 28% of the level's standard cells after the round
routing                     no violation left by the detailed router, every net routed
memories                    every macro of the same master, place, orientation and
                            status
power grid                  every supply net with the same shapes as at the start,
                            each compared by layer or via, rectangle and shape type
placement                   every start cell that the round did not resize on its
                            start site and orientation
hold buffers                at most 0.5% of the cells, and two thirds of the budget
                            that setup repair left
utilization                 at most 2 points above the base's
=========================== ============================================================

The budget is computed from the base's final layout in each run (4,587 cells
for s20 and 2,226 for t29). Hold repair would otherwise spend most of it on
padding ends that already meet the margin. The hold margin is the level's own
``HOLD_SLACK_MARGIN`` (10 ps for the slice, 20 ps for the top).

Constraints
~~~~~~~~~~~

``constraints/dwe_slice_eco_func.sdc`` and ``dwe_top_eco_func.sdc`` read the
base's functional file from their own folder and define ``core_clk`` again
at 680 ps. Every port budget, case analysis and exception that names the
clock is kept, and both uncertainties are set again at the base's values,
because a timer may drop them from a clock that is defined anew. ``fab_clk``
is unchanged. The shift files read the base's shift files alone, since the
scan shift runs at the tester rate in both bins. The views of each level are
written from the bin's functional file with ``SLICE_TIMING_VIEWS`` or
``TOP_TIMING_VIEWS`` set, without the driving cell.

Make targets
~~~~~~~~~~~~

The targets are in ``eco.mk``. A round reruns only when the base's GDS key,
the round's scripts, constraints or settings change. By default the rounds
start from ``build/dwe_slice`` and ``build/dwe_top``, after the base's own
stages. With ``ECO_BASE`` pointing at a folder of copies (``LEVEL/final.odb``,
``final.spef`` and ``gds.key``), the base's stages are not run.

===================== ================================================ ==========================================
Target                Work                                             Results in ``build/LEVEL_eco/``
===================== ================================================ ==========================================
``eco-slice``         the slice's round, final report, extraction, GDS ``final.odb``, ``final.def``, ``final.v``,
                                                                       ``final.spef``, ``final.gds``, ``reports/``
``views-slice-eco``   abstract LEF, timing views at SS, TT and FF      ``views/dwe_slice.lef``, ``dwe_slice_SS.lib``
``eco-top``           the top's round on the slice's new views         as for the slice
``views-top-eco``     the top's abstract and timing views              ``views/dwe_top.lef``, ``dwe_top_SS.lib``
``views-eco``         views of both levels
``flat-timing-eco``   flat timing of the pair at 680 ps, SS and FF,    ``build/flat_timing_eco/``
                      both modes
``eco-selftest``      the round must fail on a budget of 0.2%, on an
                      SLVT cap of 1%, on two untouched start cells
                      that trade places and on one more M5 shape in
                      the grid (the last two added by a script that
                      the round sources after its legalization and
                      route,
                      ``ECO_TEST_HOOK``)
===================== ================================================ ==========================================

=========================== ======= =====================================================
Variable                    Default Meaning
=========================== ======= =====================================================
``ECO_BASE``                BUILD   folder with the base's ``LEVEL/final.*``
``ECO_BUILD``               BUILD   folder for ``LEVEL_eco/``
``ECO_THREADS``             8       threads of the layout tool
``ECO_BUDGET_PCT``          4       touched cells, percent of the base's cells
``ECO_SLVT_PCT``            28      SLVT share after the round, percent
``ECO_SETUP_MARGIN``        15      setup slack that the repair aims for, ps
``ECO_SIGNOFF_PARASITICS``  1       1 times the start on sign-off's extraction too (the
                                    base's hand-off extraction when the round starts
                                    from the flow's own base)
``ECO_HOLD_MARGIN``         (empty) hold margin in ps, the level's own if empty
``ECO_HOLD_BUFFER_PCT``     0.5     hold buffers, percent of the base's cells
``ECO_UTILIZATION_GROWTH``  2       utilization above the base's, points
``ECO_ROUTED_PASSES``       2       repair passes on the routed extraction while it misses
=========================== ======= =====================================================

``reports/eco_summary.txt`` gives the start's slack at both corners, the
budget, the cells added, removed, resized and moved, their share, the SLVT
share, the rerouted nets and the router's violations, the worst slacks of
each routed extraction (``routedN_*``, N = 1 before any further pass) and the
number of further passes, and a ``fault`` line for each broken limit. The
round also writes ``reports/route_drc.txt``, from which, with
``reports/final_summary.txt``, the landing check's layout gate
(``ci-layout-gate``) fails a round with negative slack or router markers that
``signoff/pending`` does not list. ``reports/final_summary.txt`` holds the slack of the
extracted result, as for the base.

Sign-off
~~~~~~~~

``signoff/dwe_slice_eco.toml`` and ``dwe_top_eco.toml`` include the locked
limits and carry the base's settings, with the bin's constraints and the
design files ``designs/dwe_slice_eco.json`` and ``dwe_top_eco.json``, whose
target is 0.680 ns. That target is the bin's bar: sign-off's ``sdc`` check
requires it to be met in some mode, and the slice's configuration run with the
base's 703 ps files failed there (``target/core_clk: 0.703 ns (at most
0.68)``). That run still passed the period limit although the bin's file
then held a second ``[[timing.clock]]`` entry at 0.680 ns, so the locked entry
binds and the bin's files carry none. The top reads the slice's views and GDS
from ``build/dwe_slice_eco``, and its ``levels`` check takes the bin's own
whole run of the slice (``report`` under the slice's ``[[macro]]``, variable
``slice_signoff``), not the base's, whose GDS differs. The variables
``base``, ``eco``, ``slice`` and ``slice_signoff`` name the folders and can
be set with ``-D``.

``[frozen]`` compares the result with the base's final DEF and keeps the
logic, ports, pins, pin order, outline, clock tree and placement. The round
moves no start cell that it does not resize (above), so ``except`` names
only the cells that the round resized and the legalization set on a nearby
site: five in the slice (s35) and one at the top (t44), each with its old and
new cell in a comment. At the top, ``layers`` holds V7, M8, V8 and M9: the top's signals
end on M7, so those layers carry the grid alone, and any change of their
wires or vias fails ``frozen``.

The slice's grid shares every layer with signals: its rails are on M1 and
M2, its straps on M5 and M6, and the vias between them are those that
signals use too. Sign-off's ``layers`` compares every wire of a layer, so it
cannot hold the slice's grid, whose layers the router rewires on every
round. The round keeps it instead: it lists every shape of each supply net
(layer or via, rectangle, shape type) before the repairs and after the
router, and fails, writing no database, on any shape gone or new
(``power grid shapes of NET changed``). The router never edits special
wires, so the lists are equal on every round so far. The top's M1 to M7 grid
is held the same way.

A goal holds the touched cells, by sign-off's own figures, to 4% of the
start's cells (``placed_cells`` less the added ones, plus the removed ones),
so a run that is to judge it must include the ``placement`` check.

The bin's clock is held by the bin's configuration itself: the locked limits
bound ``core_clk`` at the base's 0.703 ns, so each bin configuration has a
goal on ``period_core_clk_ns`` of at most 0.680. The functional constraints
are the variable ``func_sdc``, so that a run can put the base's file in
their place; such a run fails that goal (``runs/s30_t37_release_1_0_1.rst``).

Rounds on main's base, s48 and t61
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make ci-flow`` on commit e608b9f with an empty build folder made s48 on
the base slice s45 (RTL of commit 1d00f7f), and ``make ci-flow`` on the RTL of
commit c20448f in the same folder made t61 on the base top t60, with s48 in
each slice; 8 threads, each round taking the base's hand-off extraction. Slack
in ps; the start on sign-off's extraction and on the flow's, the result on the
flow's, then on sign-off's whole run.

=============================== ============== ==============
Figure                          slice, s48     top, t61
=============================== ============== ==============
start, setup at SS (sign-off)   -10.0          +4.7
start, setup at SS (flow)       -14.6          -0.3
after, setup at SS (flow)       +0.5           +12.3
after, hold at FF (flow)        +11.3          +13.5
further routed passes           0              0
cells added, resized, moved     600, 1208, 85  227, 94, 10
touched share                   1.56%          0.74%
SLVT share                      10.9%          9.6%
router markers                  0              0
stage time (round, GDS, report) 116 s          133 s
whole sign-off, setup at SS     +8.0 (s49)     +3.7 (t63)
whole sign-off, hold            +11.1 (s49)    +14.4 (t63)
=============================== ============== ==============

The slice's worst path, ``u_arbiter.held_bank`` to the write-clearance flag
``wr_ok`` of a lane, is all SLVT cells, keeps its logic (the bin freezes it)
and is captured 56.5 ps earlier than it is launched by the base's clock
tree, which the bin freezes too; the round ends at that path's reach, 0.5 ps
inside the period. The layout tool's prices of speed tried on this start are
listed in ``tools/README.rst``. The slice's view at SS states a minimum
period of 679.5 ps.

Rounds on the final base, s35 and t44
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-slice-eco views-top-eco`` on the base's final layouts s34 and
t43, with 8 threads (``ECO_THREADS``), each round taking the base's hand-off
extraction. Each round ran at least twice, with the same figures. Slack in
ps; the start on sign-off's extraction and the result on
the flow's, then on sign-off's whole run.

=============================== ============== ==============
Figure                          slice, s35     top, t44
=============================== ============== ==============
start, setup at SS (sign-off)   -0.3           +2.9
start, setup at SS (flow)       -4.1           +8.0
after, setup at SS (flow)       +15.2          +20.1
after, hold at FF (flow)        +12.0          +15.1
cells added, resized, moved     577, 131, 5    213, 46, 1
touched share                   0.62%          0.61%
SLVT share                      13.9%          7.8%
router markers                  0              0
stage time                      85 s           71 s
whole sign-off, setup at SS     +17.6 (s37)    +15.9 (t47)
whole sign-off, hold            +11.8 (s37)    +15.1 (t47)
=============================== ============== ==============

One round a level met 680 ps, so no second round was taken. Most of the
slice's added cells are hold buffers at FF, where the base stood at +8.5 ps
against the flow's 10 ps margin. The rounds of release 1.0.1 on the previous
layouts (s26 and t34) are recorded in ``runs/s30_t37_release_1_0_1.rst``.

Trial on copies of s20 and t29
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rounds ran on copies of the base's final layouts of s20 and t29, with
4 threads. Slack is setup at SS and hold at FF, in ps, at 680 ps. The start
is timed on the flow's SPEF and on sign-off's extraction, the result on the
flow's extraction of the routed result (``reports/final_summary.txt``).

=============================== ============== ============== ============== ==============
Figure                          slice before   slice after    top before     top after
=============================== ============== ============== ============== ==============
setup WNS at SS, flow SPEF      -13.0          +11.6          -18.0          +16.2
setup WNS at SS, sign-off SPEF  -10.6                         -55.8
hold WNS at FF, flow SPEF       +4.1           +11.2          +7.7           +11.1
cells added                                    694                           285
cells resized                                  1,540                         85
cells moved                                    105                           18
touched cells (share)                          2,339 (2.04%)                 388 (0.70%)
SLVT share                      8.3%           9.1%           7.9%           7.9%
router violations                              0                             0
time of the stage                              696 s                         324 s
=============================== ============== ============== ============== ==============

Most of the stage's time is sign-off's extraction of the start (about
10 minutes for the slice), which is kept until the base changes. The round
itself, the final report and the GDS took about a minute a level. Flat timing
of the pair at 680 ps passed in both modes at both corners, with 11.6 ps of
setup at SS and 11.1 ps of hold at FF.

Sign-off ran on the trial's results with ``--only
frozen,timing,placement,goals``. Both levels passed ``frozen``, ``placement``
and every timing check they reached. The top's setup slack was 21.8 ps at SS
and its hold slack 10.3 ps at FF, and its touched share by sign-off's figures
0.70%. Its ``goals`` check failed only on the bench's figures, which a run
without the function checks does not measure. The slice passed all eleven
checks of the run, with 13.7 ps of setup at SS, 11.1 ps of hold at FF and a
touched share of 2.04%.

Earlier trials showed why the round works as it does. Timed on the flow's
SPEF alone with a 5 ps margin, the top met 680 ps by its own report (+11.2 ps)
and in flat timing, but sign-off's timing missed by 15.6 ps at four ends of
``u_ingress_fifo.read_data``. Timed on sign-off's extraction alone, flat
timing missed by 10.8 ps on the same ends, because the scan enable repair had
put a buffer on one of their nets after setup repair had run.
