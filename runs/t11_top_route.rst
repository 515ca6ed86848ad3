t11 to t13: top clock tree and global route
===========================================

``make route-top`` took the top, with the RTL fix of the reset and reorder
paths and the slice views of run s13, through placement and the clock tree.
The global route failed with overflow in t11 and t12. t13 closed it, at the
cost of timing that is far off.

===== ============== ========= ========= ========= ========= ================ =========
Run   Stage          SS setup  SS TNS    SS hold   FF hold   Overflow         Cells
===== ============== ========= ========= ========= ========= ================ =========
t11   placement      +7.6      0         +23.9                                33,359
t11   clock tree     -49.8     -387.3    -21.0     -30.2                      43,302
t11   global route                                           27,030 tracks    
t12   placement      +37.7     0         +23.9                                33,768
t12   clock tree     -38.2     -210.4    +14.8     +10.0                      42,543
t12   global route                                           20,022 tracks    
t13   placement      -400.8    -7,282    +6.1                                 36,502
t13   clock tree     -656.9    -53,493   -351.6    -238.4                     47,313
t13   global route   -1063.4   -110,833  -374.4    -428.0    0                57,265
===== ============== ========= ========= ========= ========= ================ =========

Slack is in ps, on estimated wires with the slices' Liberty views at SS and
FF. Overflow is the global router's last count, over 16,845 gcell edges in t11
and 9,562 in t12.

Clock tree
----------

The tree builder balanced the top's flops against the slices' insertion delay
from their views: the slices' clock pins at 206 to 234 ps and the flops at a
mean of 516 ps (SS), against 303 to 361 ps inside a slice. The reorder banks
came at 477 to 546 ps. The core_clk tree spans 220 to 538 ps (318 ps of skew)
in up to 19 levels, and the fab_clk tree has leaf nets behind the clock gates
of ``fab_port_out`` with up to 438 ps of slew at a register (754 ps in t11),
far over the 60 ps that sign-off allows at TT:

.. code-block:: text

   [INFO CTS-0901]  Latency 233.5 - 489.3 ps, skew 255.8 ps, largest slew at a register 437.9 ps
   [WARNING CTS-0915] 4 clock net(s) may not reach the rails within a pulse, ...
     The worst is at clknet_3_1_0__13306_

The worst setup paths of t12 after the tree are the scan inputs of the slices,
which the func constraints time with 35 ps outside, from the south edge to
the upper slices (-38 ps at ``u_slice0/scan_in[4]``).

Global route
------------

All overflow lies in and around the corridor between the lower slices and
at its mouth in the port strip (x = 280 to 340 um, y = 0 to 100 um). In t11,
960 nets ran between the port strip and the spine. 127 of them were
``m_axis_tdata`` bits: the inverter between each egress register's QN and its
port carries a name of the synthesis, not of ``fab_port_out``, so it stayed
out of the strip's region and was placed in the spine, and each bit crossed
the lower slice row twice:

.. code-block:: text

   net m_axis_tdata[36]
     rebuffer10674 Y BUFx12f_ASAP7_75t_SL 547.756 161.325

t12 puts every cell on a stream port's net into the region as well (532
cells, ``flow/dwe_top/macros.tcl``). Placement gained 30 ps and the overflow
fell by a quarter, but the route still cannot close:

.. code-block:: text

   [WARNING GRT-1285] 2362 nets must cross the edge of the area from
   (298.1, 22.8) to (311.2, 125.4) um, but at these settings the router counts
   1076 tracks across it, so the route can't finish. Macros there: u_slice2, u_slice3.

The slices block M1 to M6 over their whole area, so across the lower row
only the 11.88 um corridor and M7 over the slices are left, and over the
slices M7 cannot turn. The corridor may not be wider than 12 um.

The corridor held 2,715 cells in t12, mostly repair and clock buffers, and
each of their nets had to leave through the corridor's two ends. t13 took
the rows out of both corridors (in ``flow/dwe_top/macros.tcl``, as for the
keep-out).
The global route then closed (10,481 gcell edges over the adjusted capacity,
all with free tracks), but the long wires across the slice rows lost their
buffers: placement fell from +37.7 to -400.8 ps, and repair at the global
route added 10,000 buffers and ended at -1,063 ps with hold misses up to
-428 ps. Its detailed route went from 25,244 to 1,682 violations in four
rounds and back to 2,915 in the sixth, and was stopped there. t13 is no
layout to keep, and the floorplan script is back at t12.
What is left to try: a few rows of
buffers at fixed points along the corridor, the FIFOs and the decoder in the
port strip, so that fewer and narrower buses cross the row, or a rule that
sends the long buses to M7 over the slices from the strip on. None was run.

Not run: detailed route, GDS and views of the top, its equivalence check on a routed
netlist and its sign-off.
