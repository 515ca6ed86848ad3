Integration notes
=================

Giluwe-DWE is delivered as the block ``dwe_top``, which contains four
instances of the hardened ``dwe_slice`` and the four reorder memories. It
connects to the NPU fabric through one 256-bit AXI4-Stream ingress port and
one 256-bit AXI4-Stream egress port on ``fab_clk``, and computes on
``core_clk``. All its pins are on the south edge of a 3:2 outline of
610.2 x 406.89 um.

It ships in two bins with the same RTL, outline, pins, memories and power
grid: the 1.42 GHz base (``core_clk`` at 703 ps) and the 1.47 GHz bin
(680 ps), which is the base's routed layout after one timing ECO round at each
level. Each bin has its own views and constraints (see Hand-off views); the
two sets must not be mixed.

Placement and feed
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 610.2 x 406.89 um (248,285 um2); the views are drawn R0, with the pin
       edge to the south
   * - pins
     - 613 signal pins on M5, all on the south edge: the ingress stream in the
       230 um west of the middle, the egress stream in the 230 um east of it,
       and ``fab_rst_n``, ``s_axis_tready``, ``m_axis_tvalid``, the clocks,
       ``core_rst_n`` and the test ports in the middle 40 um. The LEF gives
       each pin's place; the order is held by the frozen pin order of the
       bin's ECO.
   * - supply pins
     - ``VDD`` and ``VSS`` straps on M9, 1.6 um wide, every 18.72 um, running
       north to south over the whole die
   * - layers
     - signals on M1 to M7 inside the block; M8 and M9 hold its supply mesh,
       so the chip routes no signal across the block
   * - keep-out
     - the thermal monitor's 25 x 25 um keep-out at x = 231.58 to 256.58 um
       and y = 211.29 to 236.29 um (block co-ordinates, R0) holds no cell and
       no M1 to M4 wire of the block; the block's M5 and higher wires cross it

The block's supplies are fed from the chip's M9 and bumps. The drop figures
of the sign-off (see Power) assume that each M9 strap is held at the supply
along its whole length, since no bump map has been given. The chip's bump
sites and its own straps down to the block must give the same or a lower
drop, or the chip's analysis must include the block's grid and current map.
Inside the block, the top's M7 straps feed each slice only where they cross
the slice's M6 supply pins; this is the block's own concern and needs
nothing from the chip.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Relation
   * - ``core_clk``
     - 1422.2 MHz
     - 703 ps
     - a third of the LPDDR5X-8533 write clock (4266.5 MHz), so the DMA keeps
       a fixed ratio to memory
   * - ``fab_clk``
     - 1.0 GHz
     - 1000 ps
     - asynchronous to ``core_clk``

The two clocks may have any phase relation. The only crossings
are inside ``dwe_top``. The block is signed off with 21 ps of setup
uncertainty on ``core_clk``, 30 ps on ``fab_clk`` and 8 ps of hold
uncertainty on both, and the jitter of the delivered clocks must fit within
these. In scan shift both clocks run at 10 ns.

The 1.47 GHz bin pairs ``core_clk`` with LPDDR5X-8800 (4400 MHz / 3,
1466.7 MHz) and is closed at 680 ps (1470.6 MHz), which covers both figures.
``fab_clk``, its port budgets and both clocks' uncertainties are the base's.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion
     - Release
     - Minimum low time
   * - ``core_rst_n``
     - ``core_clk``
     - asynchronous, active low
     - synchronized inside
     - 16 ns, with both clocks running
   * - ``fab_rst_n``
     - ``fab_clk``
     - asynchronous, active low
     - synchronized inside
     - 16 ns, with both clocks running

Either reset resets the whole engine. The layer in progress ends, and every
kernel must be loaded again before the next layer that uses it. While a reset
is in effect the ports are closed, which the fabric sees as back-pressure, and
they reopen within 64 ``fab_clk`` cycles after the later release. A reset by
``core_rst_n`` alone leaves an egress beat that was already offered in place
until it is taken. The interface specification, section Resets, gives the
exact port behaviour. With ``test_mode`` at 1 only the two flip-flops of each
reset synchronizer are bypassed. The core logic is still reset through the
handshake between the two domains, so a reset through the ports needs both
clocks running in test mode too.

Port timing
-----------

The AXI4-Stream ports are timed at ``fab_clk`` from the mean clock arrival at
the block's port registers. The fabric's share of each path is:

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Fabric's share
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``
     - in
     - arrive within 500 ps of the edge
   * - ``s_axis_tready``
     - out
     - 450 ps from the pin to the fabric's register
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - out
     - 450 ps from the pin to the fabric's register
   * - ``m_axis_tready``
     - in
     - arrive within 500 ps of the edge

Each input is modelled as driven by a ``BUFx2_ASAP7_75t_R`` and each output as
loaded by 4 fF, so the fabric must buffer the ports close to the pins. The
minimum input delay is 0, so inputs must hold until after the edge. Every port
is registered inside the block. In ``shift`` mode the fabric's share of every
port is half the 10 ns period.

Constraints by mode
-------------------

