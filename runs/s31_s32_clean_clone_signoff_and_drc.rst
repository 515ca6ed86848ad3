s31, t38 and s32: make signoff from a clean clone of release 1.0.1, and the top's DRC draws
=========================================================================================

Release 1.0.1 left open ``make signoff`` from a clean clone of its commit
and five of the top's further DRC draws. This record gives the clean clone's
runs, the draws, and a reading of the timing views against sign-off's
corrected closing notes.

make signoff from a clean clone of ede9ac1
------------------------------------------

A clean clone of the repository at commit ede9ac1 (release 1.0.1), with no
``build/`` (every layout, view, round and extraction rebuilt from committed
files), an empty HOME and no lock folder beside it, ran ``make signoff
SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` from 06:29: the base's slice and top
(s31, t38), the base's own checks, then the bin's rounds and slice (s32).
Beside it, at ``-j 6``, the lowest priority and first in line for the
out-of-memory killer, ran two of the top's DRC draws (below); the machine's
used memory, sampled every 30 s, peaked at 44.5 GB of 47 GB, the draws'
share included. The base's half, layouts to own checks, took 3 hours 12
minutes; the bin's slice round, extraction and run 79 minutes more.

The run was then ended, at 4 hours 31 minutes, before the bin's top: the
bin's top run (about 75 minutes) and the bin's own checks would have ended
after this commit had to land, and the machine was given to a further DRC
draw instead (below). So ``make signoff`` from a clean clone of the
release commit has run three of its four whole runs and the base's own
checks; the bin's top and the bin's own checks from a clean clone stay open.

=========================== =================== =================== ===================
Figure                      s31, base slice     t38, base top       s32, bin slice
=========================== =================== =================== ===================
verdict                     PASS, 27 checks     PASS, 28 checks     PASS, 28 checks
``lock``                    not applicable      not applicable      not applicable
period                      0.703 ns            0.703 ns            0.680 ns (goal 0.680)
setup at SS                 +37.6 ps            +37.4 ps            +24.6 ps
hold at FF                  +9.3 ps             +16.3 ps            +12.0 ps
power on the workload, TT   187.4 mW            795.1 mW            193.1 mW
drop                        0.66%               0.89%               0.68%
placed cells                113,944             43,339              114,511
``frozen``                  not applicable      not applicable      7 of 7, none moved
judged DRC markers          0                   0                   0
=========================== =================== =================== ===================

``lock`` is not applicable in a clone with no lock folder beside it, as in
the clean-clone run of 136ec25; every other check that passed in s29, t36
and s30 passed here. The figures are the README's:

- s31 against s29, t38 against t36 and s32 against s30: all 92, 100 and 98
  figures of ``report.json`` are equal but the simulator's own time (15.9
  against 13.8 s, 14.1 against 14.6 s, 15.6 against 15.8 s). The rows that
  ``--record`` wrote to ``runs/signoff.csv`` equal those already there.
- Every input that the reports list is equal by SHA-256 but the GDS, whose
  streams differ in their dates alone: with the dates of their library and
  structure headers set to zero, the digests of the slice's, the top's and
  the bin slice's GDS are those of ``index.csv`` for s29, t36 and s30. So
  the clean clone rebuilt the release's layouts, and the bin's slice round,
  byte for byte but for stream dates.

Own checks on the base's layouts, in the same run: scan shift through all 8
and 38 chains, the four-state reset run, SLVT 16.3% and 8.9%, clock-path
slew at TT 44.7 and 47.0 ps, flat timing and clock skew pass
(``own checks (base) passed``).

The hand-off keeps the reports of s29, t36, s30 and t37 (``index.csv``).

Timing views, one corner a session
----------------------------------

Sign-off's closing notes now warn that a block's timing view written with
several corners loaded gets the slow corner's clock-to-output, which hides
hold at the top. The slice's and the top's views (``make views-slice``,
``make views-top``, ``flow/common/write_views.tcl``) are written one corner
a session: each session reads one corner's Liberty without ``CORNERS``. Read
on the views of the base's layouts s24 and t32 (rebuilt at commit 7f5c32d,
byte for byte): the first entry of each clock-to-output table is 443 to 592
ps at SS, 321 to 411 ps at TT and 247 to 308 ps at FF on the slice's 88
arcs, and 334 to 970, 242 to 700 and 191 to 548 ps on the top's 598. The
fast view holds the fast corner's delays.

The top's DRC draws
-------------------

Sign-off's ``drc`` check with ``--seed`` (``make drc-draws``, each draw in
its own ``--out``). Seeds 2 and 5 ran at ``-j 6`` and the lowest priority
beside ``make signoff`` from the clean clone (``-j 12``); seed 6 ran at
``-j 13`` after that run had been ended, with nothing else running. ``make
drc-union`` places each draw's clips on the die's grid of 10 um windows:

=========================== ======== ========= ======= ============== ============== ==============
Run (top)                   windows  new       union   share of 2,542 judged markers ``drc`` time
=========================== ======== ========= ======= ============== ============== ==============
t36 (base, default draw)    509      509       509     20.0%          0              in t36
seed 1 (base)               509      258       767     30.2%          0              3,365 s alone
seed 2 (base)               509      211       978     38.5%          0              6,251 s beside
bin seed 5                  509      155       1,133   44.6%          0              5,385 s beside
bin seed 6                  509      157       1,290   50.7%          0              3,341 s alone
=========================== ======== ========= ======= ============== ============== ==============

On the bin's GDS alone, the default draw (the same windows in t36 and t37;
a draw depends on its seed, not on the GDS) and seeds 5 and 6 give 957
windows (37.6%). The markers of the rules that stock blocks break too,
which the check counts and does not judge, were 356,374 to 367,200 a draw.
No marker was judged, so nothing in the flow or either bin's layouts
changes.

The bin's two further draws are done. Two of the base's four are not:
seeds 3 and 4, about 56 minutes each at ``-j 13`` alone (90 to 105 minutes
beside a sign-off run).
