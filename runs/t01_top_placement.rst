t01 to t09: top placed with four slices
=======================================

``make place-top`` placed ``dwe_top`` with the four slices as hard macros
from their abstract LEF and SS timing view, the reorder banks upright at the
ends of the spine and the keep-out in the spine. The outline is 610.2 x
406.89 um.

===== ========== ============ ===========================================================
Run   WNS (ps)   TNS (ps)     Change
===== ========== ============ ===========================================================
t01   -1107.6    -5,984,054   first placement
t02   -113.8     -12,733      ``scan_en`` held at 0 in ``func``, setup repair after placement
t03   -94.7      -937         FIFO entry exception no longer names the clock gates, new RTL
t04   -72.1      -133         scan ports with a token 35 ps outside
t05   -144.7     -292         ``s_axis_tready`` and ``m_axis_tvalid`` next to ``fab_rst_n``
t06   -138.7     -2,836       slice outline 297 x 137.43 um, new RTL
t07   -71.7      -466         port register slices held in the south strip
t08   -61.0      -963         scan chains end near the scan pins
t09   -48.4      -404         slices of s09, new RTL
===== ========== ============ ===========================================================

t01 failed on ``scan_en`` into every scan enable and clock gate of the top and
the slices, timed as data from a port with 140 ps of input delay (-1,108 ps).
The first tap insertion had also put 47 tap cells into the keep-out; the rows
now stop at its edges.

The early sign-off of t02 showed 4,216 FIFO entry registers clocked in no
mode. The pattern ``u_*_fifo.g_entry*/CLK`` of the FIFO data bound also named
the clock pins of the entries' clock gates, and an exception from a clock
gate's clock pin stops the clock there. The pattern now names the entry
registers alone.

In t05 the three pins stood together, but the gates between them were placed
in the spine, up to 80 um away. From t07 the cells of ``fab_port_in``,
``fab_port_out`` and ``port_gate`` are held in a region over the south strip.

The failing paths of t09:

======== ====== ============================================== ===========================================
WNS      Ends   From                                           To
======== ====== ============================================== ===========================================
-48.4    1      ``fab_rst_n``                                  ``s_axis_tready``
-26.5    27     ``u_reorder_buffer.info_last_col``             ``u_reorder_buffer.g_bank[*].write_data``
-10.6    1      ``fab_rst_n``                                  ``m_axis_tvalid``
-8.2     9      ``u_reorder_buffer.g_bank[*].write_half``      ``u_reorder_buffer.g_bank[*].write_data``
======== ====== ============================================== ===========================================

The reset path to ``s_axis_tready`` has 150 ps (the 600 ps bound less the
450 ps output delay). It now runs over short wires, but through five gates
(INV, OA222, OR2, INV, AND2) between the port buffers, 198 ps in all. It needs
the raw ``fab_rst_n`` in the last gate before each port. The reorder path
compares the column on ``info_last_col`` and drives the 128-bit write select
with a fan-out of 32 in the same cycle, through 18 cells and 666 ps. A
registered select would meet it.

``make check-floorplan`` passes on t09. The early sign-off with the top's
configuration failed only on the scan ports' budgets, which the configuration
does not give; with ``[[timing.port]]`` entries of 35 ps for ``scan_in*`` and
``scan_out*`` in ``func`` it passed lock, placement, constrained, exceptions
and sdc.

Not run: clock tree, routing, hold repair, IR drop, flat timing with the
slices' netlists.