.. list-table::
   :header-rows: 1

   * - Bin
     - Mode
     - Source (``constraints/``)
     - Stand-alone hand-off file
   * - base
     - ``func``: ``core_clk`` 703 ps, ``fab_clk`` 1000 ps, ``scan_en`` and
       ``test_mode`` held at 0
     - ``dwe_top_func.sdc``, ``dwe_slice_func.sdc``
     - ``dwe_top_func.sdc``, ``dwe_slice_func.sdc``
   * - base
     - ``shift``: both clocks 10 ns, ``scan_en`` and ``test_mode`` held at 1
     - ``dwe_top_shift.sdc``, ``dwe_slice_shift.sdc``
     - ``dwe_top_shift.sdc``, ``dwe_slice_shift.sdc``
   * - bin
     - ``func``: the base's, with ``core_clk`` defined again at 680 ps
     - ``dwe_top_eco_func.sdc``, ``dwe_slice_eco_func.sdc``
     - ``dwe_top_eco_func.sdc``, ``dwe_slice_eco_func.sdc``
   * - bin
     - ``shift``: the base's
     - ``dwe_top_eco_shift.sdc``, ``dwe_slice_eco_shift.sdc``
     - ``dwe_top_eco_shift.sdc``, ``dwe_slice_eco_shift.sdc``

The project's own files call the sign-off's helper that finds the register
nearest each clock tree's mean arrival, and the bin's files read the base's.
The hand-off files stand alone: ``make views`` writes each from the
original, the routed netlist and the sign-off's extraction, with the
helper's choice written out as ``-reference_pin`` and the base's text in
place of the bin's ``source`` line, and then times both at SS in one timer;
the worst setup and hold slack over all paths, the inputs and the outputs
must agree within 0.01 ps. Both modes must be met for sign-off; the chip's
test mode holds ``scan_en`` and ``test_mode`` as the ``shift`` file does.

AXI4-Stream usage
-----------------

Only ``tdata``, ``tvalid``, ``tready``, ``tlast`` and ``tuser`` are used.
There is no ``tkeep``, ``tstrb``, ``tid`` or ``tdest``.

- Ingress: ``s_axis_tuser[1:0]`` gives the beat kind (pixel, layer descriptor
  or kernel), and on kernel beats ``s_axis_tuser[10:2]`` selects the kernel and
  channel. ``s_axis_tlast`` marks the last pixel beat of a layer.
- Egress: ``m_axis_tuser[0]`` flags the first beat of each layer and each error
  beat, and ``m_axis_tlast`` marks the last beat of a layer or an error beat.
  ``m_axis_tuser[1]`` on that beat is the layer's error flag.
- ``m_axis_tvalid`` stays 1, with the beat unchanged, until the beat is taken.
  Only ``fab_rst_n`` clears it earlier.
- A descriptor waits at the ingress until the previous layer has left the
  engine, so the DMA may send layers back to back.

The beat formats, the descriptor, the ordering of pixels and results, and the
error cases are given in the interface specification.

Power
-----

The block has one supply pair (``VDD`` and ``VSS``), always on, at the kit's
nominal 0.7 V and signed off for timing at 0.63 V. Its grid is built in
levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Share of the 3% static drop
   * - ``dwe_top``
     - M8 and M9 mesh fed at the bump sites, M7 straps down to the slices,
       M1 and M2 rails for its own cells
     - 2%
   * - ``dwe_slice``
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6 under the top's M7 straps
     - 1%

The 3% per rail counts from the bump sites, and any drop ahead of them belongs
to the chip. On the workload run each slice draws 187.9 mW (sign-off run
s44) and the whole block 797.9 mW (t54), both at TT; the memories' part of
these rests on their typical views and is an estimate. The measured drop of
the base is 0.66% on VDD and 0.61% on VSS in the slice (s44) and 1.00% and
1.07% at the top with each slice loaded with its own run's power at its crossing
pins (t54). No bump map has been given, so the top's sign-off feeds
its supplies along the whole length of its M9 pins; the chip's bump sites
must give the same or a lower drop.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - 1
     - bypasses the reset synchronizers' flip-flops and disables every memory
   * - ``scan_in``
     - 38
     - chain inputs
   * - ``scan_out``
     - 38
     - chain outputs

Chains 0 to 31 run through the slices on ``core_clk``, chain ``8s + c`` being
chain ``c`` of ``u_slice<s>``. Chains 32 to 35 hold the top's ``core_clk``
flip-flops and chains 36 and 37 its ``fab_clk`` flip-flops. For shift,
``scan_en`` and ``test_mode`` are held at 1 and both clocks run at 10 ns. In
functional use both are held at 0. With ``test_mode`` at 1 the enable of every
memory (band-row, kernel, corner-turn and reorder memories) is held off, so
the memories' outputs are unknown to pattern generation and results are not
valid in test mode. In the layouts of runs s45 and t60 the slice chains hold
2,804 flops each but the last, which holds 2,805, chains 32 to 35 hold 2,316
and chains 36 and 37 hold 1,745, so a full load takes 2,805 shift cycles
(``make scan-shift`` on s45 and t60, commit 2aa5e38). The bin's ECO rounds add buffers and resize cells but add no flop;
``make scan-shift`` has not run on t61. The kit's scan
flip-flops have an inverted output only, so a chain may return its load
inverted; the scan-shift check writes each chain's length and parity to
``build/checks/scan_shift/chains.json``.

