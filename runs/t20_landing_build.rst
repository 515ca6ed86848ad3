s15 and t20: the landing check's build
======================================

``.ci/run`` ran on a clean checkout of commit 7a3e22a, which holds the two
RTL fixes made after the slice's sign-off (951a18c and 2ce3847), the top's
routing scripts of t19 and the landing check's flow through GDS at both
levels. The figures are the flow's own reports, with the memories' typical
views at both corners.

===== ========= ========= ======== ======== ========= ===== ======= ========
Run   Placed    SS setup  SS hold  FF hold  Overflow  DRC   Cells   SLVT
===== ========= ========= ======== ======== ========= ===== ======= ========
s15   +16.2     +13.4     +22.2    +8.2     0         0     114,666 8.9%
t20   -41.6     +1.3      +19.7    -1.3     0         0     49,627  10.8%
===== ========= ========= ======== ======== ========= ===== ======= ========

The top placed worse than in t19 (+27.7 ps), on the ingress FIFO's read
path, which the new slice views moved:

    u_ingress_fifo.read_select[1] -> u_ingress_fifo.read_data[40]   -41.55
    fab_rst_n -> m_axis_tvalid                                      -26.55
    u_cfg_decoder.clipped_right[0] -> row_length[12]                 -6.48

The read select and read mux of the ingress FIFO belong to ``core_clk`` but
were put into the port strip with the FIFO's storage, so the path runs from
the strip to the decoder's capture registers. The repair after the clock
tree and after global routing closed it (+1.3 ps at SS after extraction),
but the placed figure misses the -35 ps target. The read side should leave
the strip region in the next top run.

The first landing check stopped at the floorplan and scan check: chain 3 of
the slice ended after 1,792 flops, because timing repair had put a
CKINVDCx16 on a control register's fanout that the chain passes, and the
tracer followed only BUF and INV cells. The tracer now passes CKINV and HB
cells too (commit 8e4cbb1); with it the chain check, the placement
check, equivalence of both routed netlists and the layout gate pass on this
build.

The hold miss at FF (-1.3 ps, one endpoint) is listed in signoff/pending.
Not run on this build: sign-off beyond the function checks, the own checks.
