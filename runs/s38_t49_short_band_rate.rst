Short bands at the stated rate (s38, t48, s39, t49)
===================================================

Cause
-----

After release 1.1 the lanes still lost cycles on bands of one to three rows
and after strip and group changes. Traces of the slice's reader and
horizontal pass in the simulator showed five causes:

- A lane had one shadow column and one pending column, so a column of one
  lane cycle (K = 4, B = 1) waited for its read to land: two columns every
  four cycles.
- A pair of words that wraps the ring read in two cycles unless the ring was
  a multiple of eight words.
- A column of K rows at K = 8, 16 and 24 with B = 1 spans one word more than
  its one cycle reads.
- The horizontal pass could write the next band's rows only after the band
  before had loaded and three cycles more (K = 7, B = 3, S = 16: 13 cycles of
  waiting after each band of 48).
- Taps load one lane at a time, three cycles apart, which left each lane's
  horizontal pass three cycles behind the one before. Lanes out of step met
  on banks, and with the rotating priority two lanes then stalled on
  alternate cycles for the rest of the row (K = 5, B = 2: bands of 89 cycles
  for 80).

Fix
---

Commits b1b5efc, a2d59d2 and 2a3c717 (specification, Vertical pass, for the
whole rule): a queue of three columns ahead of the lanes with a start rule
from the lanes' issues left and the landing of the waiting columns' reads;
each half of a read with its own word, rotation and block, skewed reads on
odd rings; one-row bands at K = 8, 16 and 24 run as two rows; rows released
as the next band loads and offered behind the loading band's reads, column
by column; lanes start each row together; the ring grows into the words that
narrow strips leave; horizontal taps load a lane a cycle.

Figures
-------

``make rate-checks`` (channel-pixels a cycle at 703 ps; slice: share of one
output a lane per ``ceil(K/8)`` cycles):

======================== ============== ==============
Run                      8a68cbf        2a3c717
======================== ============== ==============
rate_k8_b1               6.40           15.72
rate_k4_b1               7.47           15.68
rate_k9_b1               6.03           8.00
rate_k5_b2               12.92          15.90
rate_k7_b3               14.68          16.01
rate_k3_b10 (680 ps)     14.95          16.02
slice_k3_b6_long         93.9%          100.0%
slice_k3_b6_g2           91.3%          96.0%
======================== ============== ==============

``make rate-table`` at 703 and 680 ps: every layer at 97.7% of its peak or
more. ``make slice-rate-sweep`` (K 3 to 31, ten band heights, three strip
widths, 870 runs): 95% or more but K = 7, B = 1 (87.8%) and K = 6 and 7,
B = 2 (91.0%, 90.3%) on strips of eight columns, where the horizontal pass
has no spare cycle and a write that meets a read of its word waits a cycle
(listed, ``open:rate-narrow-strips``). Every bench run passes bit for bit,
the workload gives 15.277 and 3.954.

Layouts
-------

``make ci-flow`` on 2a3c717: s38 (slice, +11.9 ps setup, +7.5 ps hold in the
flow's extraction), t48 (top, +31.2 and +14.7 ps), the bin's rounds s39
(+2.8 ps at 680 ps, 1.39% of the cells) and t49 (+13.6 ps, 0.63%), no router
marker. The landing check's other parts passed on them: function checks
(mutants: slice 90, 94, 97, 99 and 108 survive, top 19), layout gate, early
constraint check, floorplan, placement and feed-point checks, equivalence of
both routed netlists, rate checks and self-tests.

Not run
-------

No whole sign-off, no own checks (scan shift, flat timing, clock skew and
slew, SLVT share), no reader timing and no DRC draw ran on these layouts;
the session's time ran out before the four whole runs (about 65 minutes
each) could be made. Release 1.1 stays the signed-off hand-off.
