s07: slice outline after the RTL update
=======================================

The RTL changed after s05. Synthesis then gave 103,264 cells and 21,542
registers (1,116 fewer than in s05), and placement in the old outline (s06)
met the clock with +12.7 ps but filled only 60.4% of the core.

The height was recomputed from that netlist: 16,930 um2 of cells and
8,168 um2 of memories need 39,840 um2 at 63%, which is 135.27 um of core
height at the fixed width of 294.84 um, or 501 rows. The die went from
297.0 x 143.1 um to 297.0 x 137.43 um, and the top's spine grew from 95.85 to
107.19 um at the same 3:2 outline.

===== ============ ========== ========== =========== ======== =========
Run   Outline      WNS (ps)   TNS (ps)   Hold (ps)   Util.    Cells
===== ============ ========== ========== =========== ======== =========
s06   297 x 143.1  +12.7      0          17.1        60.4%    109,578
s07   297 x 137.43 +14.7      0          14.8        62.9%    109,308
s08   297 x 137.43 +15.5      0          13.2        62.9%    109,347
s09   297 x 137.43 +12.3      0          15.8        63.0%    109,237
===== ============ ========== ========== =========== ======== =========

s08 changed only the order of the scan chains, which now run north and back
south so that both ends lie near the scan pins. s09 took a change of
``slice_ctrl`` (103,336 cells synthesized). Each of the eight chains holds
2,692 or 2,693 flops, and ``make check-floorplan`` passes on the placed slice.
SLVT cells are 6.6% of the total.

The worst paths of s09, all met:

========= ======= =========== ========================================== ==========================================
Slack     Cells   Arrival     From                                       To
========= ======= =========== ========================================== ==========================================
+12.3     14      646.1       ``u_ingress.vmult[2]``                     ``g_vpass[1].u_vpass.part_low[21]``
+13.7     19      626.0       ``g_vpass[0].u_vpass.op_tap[4][1]``        ``g_vpass[0].u_vpass.product[4][22]``
+16.9     14      622.7       ``g_hpass[0].u_hpass.op_tap[4][0]``        ``g_hpass[0].u_hpass.product[4][13]``
========= ======= =========== ========================================== ==========================================

The sign-off's early run (``signoff run signoff/dwe_slice.toml --early``) on
the DEFs of s08 and s09 passed lock, placement (taps), constrained, exceptions and sdc.

The synthesized netlist of s09 was proved equal to the RTL by the
equivalence check (reset held for four clocks). The netlist after scan swap
and placement was not checked.

Not run: clock tree, routing, hold repair, IR drop.
