s34 to t47: the vertical pass's rate, new layouts of both bins and their sign-offs
==================================================================================

Layers with bands of one or two rows ran far below the lanes' rate. At the
top, K = 8 with B = 1 (W = 80, H = 24, S = 40) gave 3.0 channel-pixels a
cycle between its second and last band, 19% of 16. This record gives the
cause, the repair in ``turn_reader``, the rate checks that now hold it, and
the new layouts and whole sign-offs of both bins that the RTL change needed.

Cause and repair
----------------

A column's reads go into the lane's shadow window while the lane computes
the column before. The first read of the next column could start only in
the cycle that the shadow was copied into the working window, and the shadow
counted as full four cycles after its last read was issued. A column
therefore cost its read cycles plus about four, whatever ``B``. Every band
change also held the reads for the four cycles of the next band's setup.

Commit 6c69830 lets the first read of the column after next go up to two
cycles before the copy, since its data lands after it, when the copy is
sure within two cycles: the lane is idle, or it has at most three issues
left with credit for all of them. The shadow counts as ready in the cycle
the last read's tag arrives. The next band's setup is computed while the
current band runs and loads in the cycle of its last read, with the strip
walker stepping at the same time. A pair of words that wraps the ring now
reads in one cycle where the ring is a multiple of eight words or the second
word holds no row, and a column longer than an even ring writes its last
block from its first read (the fold) instead of reading the same words
again. Every result is unchanged; all twelve bench runs pass bit for bit.

Rates
-----

``make rate-checks`` (bench runs added by commit 61c7551, the layers of the
finding), from the first egress beat of the second band to the first beat
of the last band, against 95% of the peak:

================ ====================================== ======= ============= =============== ===============
Run              Layer (G = 1)                          Goal    Before (RTL   After, 703 ps   After, 680 ps
                                                                of 973179a)
================ ====================================== ======= ============= =============== ===============
``rate_k8_b1``   K = 8, B = 1, W = 80, H = 24, S = 40   15.20   3.001         6.400 (miss)    6.400 (miss)
``rate_k31_b1``  K = 31, B = 1, W = 64, H = 24, S = 32  3.80    1.965         3.993           3.992
``rate_k17_b2``  K = 17, B = 2, W = 100, H = 24, S = 50 5.07    4.791         5.315           5.316
``rate_short``   K = 3, B = 6, W = 24, H = 48, S = 6    15.20   15.695        15.338          15.300
================ ====================================== ======= ============= =============== ===============

The workload run is unchanged: 15.282 at K = 8 and 3.954 at K = 31.
``rate_short`` uses strips of six columns, because strips of four at K = 3
need 1.07 G input beats a second at 703 ps, more than the fabric's 1.0 G
(14.385 measured there). It was not short of its goal before the repair, so
the short band of the finding is held by the check but was never a miss at
the top.

``make rate-table`` on commit a401803 measured K from 3 to 31 and B from 1
to 4 (W = 2S, H = 24), the same at 703 and 680 ps within 0.3%:

=== ======= ======= ======= =======
K   B = 1   B = 2   B = 3   B = 4
=== ======= ======= ======= =======
3   44.5%   88.1%   98.3%   99.7%
8   40.0%   75.7%   100.0%  99.9%
9   75.4%   93.1%   100.0%  99.9%
16  61.5%   99.7%   99.4%   100.0%
17  87.4%   99.7%   100.0%  100.0%
24  74.6%   100.0%  100.0%  100.0%
25  92.9%   99.9%   100.0%  100.0%
31  99.8%   100.0%  100.0%  100.0%
=== ======= ======= ======= =======

The cells below 95% are bound by the read width. A column of ``B + K - 1``
rows that starts inside a word spans one word more than its rows fill, and a
lane reads two words a cycle, so at K = 8 and B = 1 a column takes two read
cycles against one cycle of the lanes, and three where a pair wraps the ring
of three words (both words of such a pair can lie in one bank). At K = 9 and
B = 2 the reads fit, and the loss comes from the horizontal pass's turn
between bands of 128 cycles on a ring with no spare row. These stay open
(``open:rate-k8-b1``, ``open:rate-low-bands``).

Layouts
-------

