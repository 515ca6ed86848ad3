Integration notes
=================

Giluwe-DWE is delivered as the block ``dwe_top``, which contains four
instances of the hardened ``dwe_slice`` and the four reorder memories. It
connects to the NPU fabric through one 256-bit AXI4-Stream ingress port and
one 256-bit AXI4-Stream egress port on ``fab_clk``, and computes on
``core_clk``. All its pins are on the south edge of a 3:2 outline of
610.2 x 406.89 um.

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

The 1.47 GHz bin pairs ``core_clk`` with LPDDR5X-8800 (4400 MHz / 3) and is
signed off at 680 ps. ``fab_clk`` stays at 1.0 GHz.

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
exact port behaviour. With ``test_mode`` at 1 the reset ports act directly and
the internal reset synchronizers are bypassed.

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
to the chip. On the workload run each slice draws 188.6 mW (sign-off run
s17) and the whole block 802 mW (t26), of which the memories' estimated
powers are 82 mW. No bump map has been given, so the top's sign-off feeds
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
     - selects the reset ports in place of the reset synchronizers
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
functional use both are held at 0. In the layout of runs s16 and t22 the
slice chains hold 2,692 or 2,693 flops, chains 32 to 35 hold 2,279 and chains
36 and 37 hold 1,745, so a full load takes 2,693 shift cycles.

Hand-off views
--------------

Each level is handed over with the views below, built by ``make views`` into
``build/handoff/LEVEL/``. The timing views are written one corner at a time
from the routed database and its SPEF, without a driving cell on the inputs,
and the top's views contain the slices' view of the same corner.

The hand-off constraints stand alone for any timer that reads the netlist.
``make views`` writes them with ``scripts/standalone_sdc.py`` from the level's
constraints and its routed netlist and SPEF, with the driving cell kept and
each port budget given against the register that the sign-off helper picks
at SS as nearest the clock tree's mean arrival (``-reference_pin``). The
budgets are not turned into plain numbers, because the top's reset bound
(``-ignore_clock_latency``) drops the latency of a reference pin but not a
latency added into a number.

.. list-table::
   :header-rows: 1

   * - View
     - ``dwe_slice``
     - ``dwe_top``
   * - GDS
     - yes
     - yes, slices included
   * - LEF (abstract)
     - yes
     - yes
   * - Liberty, SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C)
     - yes
     - yes
   * - netlist (Verilog)
     - yes
     - yes
   * - SPEF
     - yes
     - yes
   * - SDC, ``func`` and ``shift``
     - yes
     - yes

The corner-turn memory (``fakeregfile_128x64``) has no GDS in the kit, so the
GDS holds an empty cell in its place. The memories have typical-corner
Liberty only, so every timing view that contains them is an estimate at SS
and FF.

Views of the 1.47 GHz bin
-------------------------

The bin's layouts are the base's after one timing ECO round a level
(``eco/``), with the same outline, pins, memories and power grid. ``make
views-eco`` writes the bin's slice and top views in the same way as the
base's into ``build/dwe_slice_eco/views/`` and ``build/dwe_top_eco/views/``,
and the round leaves the routed netlist, SPEF, DEF and GDS of each level in
``build/LEVEL_eco/``. The bin's constraints are
``constraints/dwe_LEVEL_eco_func.sdc``, which reads the base's file and
defines ``core_clk`` again at 680 ps, and ``dwe_LEVEL_eco_shift.sdc``, which
is the base's shift mode. The base's views must not be used for the bin, or
the reverse, since the rounds resize and add cells on the paths that limit
each bin. ``make views`` does not yet gather the bin's hand-off set, and the
bin's constraints do not yet stand alone.

Status of the views
-------------------

The base's views come from the layouts of runs s24 and t32
(``runs/runs.csv``), built from the RTL of commit 1ce6f5b. The slice's
whole sign-off of s24 (s25) passes, and the top's whole sign-off of t32 is
t33 (``runs/signoff.csv``); the items still open stand in
``signoff/pending``. The bin's views come from runs s26 and t34, whose whole
sign-offs have not run.