Hand-off views
--------------

``make views`` builds the views of both levels of both bins, one folder a
bin and level:

.. list-table::
   :header-rows: 1

   * - Folder
     - Bin
     - Layouts
   * - ``build/handoff/base/dwe_slice/``, ``build/handoff/base/dwe_top/``
     - 1.42 GHz base
     - the flow's routed levels (runs s45 and t60)
   * - ``build/handoff/eco/dwe_slice/``, ``build/handoff/eco/dwe_top/``
     - 1.47 GHz bin
     - the base's levels after one ECO round each (runs s48 and t61)

Each bin's folder has a ``MANIFEST.txt`` (written by
``scripts/handoff_manifest.py``) with every file's size and SHA-256, the run
that made it and the commit: the layout run and the commit that ``make
views`` built from for the layout's files, the sign-off run and its commit
for the two report files. The manifest is written only when each level's
report is a SIGNOFF PASS whose input digests are those of the handed-off DEF
and, but for the stream's time stamps, of its GDS (and, at the top, of the
slice's GDS); a rebuilt GDS differs from the signed-off one in its dates
alone. A level's folder holds:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``LEVEL.gds``
     - the top's holds the slices
   * - routed database
     - ``LEVEL.odb`` (OpenDB), ``LEVEL.def``
     - the database that the GDS was streamed from; the top's holds each
       slice as a block of its abstract, which is the slice's ``LEVEL.lef``
   * - sign-off summary and report
     - ``LEVEL_signoff_summary.txt``, ``LEVEL_signoff_report.json``
     - of the whole sign-off run that signed the layout off (verdict, every
       check with its items and figures, the digests of its inputs)
   * - LEF (abstract)
     - ``LEVEL.lef``
     - the slice's has its supply pins on M6 and nothing on M7
   * - Liberty, SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C)
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - each written in a session of its own from the routed database and its
       extraction, without a driving cell on the inputs; the top's contain the
       slices' view of the same corner
   * - netlist (Verilog)
     - ``LEVEL.v``
     - the routed netlist
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the sign-off's extraction of the routed level; the kit has one set of
       extraction rules, so the three files hold the same parasitics
   * - SDC, ``func`` and ``shift``
     - ``LEVEL_MODE.sdc`` (base), ``LEVEL_eco_MODE.sdc`` (bin)
     - stand-alone (see Constraints by mode)

Databases and reports by bin:

.. list-table::
   :header-rows: 1

   * - Bin and level
     - Database (layout run)
     - Report (whole sign-off run, commit)
   * - base, ``dwe_slice``
     - s45
     - s47, commit a557450
   * - base, ``dwe_top``
     - t60, with s45 in each slice
     - t57, commit 0bbef61, of the earlier layout t55 (listed, see below)
   * - bin, ``dwe_slice``
     - s48
     - s49, commit e608b9f
   * - bin, ``dwe_top``
     - t61, with s48 in each slice
     - t59, commit c711f98, of the earlier layout t58 (listed, see below)

``signoff/reports/index.csv`` holds the same table for ``make views``,
with the digests of each run's GDS; ``scripts/report_index.py`` writes a
row from a report and the GDS it signed off.

The base's views must not be used for the bin, or the reverse: the rounds
resize and add cells on the paths that limit each bin, so only the netlist,
SPEF and Liberty of one bin agree with each other. The hand-off constraints
are written with the sign-off's SS extraction and time the netlist as the
sign-off does, within the agreement above.

The corner-turn memory (``fakeregfile_128x64``) has no GDS in the kit, so the
GDS holds an empty cell in its place.

Estimates
---------

The kit's memories have typical-corner Liberty only and abstract views. The
figures below rest on them and are estimates:

- every timing figure at SS and FF of a path that starts or ends at a memory,
  in both bins: the constraints give the memories twice the cells' derate
  (10%) in place of slow and fast views, and their 50 ps hold need is the
  typical one at every corner;
- the Liberty views of both levels at SS and FF, which contain those arcs;
- the memories' share of the power and so of the static drop (the workload
  power and the drop figures above);
- the corner-turn memory's layout, which is an empty cell in the GDS.

Status of the views
-------------------

The base's views come from the layouts of runs s45 and t60 and the bin's
from s48 and t61 (``runs/runs.csv``). The slices are built from the RTL of
commit 1d00f7f and the tops from that of commit c20448f, which changes only
the top's reorder buffer. The slices' reports are s47 and s49. The new tops
are not signed off yet, so the manifests carry t57 and t59, the reports of
the earlier tops t55 and t58, as reports of another layout, which
``signoff/pending`` lists as ``open:handoff-signoff``. The last hand-off
signed off in both bins is that of commit c55c483, whose RTL sends a wrong
egress beat on layers whose strips are one column pair wide. Which runs
sign off which layout is stated in the README's section on main's layouts and in
``runs/signoff.csv``; the items still open stand in ``signoff/pending``.