The flow ran from commit 6c69830 (``make ci-flow``, 35 minutes with the
views and extractions of both bins) and built s34, t40 and the rounds s35
and t41. The routed levels met the base's and the bin's clocks in the flow:

====================================== ========== ========== ========== ==========
Figure (flow, SS setup, FF hold)       s34        t43        s35 (bin)  t44 (bin)
====================================== ========== ========== ========== ==========
period                                 703 ps     703 ps     680 ps     680 ps
setup WNS                              +18.9 ps   +31.0 ps   +15.2 ps   +20.1 ps
hold WNS                               +8.5 ps    +15.1 ps   +12.0 ps   +15.1 ps
cells                                  115,602    42,611     116,179    42,824
SLVT share                             14.0%      7.8%       13.9%      7.8%
router markers                         0          0          0          0
====================================== ========== ========== ========== ==========

The base top's whole sign-off on t40 (t42) failed ``electrical``::

    FAIL  electrical   11 of 13 items passed, 194 s
            fail slew/shift/SS: 2 pins over; worst scan_enable_buffer_1474/A 0.3468 ns (at most 0.32), load_slew11616/A 0.3308 ns (at most 0.32)

Both nets lie behind ports that the functional constraints hold at 0, so no
repair of the flow had seen their slew. The first is a net of the scan
enable tree, which is held from repair: one BUFx8 drove 668 um to four
branch buffers across the die, at 500 ps after the global route. The second
is an INVx1 behind ``test_mode`` driving two buffers 150 um away. The run
was stopped there. Commit e0c8961 (comment corrected in c633c79) repairs
slew and capacitance at the top before the detailed route with the case
analysis of ``scan_en`` and ``test_mode`` lifted and the tree released, and
holds the tree again afterwards. A first try that released only the tree
moved the second miss to 499 ps (an INVxp33 before two new buffers), so
both ports are lifted. t43 is t40 from the global route on: its placement
and clock tree are t40's byte for byte, 135 cells more, and sign-off's
``electrical`` passed 13 of 13 on it before its whole run. The bin's top
round was made again on t43 (t44; t41 on t40 is superseded).

The vertical read path, one of the named timing risks, was timed on the
routed slices at both clocks with ``make reader-timing`` (commit 2e33dd6,
flow extraction, worst slack into each group of endpoints):

=================================== ============ ============
Path group                          s34, 703 ps  s35, 680 ps
=================================== ============ ============
into the scheduler's registers      +60.3 ps     +37.3 ps
banks to the crossbar registers     +115.1 ps    +92.2 ps
crossbar to the shadow windows      +106.0 ps    +83.0 ps
hold, worst of the above, FF        +10.4 ps     +12.0 ps
=================================== ============ ============

The slice's worst paths lie in the lanes' multipliers, not on this path.

Sign-offs
---------

