s31 to t39: make signoff from clean clones of release 1.0.1, and the top's DRC draws
====================================================================================

Release 1.0.1 left open ``make signoff`` from a clean clone of its commit
and five of the top's further DRC draws. This record gives the runs of two
clean clones, which between them ran every part of ``make signoff``, the
draws, and a reading of the timing views against sign-off's corrected
closing notes.

First clean clone: the base's half and the bin's slice
------------------------------------------------------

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
after that session's work had to land, and the machine was given to a
further DRC draw instead (below). So this clone ran the whole of
``signoff-base`` (s31, t38 and the base's own checks) and the bin's slice
(s32); the bin's part ran again, whole, in a second clean clone (below).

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

``lock`` is not applicable in a clone with no lock folder beside it; every
other check that passed in s29, t36 and s30 passed here. The figures are the README's:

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

Second clean clone: the bin's part, s33 and t39
-----------------------------------------------

A second clean clone of ede9ac1, again with no ``build/``, an empty HOME and
no lock folder beside it, ran ``make signoff SIGNOFF_PARTS=signoff-eco
SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` from 12:49 on 2026-12-27: the
base's slice layout, the bin's slice round and extraction, the bin's slice
(s33), the base's top layout, the bin's top round, the bin's top (t39), and
the bin's own checks. It ended ``signoff passed`` after 2 hours 35 minutes
(9,314 s); its largest process held 19.8 GB. Layouts, round and extraction
took 17 minutes before s33 and 10 minutes between s33 and t39; s33 took 73
minutes, t39 52 minutes and the own checks 3 minutes. (Release 1.0.1's
``make signoff`` closes with ``signoff passed: base and bin, both levels,
own checks`` whichever parts it was given; the words "base and" are wrong
for this run, which ran the bin's part alone. Commit bfb864b makes the line
name the parts that ran.) Beside it, at ``-j 6``, the lowest priority and
first in line for the out-of-memory killer, ran the top's DRC draws seeds 3
and 4; the kernel ended seed 4 24 minutes in, while t39 held 14.5 GB in its
main process and used memory stood at 44.8 GB of 47 GB, and seed 4 ran
again alone after the sign-off (below).

=========================== =================== ===================
Figure                      s33, bin slice      t39, bin top
=========================== =================== ===================
verdict                     PASS, 28 checks     PASS, 29 checks
``lock``                    not applicable      not applicable
period (goal 0.680 ns)      0.680 ns            0.680 ns
setup at SS                 +24.6 ps            +22.4 ps
hold at FF                  +12.0 ps            +18.1 ps
power on the workload, TT   193.1 mW            819.1 mW
drop, worse rail            0.68%               0.92%
placed cells                114,511             43,555
cells touched by the round  0.55%               0.59%
``frozen``                  7 of 7              12 of 12
judged DRC markers          0                   0
=========================== =================== ===================

The verdict lines of the run's log::

    SIGNOFF PASS dwe_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dwe_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    own checks (eco) passed

t39's ``levels`` check passed on s33. s33 against s30 and t39 against t37:
all 98 and 106 figures of ``report.json`` are equal but the simulator's own
time (13.6 against 15.8 s, 11.0 against 15.3 s), and every check that
passed in s30 and t37 passed here but ``lock``. The rows that ``--record``
wrote to ``runs/signoff.csv`` equal those there (the file is unchanged in
the clone). Every input that the reports list is equal by SHA-256 to the
inputs of s30 and t37 but the GDS (and, at the top, the slice's report,
whose simulator time differs); with their stream dates set to zero, the
digests of the bin's slice and top GDS are those of ``index.csv`` for s30
and t37.

The bin's own checks, in the same run (``own checks (eco) passed``): scan
shift through all 8 and 38 chains, the four-state reset run, SLVT 16.2% and
8.8%, clock-path slew at TT 44.7 and 47.0 ps, flat timing of the pair at
680 ps (setup +15.5 ps at SS, hold +12.2 ps at FF, both modes) and clock
skew at SS 22.8 ps in the slice and 66.4 ps at the top with its slices
flat, against 80 ps: the README's figures.

What the two clones ran
-----------------------

Between them the two clean clones ran every part of ``make signoff`` on
release 1.0.1: ``signoff-base`` whole in the first (s31, t38, the base's
own checks), ``signoff-eco`` whole in the second (s33, t39, the bin's own
checks), and the bin's slice once more in the first (s32, equal to s33).
Every figure of the four whole runs and both own-check runs is the
README's. ``make signoff`` did not run as one uninterrupted command: the
first clone's run was ended after s32 and the second was given
``SIGNOFF_PARTS=signoff-eco``. A single run of both parts took 4 hours 30
minutes at ``-j 10`` from the clean clone of release 1.0 (05d572f, s28 to
t36), longer than what was left of either session once the draws had run.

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
beside ``make signoff`` in the first clean clone (``-j 12``); seed 6 ran at
``-j 13`` after that run had been ended, with nothing else running. Seed 3
ran at ``-j 6`` beside the second clone's run; seed 4, ended there by the
out-of-memory killer, ran again at ``-j 13`` alone after it. ``make
drc-union`` places each draw's clips on the die's grid of 10 um windows:

=========================== ======== ========= ======= ============== ============== ==============
Run (top)                   windows  new       union   share of 2,542 judged markers ``drc`` time
=========================== ======== ========= ======= ============== ============== ==============
t36 (base, default draw)    509      509       509     20.0%          0              in t36
seed 1 (base)               509      258       767     30.2%          0              3,365 s alone
seed 2 (base)               509      211       978     38.5%          0              6,251 s beside
bin seed 5                  509      155       1,133   44.6%          0              5,385 s beside
bin seed 6                  509      157       1,290   50.7%          0              3,341 s alone
seed 3 (base)               509      140       1,430   56.3%          0              5,062 s beside
seed 4 (base)               509      121       1,551   61.0%          0              2,296 s alone
=========================== ======== ========= ======= ============== ============== ==============

On the base's GDS alone, the default draw and seeds 1 to 4 give 1,311
windows (51.6%); on the bin's GDS alone, the default draw (the same windows in t36
and t37; a draw depends on its seed, not on the GDS) and seeds 5 and 6 give
957 windows (37.6%). The markers of the rules that stock blocks break too,
which the check counts and does not judge, were 353,533 to 370,420 a draw.
No marker was judged, so nothing in the flow or either bin's layouts
changes.

The draws that the hand-off review asked for (HR-4) are done: on the top,
four further draws on the base's GDS and two on the bin's, as on the slice.
991 of the top's 2,542 windows (39.0%) and 140 of the slice's 420 (33.3%)
have not been drawn by any run.
