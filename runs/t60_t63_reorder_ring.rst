The reorder buffer's freed half and its ring (t60 to t63)
=========================================================

Cause
-----

Two faults of the reorder buffer at the top, in the RTL that s45 to t59 were
built from (commit 1d00f7f):

- A wrong egress beat on strips of one column pair. Each bank clears its next
  read a cycle ahead, in a register, from the written flag of the half that
  its read pointer will be on. When the last read of a band ends, the half is
  freed, and its written and read flags are cleared at that edge. A bank that
  had already read the band in the other half (one column pair, one row) had
  its pointer back on the freed half at that edge, loaded the old written
  flag, and read the half before the next band was written there. The old
  word left as the next band's beat, and the band's own results were freed
  unread. Six layers, each the first after a reset with the ports open,
  mismatched at beats 2 (W = 3, H = 1, K = 7, B = 4, S = 2, G = 2), 8, 13,
  19, 3 and 4.
- Layers of tall bands whose last band is short stayed below 95% of the peak.
  A band of two or more rows is read only once it is whole, and the egress
  drains it at one beat a ``fab_clk`` cycle, about 0.7 times its fill time.
  With one band in each half, the short last band was written in fewer cycles
  than the tall band before it drained, and the writer of the next strip's
  first band then waited for the tall band's half. A trace of W = 24, H = 9,
  K = 3, B = 6, S = 12 shows the four slices held for 15 cycles in each strip
  of 108.

Fix
---

- The written term of the read clearance is gated by the half's free flag
  (commit 083080c).
- The bands follow each other around each bank as a ring of 256 words
  (commit c20448f). A table of four entries gives each band its first word,
  after the band before, and a bank's writer takes a column pair's words once
  they end before the first word of the oldest band still held. Read and
  write addresses are a band's base plus its offset, computed into their
  registers, and the room test is registered from the next column pair, slot
  and oldest band. A first try that split each bank into four quarters for
  bands of at most 64 words mended the four layers of B = 4 and 6 but left
  bands of 80 to 128 words at 10.4 to 12.6 channel-pixels a cycle, so it was
  not kept.

Rate of the short last bands at the top, channel-pixels a cycle against a
goal of 15.20 (``make few-band-rate-checks``; the first four layers from the
bench of commit 8d252e8 on 083080c, the last four with ``RATE_REPLACE`` set
to 083080c's reorder buffer):

================= =========== =========== =========== ===========
Test              083080c,    083080c,    c20448f,    c20448f,
                  703 ps      680 ps      703 ps      680 ps
================= =========== =========== =========== ===========
rate_k3_b4_h9     14.87       14.89       16.40       16.48
rate_k3_b6_h9     14.13       14.16       15.98       16.10
rate_k3_b6_h13    14.33       14.42       16.23       16.32
rate_k5_b6_h13    14.30       14.26       16.25       16.28
rate_k3_b8_h9     10.97       10.85       15.94       15.99
rate_k3_b12_h13   10.48       10.32       15.95       15.94
rate_k3_b15_h16   10.19       10.07       15.95       15.96
rate_k3_b4_h5     12.60       12.49       15.96       15.98
================= =========== =========== =========== ===========

On c20448f the 14 bench runs of ``designs/dwe_top.json`` and the strips,
ring-fold and short-band runs pass bit for bit, ``first_layers`` (``make
bench-checks``) passes, and so do 24 further seeds of the random run (3 to
26). ``make rate-checks`` passes with the one listed miss below, and ``make
rate-table`` reads 100.0% of the peak on all 32 layers of its grid at 703 and
at 680 ps. ``make xcheck`` passes.

Still open: the group change. Each vertical lane holds one set of taps,
loaded from the vertical kernel memory one lane a cycle, so a group change
costs the slices ``LANES`` cycles. ``rate_k3_g2`` reaches 14.51 at both
clocks and the slice alone 93.0% and 90.9% at ``LANES`` 3 and 4. Mending it
changes the slice's RTL, so it needs a new layout of both levels and four
whole sign-offs, and it did not fit beside this change.

Layouts
-------

``make ci-flow`` on the RTL of c20448f, in the build folder of the layouts
s45 to t58 (8 threads). The slice's RTL is unchanged, so s45 and s48 stood
as they were, and the top was laid out again:

===== ============================== ========== ========= ======== ===========
Run   Layout                         Setup (SS) Hold (FF) Cells    ECO touched
===== ============================== ========== ========= ======== ===========
t60   top, 703 ps                    +22.7 ps   +12.2 ps  45,013
t61   top, ECO round at 680 ps       +12.3 ps   +13.5 ps  45,240   0.74%
===== ============================== ========== ========= ======== ===========

t60 met the global route at -24.4 ps and the detailed route's repair closed
it. t61 started at +4.7 ps on sign-off's extraction of t60 and -0.3 ps on the
flow's, added 227 cells, resized 94 and moved 10, and needed no further pass;
``signoff/dwe_top_eco.toml`` lists the 10 under ``[frozen] except``. Neither
has a router marker. ``make equivalence-top`` on t60's routed netlist passed.

Sign-off
--------

Each whole run ran alone on the layouts above, at ``-j 10`` with
``--record``.

- t62 (``signoff/dwe_top.toml``, commit 7777618, 104 minutes): SIGNOFF FAIL,
  28 checks passed and ``levels`` failed: "dwe_slice: no run of its own has
  judged this GDS". The slice's GDS in the build folder is the one that
  ``make ci-flow`` on e608b9f wrote from an empty folder, the same content as
  s45's first GDS but with new stream time stamps, and no whole run of the
  slice had judged that file in this folder (s47 judged the first one). The
  check needs the slice's own run on the same bytes, so ``make signoff-base``
  runs the slice first. Without the slice's run, the top's power and drop
  counted no slice (46.0 mW), so t62's figures were not kept in
  ``runs/signoff.csv``. Its other checks: setup +27.8 ps at SS, hold +12.8
  ps, DRC on 509 of 2,542 windows with no judged marker, the bench's 16
  items, coverage, and the mutants with the listed survivors t19, t27 and
  t28.
- A first start of t62 was stopped by the kernel for want of memory when
  the own checks' flat timing ran beside it.
- t63 (``signoff/dwe_top_eco.toml``, commit 2aa5e38, 117 minutes): SIGNOFF
  FAIL, 29 checks passed and ``levels`` failed: "build/signoff/
  dwe_slice_eco/report.json says PASS, but changed since:
  rtl/reorder_buffer.sv". The slice is tested where it stands by the top's
  bench, so s49 judged the reorder buffer of 1d00f7f, and both slices' whole
  runs must run again on this RTL before the tops (``make signoff``). Its
  other checks: setup +3.7 ps at SS, hold +14.4 ps, ``frozen`` with the 10
  excepted cells, touched 0.74%, and the mutants with the listed survivors.
  Its figures were not kept in ``runs/signoff.csv``.
