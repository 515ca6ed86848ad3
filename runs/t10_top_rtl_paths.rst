t10: top reset-to-port and reorder write paths
==============================================

Run t09 placed ``dwe_top`` at -48.4 ps (TNS -404 ps) at SS. Two path groups
caused it.

==================================================== ========= ======== =====
Path                                                 Slack ps  Cells    Ends
==================================================== ========= ======== =====
``fab_rst_n`` to ``s_axis_tready``                   -48.4     7        1
``fab_rst_n`` to ``m_axis_tvalid``                   -10.6     5        1
``u_reorder_buffer.info_last_col`` to ``write_data`` -26.5     18       27
``g_bank[*].write_half`` to ``write_data``           -8.2               9
==================================================== ========= ======== =====

The reset paths are bounded at 600 ps with a 450 ps output budget, so 150 ps
remain for the logic between the port and the pin, and the raw reset passed
five gates. The reorder buffer compared the column count with the band's last
column and used the result to select 128 write bits in the same cycle.

The raw ``fab_rst_n`` now enters only an AND gate right before each port,
behind a register that holds the port state. The reorder buffer loads its
last-column flag one cycle ahead from the next column count. The order of the
egress beats and the port behaviour of the interface specification are
unchanged, and the top-level bench passes its twelve runs on the new RTL.

====== ======== ======== ========== =======
Run    WNS ps   TNS ps   Hold ps    Cells
====== ======== ======== ========== =======
t09    -48.4    -404.0   +29.4      33,625
t10    +26.8    0.0      +26.6      33,835
====== ======== ======== ========== =======

Both port paths are now an input buffer, one AND2 and an output buffer, about
112 ps against 150 ps. Thirteen max-slew violations remain at placement, the
worst -112.5 ps, and are left to the repair after the clock tree.
