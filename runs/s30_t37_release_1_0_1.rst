s30 and t37: the bin under its own clock and frozen floorplan, release 1.0.1
============================================================================

Release 1.0 was read as chip integration reads a hand-off; the findings are
HR-1 to HR-5 of the review table. This record gives the runs that show each
fix. The base's layouts and sign-offs are not touched by any of them.

ECO rounds with the placement kept and the grid compared
--------------------------------------------------------

The round of commit b958056 puts back a start cell that a repair moved
without resizing it, legalizes only added and resized cells, fails on a start
cell that stands elsewhere afterwards, and compares every shape of each
supply net (layer or via, rectangle, shape type) before the repairs and
after the router. ``make -j 3 -O views`` ran both rounds again on s24 and
t32, with 8 threads, the start timed on the base's hand-off extraction.

=============================== ============== ==============
Figure                          slice          top
=============================== ============== ==============
cells added, resized, moved     567, 65, 0     216, 37, 4
start cells put back            0              0
moved cells, all resized        none           4
supply shapes compared          305,992        217,867
supply shapes gone or new       0              0
touched share                   0.55%          0.59%
setup at SS, hold at FF (flow)  +18.9, +12.2   +15.5, +18.2
round, report and GDS           67 s           74 s
=============================== ============== ==============

Both rounds wrote the DEF and netlist of s26 and t34 again, byte for byte.
The GDS differ from the earlier streams in the dates of their library and
structure headers alone: with those dates set to zero, their SHA-256 are
those of s26's and t34's streams (``gds_content_sha256`` in
``scripts/handoff_manifest.py``). The repairs moved no start cell, so
nothing was put back; the four cells that moved at the top are the four that
the round resized to wider cells:

====================================================== ========================= ===========================
Cell                                                   Resized                   Moved
====================================================== ========================= ===========================
``load_slew12174``                                     BUFx8 LVT to BUFx12f SLVT 0.756 um west, two rows up
``rebuffer1677``                                       BUFx2 to BUFx3, SLVT      0.054 um west
``rebuffer6832``                                       BUFx2 to BUFx3, SLVT      0.054 um east, one row down
``u_reorder_buffer.g_bank[0].queue_read[0]$_DFFE_PP_`` SDFHx1 to SDFHx4, SLVT    0.108 um east, one row down
====================================================== ========================= ===========================

The round's stage took 67 and 74 seconds against 664 and 353 before, since
the start's extraction is now the base's hand-off extraction, made once.

