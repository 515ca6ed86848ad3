s10 to s13: slice clock tree, routing and GDS
=============================================

The placed slice of run s09 went through ``make cts-slice``, ``route-slice``
and ``gds-slice`` at both corners (SS and FF), with the clock wires estimated
on M5 and a hold margin of 10 ps. s13 is the first slice with a GDS.

===== ================ ========= ========= ========= ========= =========== ======= =========
Run   Stage            SS setup  SS hold   FF setup  FF hold   Hold cells  DRC     Cells
===== ================ ========= ========= ========= ========= =========== ======= =========
s10   clock tree       +12.4     +11.6     +274.0    +10.0     2,133                112,212
s11   clock tree       +1.4      +14.6     +172.9    +4.4      6,462                115,386
s12   detailed route   +5.5      +16.1     +271.1    +10.1                 1,293   113,654
s13   GDS              +10.7     +15.7     +271.7    +8.1                  0       113,654
===== ================ ========= ========= ========= ========= =========== ======= =========

Slack is in ps. The clock tree and global route figures are on estimated
wires, the GDS figures on the final report's extraction, both with the
memories' typical views at both corners. The s12 row gives the global route.

Memory clock pins
-----------------

s10 left the 22 memory clock pins on the clock net, and the tree builder made
them sinks of the register tree: 21,564 sinks, latency 311 to 345 ps at SS and
34 ps of skew. The memories' clock pins came 284 to 361 ps (early to late),
within the flops' range.

s11 took the memory clock pins off before the tree and hung each on the leaf
net whose driver stood nearest after it. Those drivers stood 7 to 48 um away,
and the memories were clocked late, 378 to 540 ps against a register mean of
333 ps:

.. code-block:: text

   g_bank[2].u_bank.u_macro/wclk (core_clk ^) r 459.7:526.4
   g_bank[5].u_bank.u_macro/wclk (core_clk ^) r 468.3:540.0
   g_hpass[0].u_rows.u_macro/clk (core_clk ^) r 325.7:381.7

Every path into a memory then needed more hold delay: hold repair added 6,462
buffers against 2,133, FF hold stayed 5.6 ps under the margin, and setup lost
11 ps. The flow went back to the tree of s10. The memories stay sinks of the
tree, and ``clock_tree_post.tcl`` prints their latency for each run.

Pin access at the memories
--------------------------

The global route of s12 ended with no overflow (19 gcell edges over the
adjusted capacity, all with free tracks). The detailed route stopped with
1,293 violations, all on M4, V4 and V5 at three pin edges of the corner-turn
banks, ``g_bank[0]`` (x = 152.28), ``g_bank[2]`` (127.99) and ``g_bank[1]``
(135.56):

.. code-block:: text

   Violations left: 628 Metal Spacing on M4, 213 Lef58SpacingEndOfLine on M4,
   156 Lef58EolKeepOut on M4, 108 Corner Spacing on M4, 78 Short on M4, ...
     30 at ( 152.18 121.15 ) - ( 152.28 122.42 ): pins or wires hemmed in by
     obstructions or supply wires

   - _021865_ ( g_bank\[2\].u_bank.u_macro rdata_out[2] ) ...
     + ROUTED M4 ( 127988 103116 ) RECT ( 3 -12 53 12 )
     NEW M5 ( 127980 103120 ) RECT ( -12 15 12 57 )

The memories' pins are 24 nm squares on M4 at the very edge, and their own M4
supply stripes end 48 nm inside it. In these busy channels the router dropped
a via to M5 right on the pin, and the via met the stripe ends. s13 keeps M5
from 0.25 um inside to 0.15 um outside every memory pin edge
(``flow/common/pin_edges.tcl``, before the global route), so every pin leaves
on M4 first. The detailed route then closed in three rounds (265, 7, 0
violations).

Run times on 8 threads: clock tree with repair 45 s, global route with repair
13 s, detailed route 22 s, filler cells, final report and GDS 35 s.

Not run here: IR drop at sign-off, DRC and LVS of the GDS, the sign-off's own
timing (see the sign-off record).
