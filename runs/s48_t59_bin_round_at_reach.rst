The bin's slice round at its reach (s48 to t59)
===============================================

Cause
-----

On commit 26e9c9b the bin's whole sign-off of the top (``make signoff``)
failed ``slack:min_period/func/SS`` at ``u_slice0/core_clk`` by 2.5 ps, and
its ``record`` items on cell area, excepted endpoints and wire length.

- The slice's ECO round s46 ended with one endpoint at -2.5 ps at SS on the
  flow's extraction: the write-clearance flag ``wr_ok`` of lane 3, from
  ``u_arbiter.held_bank``. The slice's timing views are written on that
  extraction, and the SS view stated a minimum period of 682.5 ps for
  ``core_clk``, which the top's sign-off holds against the bin's 680 ps at
  each slice.
- The round's repairs time the nets that they change on estimates; it read
  no extraction of its routed result, so it ended without seeing the miss.
- With the layout tool's default price of speed, the setup repair stopped at
  a near miss where a further step cost more area than that price allows,
  though the round is bounded by a count of touched cells and by its room,
  not by area.
- The path is all SLVT, keeps its logic (the bin freezes it) and is
  captured 56.5 ps earlier than it is launched by the base's clock tree,
  which the bin freezes too.
- ``runs/signoff.csv`` held release 1.1's figures of the bin top (t47),
  against which the new layout's area, exceptions and wire length lie
  outside the record's band.

Fix
---

- The round sets the layout tool's price of speed to 10 (``tools/``,
  commit d722f00).
- The round extracts its routed result as the final report does, records
  the worst slacks, and while setup or hold misses runs up to two further
  passes that repair only the missing check, then legalizes, reroutes and
  extracts again (commit 1940ed1). The landing check's layout gate now
  reads the bin's rounds too, so a round that ends with negative slack
  fails it unless ``signoff/pending`` lists it.
- ``signoff/dwe_slice_eco.toml`` lists the 85 cells that the new round
  resizes and legalizes under ``[frozen] except`` (commit e608b9f), from
  the round's ``moved_resized`` list, which s48 repeats exactly.
- The bin's sign-offs ran with ``--record``, so ``runs/signoff.csv`` holds
  s49's and t59's figures.

Prices of speed tried on the slice's start (s45 at 680 ps), each read on the
flow's extraction of the routed round:

============== ============================== =========================
Price          Worst setup slack, SS          Round
============== ============================== =========================
tool default   -2.5 ps                        s46
10             +0.5 ps                        s48
20             -0.6 ps, -0.5 ps after passes  trial round
30             -0.8 ps, -0.4 ps after passes  trial round
============== ============================== =========================

Layouts
-------

``make ci-flow`` on commit e608b9f with an empty build folder (52 minutes,
8 threads) laid out s45 and t55 again, with the figures of the landing
check of commit 1d00f7f and the same GDS content (``make views`` compares
the digests against s47's and t57's), and ran the bin's rounds:

===== ============================== ========== ========= ======== ===========
Run   Layout                         Setup (SS) Hold (FF) Cells    ECO touched
===== ============================== ========== ========= ======== ===========
s48   slice, ECO round at 680 ps     +0.5 ps    +11.3 ps  122,094  1.56%
t58   top, ECO round at 680 ps       +15.0 ps   +18.1 ps  44,434   0.61%
===== ============================== ========== ========= ======== ===========

s48 started at -10.0 ps on sign-off's extraction of s45 and -14.6 ps on the
flow's, added 600 cells, resized 1,208 and moved 85 of them, needed no
further pass, and left the SLVT share at 10.9% with no router marker. Its
SS view states a minimum period of 679.5 ps. ``make reader-timing`` on s48:
+9.8 ps into the scheduler, +5.4 ps from it to the write clearance, +51.6
and +54.5 ps through the crossbar. ``make own-checks CHECK_BIN=base`` on s45
and t55 passed (410 s).

Sign-off
--------

``make signoff-eco SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` on commit e608b9f,
in the build folder of that ``make ci-flow``. The slice part, s49, ran with
``make own-checks CHECK_BIN=base`` and ``make reader-timing`` beside it for
its first ten minutes, and took 98 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 714 s
   PASS  frozen       8 of 8 items passed, 822 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dwe_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +8.0 ps at SS, hold +11.1 ps at FF, 193.2 mW on the workload at
TT, a drop of 0.68% (VDD) and 0.63% (VSS), 1.56% of cells touched, and the
deck on 84 of 420 windows.

The top's first run was stopped by the kernel for want of memory (its
driver held 11 GB) while ``make eco-selftest`` ran its five rounds beside
it; that part of ``make signoff-eco`` failed, and the top's run, t59, was
started again with nothing beside it on commit c711f98 (which adds only
s49's report), followed by ``make own-checks CHECK_BIN=eco``. t59 took 118 minutes, most of it the DRC deck:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 286 s
   PASS  frozen       11 of 11 items passed, 371 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS dwe_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +20.5 ps, hold +17.7 ps, ``min_period/func/SS`` at each slice
+0.5 ps (against the slice view's 679.5 ps), 819.8 mW, a drop of 0.86% and
0.92%, and the deck on 509 of 2,542 windows. Both runs wrote their figures
to ``runs/signoff.csv`` (17 and 18). The own checks passed on s48 and t58
(401 s): the same scan chains as the base, SLVT 10.9% and 9.8%, clock slew at
TT 53.2 and 53.3 ps, flat timing and clock skew met. ``make eco-selftest``
on s45 (508 s) failed each case as it must: 635 touched cells over budgets
of 242 and 0, an SLVT share of 10.68% over 1%, a moved start cell and one
new grid shape.

Not run: the base's whole sign-offs (s47 and t57 stand; ``make views``
checks that s45 and t55 were rebuilt with the same GDS content), ``make
signoff`` as one command, any run from a clean clone, and further DRC draws.