``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` started on commit
b0f50c0 and ran s36, then t42 on t40 (above), and was ended there. s37 ran as
``make signoff-slice-eco`` on the same commit, and t45 and t47 as the
commands of ``signoff-top`` and ``signoff-top-eco`` on commits 9944fe1 and
dd2bbd9 (the bench's fold layers, below), one whole run at a time at
``-j 12``, each with ``--record``. The own checks ran with ``make own-checks``
on the final layouts of each bin.

The first run of the bin's top, t46 on commit dd2bbd9, ended in SIGNOFF FAIL
on ``levels`` alone, every other check passing::

    FAIL  levels       0 of 1 items passed, 0 s
            fail dwe_slice: no run of its own has judged this GDS; see 'signoff help levels'

The top's rounds and sign-offs ran in a second build folder, where the
slice's ECO round had run again for the top's round: the same DEF byte for
byte, but a GDS stream with other dates than the one s37 judged. With s37's
own GDS in place of the second stream, t47 ran again, whole, on the same
commit.

=========================== =============== =============== =============== ===============
Figure                      s36, base slice t45, base top   s37, bin slice  t47, bin top
=========================== =============== =============== =============== ===============
verdict                     PASS, 28 checks PASS, 29 checks PASS, 29 checks PASS, 30 checks
period                      0.703 ns        0.703 ns        0.680 ns        0.680 ns
setup at SS                 +22.8 ps        +26.3 ps        +17.6 ps        +15.9 ps
hold at FF                  +5.6 ps         +15.1 ps        +11.8 ps        +15.1 ps
power on the workload, TT   186.4 mW        791.3 mW        192.1 mW        815.2 mW
drop, VDD and VSS           0.66%, 0.61%    0.88%, 0.89%    0.68%, 0.63%    0.90%, 0.92%
placed cells                115,602         42,611          116,179         42,824
``frozen``                  not applicable  not applicable  8 of 8          12 of 12
ECO cells touched           not applicable  not applicable  0.62%           0.61%
mutants, all; control       30/30; 16/20    29/30; 19/20    30/30; 16/20    29/30; 19/20
judged DRC markers          0               0               0               0
time                        65 min          62 min          65 min          67 min
=========================== =============== =============== =============== ===============

The workload rates are 15.282 and 3.954 at 703 ps and 15.257 and 3.953 at
680 ps. The bench's strips run in s36 and s37 (commit b0f50c0) is the
release's without the fold and short-band layers; t45 ran it with the
layers of 29d93e6 and t47 with those of dd2bbd9. The top's mutants check in
t45 and t47 left two survivors: 19 (``idle_seen[3]`` stuck at 1, a survivor
of every earlier run) and 95, the fold write of slice 1, lane 0 stuck at 0.
In the check's mutated netlist, 95 disables the fold write of window entry
39 alone, the last row of the folded block of a 32-row ring. A column folds
into that ring only at B of 1 or 2, and its taps read positions up to
o + B + 30, at most 35, so entry 39 never reaches a product: the mutant
changes no output. The check's proof did not decide it, so it stands as a
survivor with that reason (``mutant:t95``). Before this was found, commit
dd2bbd9 added fold layers for every even ring that a column reaches past;
with the fold write taken away from one reachable entry at a time (8, 9,
16, 17, 24, 25, 32, 33) in the simulator, the strips run fails at each.
Mutant 107, a band loaded before its setup settled, survived a function
check of the top on commit b0f50c0 and is caught in t45 and t47 by the
strips run's bands of one-column strips (commit 29d93e6).

Own checks, ``make own-checks`` on commit 9944fe1:

=============================== ===================== =====================
Check                           base (s34, t43)       bin (s35, t44)
=============================== ===================== =====================
scan shift                      8 and 38 chains pass  8 and 38 chains pass
four-state reset                pass                  pass
SLVT share                      14.0%, 7.8%           13.9%, 7.8%
clock-path slew at TT           46.5 ps, 49.2 ps      46.5 ps, 49.2 ps
flat timing, setup SS, hold FF  +18.9 ps, +8.5 ps     +15.2 ps, +12.0 ps
clock skew at SS, slice, top    27.5 ps, 62.8 ps      27.6 ps, 62.8 ps
=============================== ===================== =====================

The slices' registers are clocked 22.6 ps after the top's own on average at
SS (mean latency 519.3 ps against 496.7 ps), within the skew limit.

Further DRC draws on the slice's base GDS (``make drc-draws``, seeds 1 and
2, 50 minutes for both at ``-j 3`` beside the top's runs) found no judged
marker; with the whole runs' default draw they cover 197 of the slice's 420
windows (46.9%, ``make drc-union``). No further draw was made on the top.

Not done or not checked
-----------------------

- K = 8 with B = 1 stays at 40% of the peak (``open:rate-k8-b1``), and bands
  of one row below K = 31 and of two rows at K = 3, 8 and 9 below 95%
  (``open:rate-low-bands``). Both are bound by the read width of the plan's
  corner-turn buffer, two words a lane a cycle; the rate checks and the rate
  table hold the figures.
- The rate of the finding's short band, K = 3 with B = 6 on strips of four
  columns, was not measured at the top, where the fabric cannot feed it; the
  check uses strips of six.
- ``make signoff`` did not run as one command, and not from a clean clone.
  The slice's runs used the bench of commit b0f50c0, which lacks the fold
  and short-band layers.
- The landing check of the release commit was not run on a clean clone
  before it landed.
- The top's DRC has the whole runs' default draw only (509 of 2,542
  windows); the slice has 197 of 420.
