Narrow strips at the stated rate (s41, s42, t50 to t53)
========================================================

Cause
-----

On commit 2a3c717 three layers on narrow strips stayed below 95% of the peak
at the slice (``make slice-rate-sweep``): K = 7, B = 1, S = 8 at 87.8%,
K = 6, B = 2, S = 8 at 91.0%, K = 7, B = 2, S = 12 at 92.6%. Traces of the
arbiter and the horizontal pass in the simulator showed two causes.

- With no spare ring row (K = 7, B = 1, R = 8), a row's first issue waited
  for its slot's clearance, which comes behind the loading band's reads. The
  clearance, the six stages of the horizontal pipeline, and the vertical
  pass's wait for the whole row then lay in one loop of two bands: 19 cycles
  for 16. Every third row waited three cycles at its first column.
- At B = 2 the horizontal pass writes a column a cycle and the vertical pass
  takes two, so the writes lap the reads. A write to the word being read held
  the lane, and after the first meeting the writer stayed on the reader's
  column: a stall every other cycle for the rest of the row.

Fix
---

Commits 9da5a0b and aa04606 (specification, Corner-turn buffer and Vertical
pass). The clearance is checked at the write stage, a cycle ahead, so the
pipeline fills behind a waiting write. Each lane has one held write in the
arbiter: a write that meets a read or loses its bank waits there while the
lane goes on. A first version let a held write that met a read give up its
bank claim, which put the read compare in front of the write crossbar; the
slice then missed 703 ps by 6.0 ps at global route (a held bank index through
the claim and the stall into the clearance flop), and the crossbar had
1.4 ps. In aa04606 bids come from registers only, a row's last held write
ranks first, then new writes, then other held writes, and a row's last new
write bids only once its lane's held write is in. A try that let that last
write bid deadlocked 53 of 545 sweep runs (the bench's watchdog).

Figures
-------

``make rate-checks`` and the slice's new checks (share of one output a lane
per ``ceil(K/8)`` cycles):

======================== ============== ==============
Run                      631bd16        aa04606
======================== ============== ==============
slice_k7_b1_s8           87.8%          100.0%
slice_k6_b2_s8           91.0%          100.0%
slice_k7_b2_s12          92.6%          100.0%
slice_k3_b6_g2           96.0%          96.8%
rate_k8_b1 (703 ps)      15.72          15.99
rate_k5_b2 (703 ps)      15.90          16.00
======================== ============== ==============

``make slice-rate-sweep`` with six strip widths (545 runs): every layer at
100% but K = 3 to 5 with B = 2 on strips of 80 to 128 columns (99.4% to
99.7%). ``make rate-table``: 97.7% or more at 703 and 680 ps. Sign-off's
``design`` and ``bench`` groups at the top passed on 9da5a0b, bit for bit,
with the workload at 15.277 and 3.954.

Layouts
-------

``make ci-flow``, slice from the RTL of aa04606, top from commit 301ffef;
the flow's extraction:

===== ================================== ========== ========= ===========
Run   Layout                             Setup      Hold (FF) Cells
===== ================================== ========== ========= ===========
s41   slice, base                        +4.9 ps    +9.5 ps   121,232
s42   slice, the bin's ECO round, 680 ps +7.1 ps    +12.0 ps  121,838
t50   top, base (commit aa04606)         -33.2 ps             43,759
t51   top, idle flags at the pins        -32.9 ps             41,773
t52   top, base (commit 301ffef)         +12.4 ps   +14.3 ps  43,426
t53   top, the bin's ECO round, 680 ps   +33.1 ps   +17.5 ps  44,066
===== ================================== ========== ========= ===========

The ECO rounds touched 1.51% (s42) and 2.52% (t53) of the cells. No router
marker on any layout. t50 missed from ``u_slice1/st_idle`` to
``idle_seen[1]``: the new slice view gives st_idle about 600 ps from the
clock, against 480 ps on s38, and the flag stood halfway to the decoder
behind seven buffers. Moving the flags to the pins (t51) mended slice 3
(+1.6 ps) but not slice 1, since timing repair remapped the flag's reset gate
and left it by the decoder. t52 keeps the gate and the net from the pin with
the flag, away from repair.

The placed slice fills 66.3% of its core, 0.3 points above the 3-point band
round the 63% target: the held writes and the row and column tags carried to
the write stage added about 5,200 cells to s38's 116,014. The floorplan check
now lists this miss (``open:slice-utilization``).

Other checks on these layouts: ``make own-checks`` passed in both bins (flat
timing: setup +4.9 ps at SS and hold +9.5 ps at FF in the base, +7.1 and
+12.0 ps in the bin; clock skew of the top 67.2 ps at SS), ``make
reader-timing`` met at both clocks (setup into the scheduler +21.9 and
+16.7 ps, banks to crossbar +84.6 and +61.7 ps, crossbar to windows +75.7 and
+53.1 ps), and the routed netlists of both levels are equivalent to their
synthesis stages.

Sign-off
--------

s44 (slice, base, s41, commit 8d874aa) and t54 (top, base, t52 with s41,
commit ef6662e) end in SIGNOFF PASS: 28 and 29 checks, setup +13.0 and
+43.0 ps, hold +7.1 and +15.2 ps, workload power 187.9 and 797.9 mW at TT,
static drop 0.66% and 0.61% in the slice and 1.00% and 1.07% at the top,
DRC on the default windows (84 of 420 and 509 of 2,542) with no judged
marker. Two earlier slice runs failed. s40, on s38, ran beside the layout
and bench runs of this repair, and its gate-level and activity builds passed
sign-off's 60 minutes. s43, on s41, had a thirteenth bench run
(``rate_k4_b1``, meant to catch the read-ahead mutant), which the design
check refuses above 12, and the same time-outs; the bench went back to 12
runs and the slice's configurations got patience 4, as the top's have.

Surviving mutants: slice 16, 29, 90, 97 and 98 (s44), top 19, 28 and 29
(t54), each with its reason in ``signoff/pending``.

Not run
-------

The bin's whole sign-offs (s42, t53), further DRC draws, and the landing
check on a clean clone of the landing commit. The bin's own checks and
``make reader-timing`` ran on s42 and t53 and passed.