``make eco-selftest`` (commit 96a1b16, five rounds side by side on copies of
s24, timed on the flow's SPEF, 169 s): the round fails and writes no
database on an SLVT cap of 1% (``SLVT share 16.19% over 1%``), on a budget
of 0 (``110 touched cells over the budget of 0``), on two untouched start
cells that trade places after the legalization (``start cell ... moved
without being resized``) and on one M5 shape added to VDD (``power grid
shapes of VDD changed: 0 of 152918 gone, 1 new``). The case with a budget of
0.2% no longer fails: the round needs 164 cells (0.14%) on this base, and
caps its hold buffers by what the budget leaves. That case stays in as a
listed miss of the self-test.

Frozen tables
-------------

With ``placement`` kept and no ``except``, ``signoff run
signoff/dwe_top_eco.toml --only frozen`` failed on t34 with ``fail
placement: 4 changes`` and the four cells above. With them under
``except`` it passed 12 of 12 items (logic, ports, pins, pin order, outline,
clock tree, placement, and the layers V7, M8, V8 and M9), noting
``placement: frozen.except allows 4 changes``. The slice's ``frozen`` passed 7
of 7 items on s26 with ``placement`` kept and no exception.

The bin's clock
---------------

Each bin configuration was run with the base's functional constraints in
place of its own (``-D func_sdc=constraints/LEVEL_func.sdc``), each with its
own ``--out`` in ``build/period_goal/``:

- ``signoff run signoff/dwe_slice_eco.toml --only frozen,placement,sdc,goals``:
  ``sdc`` failed on ``target/core_clk: 0.703 ns (at most 0.68)``, the
  design's target; ``goals`` could not judge the period goal, since the
  ``sdc`` check gives no ``period_core_clk_ns``. The figure comes from the
  ``slack`` check.
- ``signoff run signoff/dwe_slice_eco.toml --only slack,frozen,placement,goals``:
  ``slack`` passed 36 of 36 items (setup +47.6 ps at 703 ps), and ``goals``
  failed on ``period_core_clk_ns: 0.703 (at most 0.68)``.
- ``signoff run signoff/dwe_top_eco.toml --only slack,frozen,placement,goals``:
  ``slack`` passed 39 of 39 items (setup +38.7 ps at 703 ps), and ``goals``
  failed on ``period_core_clk_ns: 0.703 (at most 0.68)``; its two bench
  goals could not be judged, since the run had no bench.

So a bin file left at 703 ps passes every timing check of the bin's
configuration and fails its goal.

Whole sign-offs of the bin: s30 and t37
---------------------------------------

``make signoff SIGNOFF_PARTS=signoff-eco SIGNOFF_JOBS=10
SIGNOFF_ARGS=--record`` ran in a worktree of commit 96a1b16 whose ``build/``
is the folder that ``make views`` had just filled, so every stage was found
up to date by the content of its inputs: the bin's layouts are those that the
round of b958056 rebuilt. Both runs use the configurations with the period
goal, ``placement`` kept and, at the top, the four cells under ``except`` and
the grid layers under ``layers``. Side runs at the lowest priority beside
them: DRC draws (one, beside s30, ended by the out-of-memory killer, below).

========================= =================== =================== ======================
Figure                    s30, slice          t37, top            before: s28, t35
========================= =================== =================== ======================
verdict                   PASS, 29 checks     PASS, 30 checks     PASS, 29 and 30 checks
period goal               0.68 (at most 0.68) 0.68 (at most 0.68) no such goal
``frozen``                7 of 7 items        12 of 12 items      6 of 6 items each
setup at SS, 680 ps       +24.6 ps            +22.4 ps            +24.6, +22.4 ps
hold at FF                +12.0 ps            +18.1 ps            +12.0, +18.1 ps
drop, VDD and VSS         0.68%, 0.63%        0.86%, 0.92%        the same
power on the workload, TT 193.1 mW            819.1 mW            193.1, 819.1 mW
touched cells (goal 4%)   0.55%               0.59%               0.55%, 0.59%
router and deck markers   0                   0                   0
run time, ``-j 10``       83 min              86 min              66, 69 min
========================= =================== =================== ======================

s30's 98 figures equal s28's, all but the simulator's own time; its inputs
differ from s28's only in the GDS, whose dates alone changed. t37's 106 figures equal t35's, all but the simulator's own time; its
inputs differ from t35's in the GDS of both levels (dates alone) and in the
slice's report, which is s30's. Its ``levels`` check took s30's report, and
``frozen`` passed 12 of 12 items: the seven kept tables, ``layer/V7``,
``layer/M8``, ``layer/V8`` and ``layer/M9`` with no change, and ``listed``
(no name under ``except`` that matches no change). Slice and top together
drop 1.54% on VDD and 1.55% on VSS, as in s28 and t35.

Own checks on the bin's layouts, in the same ``make signoff``: scan shift through all 8 and 38 chains, the four-state
reset run, SLVT 16.2% and 8.8%, clock-path slew at TT 44.7 and 47.0 ps
(against sign-off's 60 ps ceiling), flat timing of the pair at 680 ps
(setup +15.5 ps at SS, hold +12.2 ps at FF, both modes) and clock skew
at SS of 22.8 ps in the slice and 66.4 ps at the top (limit 80 ps).


Hand-off
--------

``make -j 3 -O views`` on the working build (commit b490c54 with documents
not yet committed; every base stage was up to date, so only the bin's
rounds, views and extractions ran, and the flow's own make ran each of
their goal lists with the job server, which the landing check no longer
does) rebuilt the bin's rounds, views and hand-off extractions
and wrote both manifests, rc 0, in 41 minutes beside the eco self-test and
DRC draws; most of it was the bin's two extractions, which then timed six
sessions one at a time (``EXTRACTION_JOBS`` is 3 since commit 1ad0b9e). Each
level's folder held ``LEVEL.odb``, ``LEVEL.def`` and the two report files.
The bin's manifest then took the reports of s28 and t35, whose GDS digests
differ from the rebuilt streams and whose content digests are equal, so the
check of the time-stamp-free digest is what passed them. Since s30 and t37
the index names them, written by ``scripts/report_index.py`` from their
reports and the GDS they signed off. ``make handoff-manifest-selftest``
passes a good and a re-streamed folder and fails six bad ones (a top GDS of
another layout, a slice GDS of another layout, another DEF, a report that is
not a pass, an index whose digest is not the report's, a missing database),
a broken GDS stream and a missing index row.

DRC draws
---------

Sign-off's ``drc`` check with ``--seed`` on the final GDS of each level,
each run in its own ``--out`` (``make drc-draws``), judged the same 258 rules
on 84 further windows a draw on the slice. ``make drc-union`` places each
draw's clips on the die's grid of 10 um windows and gives the union:

=========================== ======== ========= ======= ============== ==============
Run (slice)                 windows  new       union   share of 420   judged markers
=========================== ======== ========= ======= ============== ==============
s29 (base, default draw)    84       84        84      20.0%          0
seed 1                      84       66        150     35.7%          0
seed 2                      84       43        193     46.0%          0
seed 3                      84       33        226     53.8%          0
seed 4                      84       24        250     59.5%          0
bin seed 5                  84       15        265     63.1%          0
bin seed 6                  84       15        280     66.7%          0
=========================== ======== ========= ======= ============== ==============

On the bin's GDS alone, s30's draw (the same windows as s29's) and seeds 5
and 6 give 185 windows (44.0%), none with a marker. The markers of the rules
that stock blocks break too, which the check counts and does not judge,
were 74,400 to 76,343 a draw. No marker was judged, so nothing in the flow
or either bin's layouts changes.

On the top, one further draw ran after the landing check's dry run, with
nothing beside it: seed 1 on the base's GDS, ``-j 13``, 3,371 s, ``drc``
passed (no judged marker; 360,018 markers in the 17 rules that stock blocks
break too). With the default draw (t36) the top's windows checked are 767
of 2,542:

=========================== ======== ========= ======= ============== ==============
Run (top)                   windows  new       union   share of 2,542 judged markers
=========================== ======== ========= ======= ============== ==============
t36 (base, default draw)    509      509       509     20.0%          0
seed 1                      509      258       767     30.2%          0
=========================== ======== ========= ======= ============== ==============

The other five draws of the top are not done. Earlier, a first one (seed 1, ``-j 8``, lowest
priority) beside s30 was ended by the kernel's out-of-memory killer after
31 minutes, when the slice's run and its compiles held 45 of 47 GB; it had
the highest score. A second (seed 1, ``-j 6``) beside t37 checked 36 of 509
windows in 28 minutes and was stopped, since it slowed the sign-off. The
default draws of t36 and t35 checked the same 509 windows (their union is
509), none with a marker.

Landing check
-------------

A clean clone of commit 915a5de failed its landing check two minutes in:
``make -j 3`` had handed its job server to the flow's own make, which then
ran the slice floorplan's goals at once (``cannot stat
2_4_floorplan_pdn.odb``). Commit ede9ac1 runs the flow as serial make calls,
the top's layout beside the slice's ECO round and the bin's slice
extraction.

``.ci/run`` on a clean clone of ede9ac1, with an empty HOME and nothing else
running on the machine, passed in 3,062 s (51 minutes), against 4,167 s for
the landing check of 136ec25:

=============================== =========== =========
Part                            release 1.0 ede9ac1
=============================== =========== =========
function checks (beside flow)   1,918 s     1,965 s
flow, ECO rounds and views      3,811 s     2,487 s
checks after the flow           478 s       572 s
whole                           4,167 s     3,062 s
=============================== =========== =========

(Release 1.0's parts are those of the dry run of 05d572f beside t35; its
whole time is that of the landing check of 136ec25, the same flow, alone.) The four layouts were those of s24, t32,
s26 and t34, DEF and netlist byte for byte, and ``make views`` wrote both
manifests against s29, t36, s30 and t37.
