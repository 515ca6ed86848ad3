t14 to t19: top global and detailed route
=========================================

The top of runs t11 to t13, with the slice views of run s13, went from the
floorplan through the clock tree in each run. t16 and t17 went on to the
global route, t17 and t18 to the detailed route, and t18 and t19 to the GDS.
t19 is ``make gds-top`` on the final scripts from the floorplan on, and
repeats the figures of t17 and t18 to the last digit.

===== ============== ========= ========== ========= ========= ========== ============ =========
Run   Stage          SS setup  SS TNS     SS hold   FF hold   Overflow   DRC          Cells
===== ============== ========= ========== ========= ========= ========== ============ =========
t12   clock tree     -38.2     -210.4     +14.8     +10.0                               42,543
t12   global route                                            20,022                 
t14   placement      -347.5    -1,533     +24.1                                       34,851
t14   clock tree     -458.9    -24,935    -105.4    -71.3                             48,643
t15   placement      -165.0    -14,356    +24.1                                       36,348
t15   clock tree     -235.6    -30,534    -22.1     -27.5                             46,946
t16   placement      -28.2     -242.1     +22.2                                       33,403
t16   clock tree     -296.6    -12,068    -151.0    -99.1                             43,462
t16   global route   -537.6    -191,145   -183.6    -108.7    0                       64,225
t17   placement      +27.7     0          +22.7                                       32,806
t17   clock tree     +8.4      0          -30.4     -32.7                             43,094
t17   global route   +2.5      0          -12.6     -14.8     0                       57,441
t17   detailed route                                                     129,568      
t18   detailed route                                                     0            57,441
t18   GDS            +9.8      0          -5.8      -9.3                              57,441
t19   global route   +2.5      0          -12.6     -14.8     0                       57,441
t19   detailed route                                                     0            57,441
t19   GDS            +9.8      0          -5.8      -9.3                              57,441
===== ============== ========= ========== ========= ========= ========== ============ =========

Slack is in ps, on estimated wires up to the global route and on the final
report's extraction at the GDS, with the slices' views at SS and FF. The
clock tree rows are after the tree's own repair, the global route rows after
the repair that follows it. Overflow is in tracks over the whole capacity.
t16 and t17 left 8 and 3 gcell edges over the derated capacity, all with
free tracks. The t17 detailed route was stopped after five rounds.

Cause
-----

The corridor between the lower slices was never meant to carry the fabric
buses alone. The slices block M1 to M6, so a cell that stands in the
corridor can only be reached through its two ends. In t12 the corridor held
2,715 cells: the buffers that repair put on the long wires between the port
strip and the spine, and the port buffers, which the placer kept out of the
strip's region. Each of them turned one crossing into two nets that had to
leave through the corridor's ends, and the router counted 2,362 such nets
across 1,076 tracks. M7 over the slices, where the nets could have crossed,
stayed nearly empty.

Behind it stands a rule of the placer: every cell that is no member of a
region is kept out of it. Only the port registers and the cells on the
stream ports' nets were members, so the port buffers, the combinational
cells of the port logic and every later buffer of the strip's nets were
placed outside, and the nearest rows were those of the corridor. t14 took
the rows out of the corridor and t16 showed the same rule at work at the
foot of the spine:

.. code-block:: text

   clknet_leaf_0_fab_clk 11 clkbuf_leaf_0_fab_clk@(334,161) {x 308-391 y 6-161}
   [INFO CTS-0901]  Latency 548.3 - 819.5 ps, skew 271.2 ps, largest slew at a register 377.6 ps

Fix
---

The fix is in ``flow/dwe_top``:

- The corridor between the lower slices has no rows (``macros.tcl``).
- The fab_clk side of both FIFOs joins the strip's region, with the ingress
  FIFO's read mux and read select, the fab_clk reset synchronizer and every
  group of synthesis cells that is wired only to region members and ports
  (``macros.tcl``, t15 and t16). fab_clk then has no sink outside the strip.
- Right after global placement the port buffers are set above their pins and
  the region is dropped, so that repair and the clock tree can place their
  buffers in the strip (``global_place_post.tcl``, t17).
- Before repair at placement, the nets between the strip and the spine of at
  most 16 pins are held to M6 and M7 (``crossing_nets.tcl``, 640 nets in
  t17). Estimates price them there, so repair drives them from the ends.
- Before the detailed route that range is dropped again
  (``detail_route_pre.tcl``, t18). Kept on, it left the detailed router
  M6 and M7 alone for the ways into the pins next to the corridor, and the
  M7 shorts grew from 64,838 to 151,104 in four rounds (t17). Without it the
  route of the same global route was clean in its sixth round.

t17's global route:

.. code-block:: text

   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (458.3, 22.8) (460.6, 25.1) um: 100% of what detailed routing can fill; 0.0% of the die is above 100%.

The floorplan targets hold: the channel stays 11.88 um, the pins, the slice
and bank orientations and the keep-out are unchanged, and signals route on
M2 to M7. The layer adjustment of the global router stays at 25 % on every
layer. The M7 supply pairs take 1.34 um of every 28.08 um over the slices.
No RTL changed.

What is left
------------

Hold misses of up to 5.8 ps (SS) and 9.3 ps (FF) remain after the GDS
stage, all at ``s_axis_tdata`` inputs of ``fab_port_in``, whose flops clock
up to 54 ps after the fab_clk tree's mean. The hold repair at the global
route stopped at its buffer limit before it reached them:

.. code-block:: text

   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 10971 buffers, because its limit is 10971.

Most of those buffers went to the scan shift paths (Q to SI), which the
func constraints time: at FF after the tree, 1,829 endpoints within the
10 ps margin are SI pins of the ingress FIFO, 868 of the reorder buffer and
664 of the egress FIFO, against 81 ``s_axis_tdata`` inputs. The repair
settings were left as the flow has them. The core_clk tree still spans 232
to 544 ps (311 ps) between the slices' clock pins and the top's flops, as in
t12.

``make check-floorplan`` and ``make check-place`` pass on the placement of
t19. Not run: the sign-off of the top, its equivalence check on a routed netlist, and a
picture of the global router's congestion.
