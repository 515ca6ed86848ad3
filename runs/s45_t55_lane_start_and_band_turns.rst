Lane start and band turns (s45, t55)
====================================

Cause
-----

On commit 5ec93f2 a slice built with two or three lanes stopped for good on
one-row bands at K = 6 and 7. The lanes take a row start together from
``start_all`` on the stage clock that the hold gates off, and a lane's
``start_ready`` had no hold term. A lane whose write lost its bank, or waited
for its slot, in the cycle of a common start missed it while the other lanes
took it. From then on the lanes ran a row apart and no common start came
again. W = 9, H = 17, K = 7, B = 1, S = 10 at ``LANES`` = 2 stopped after 36
of its 153 words.

Four further causes kept legal layers below 95% of the peak:

- The reorder buffer read a band only once all four slices had written the
  whole of it. With one-row bands the bank's single port is busy in nearly
  every cycle, so the port idled at each band turn while the slices waited
  for the half to be freed: 9 cycles a band against 8 at S = 8.
- The last band of a strip at K = 8, 16 and 24 with B = 1 and odd H has one
  row, and its column read the words of the padding rows below the image.
  The band then read for ``2w`` cycles against ``w`` at K = 8.
- At a group change the vertical taps were asked for only once the vertical
  lane was idle, and the new group's reads waited for the taps.
- Each band setup held the next load off for five cycles, so a band of four
  cycles (K = 3, B = 1, S = 4) took five.

Fix
---

- Lane start (commit 217b71b): a start that meets the hold is kept in
  ``start_late``, a flop on the free-running clock, and the lane takes it at
  its first cycle without a hold. ``start_ready`` is low while it is set, so
  no common start passes a lane that still owes one. The hold reaches only
  that flop's D input. A start that waits for every lane's hold to clear
  (the issue's tried mend) gave the same figures on five layers at
  ``LANES`` 2 to 4, but puts the arbiter's stall into the start's fanout.
  A start held off while a lane could hold, judged from registers only
  (write at the write stage with no clearance or a held write in), dropped
  K = 3, B = 6, S = 4 at ``LANES`` = 2 from 100% to 87.8% and was dropped.
- Reorder buffer (56aa73a, 1f2377f): each bank clears its next read a cycle
  ahead in a register (``read_clear``). A one-row band, and the band before
  one, is read column pair by column pair behind its writes; taller bands
  still wait for the whole band, since early reads of them moved the
  workload's first beat ahead of its first band and lowered the workload
  figures.
- Column reads (1245010, 2da29f1): a column is read down to its last row
  inside the image. The first version put the word count behind a
  three-input sum and missed 703 ps by 61 ps in a trial synthesis; the word
  and chunk counts now come from the last-row register in the third setup
  step.
- Taps at a group change (121832c, 2e09ee2, 6839219, bfbbba4): the vertical
  taps of the next group are asked for in the old group's last issue, the
  reads behind the new group's first column go two cycles before the taps
  are due, and an idle lane asks once the new group's first read has gone.
  A group change still costs the slices ``LANES`` cycles, since each lane
  holds one set of taps, loaded one lane a cycle.
- Band setup (122b29d): ``settle`` starts at 3, so a band loads four cycles
  after the one before.

Figures
-------

``make band-rate-checks`` and ``make slice-lanes-checks`` (written from the
issue's layers before the mend; rates are channel-pixels a cycle at the
top, shares are of one output a lane per ``ceil(K/8)`` cycles at a slice):

=================================== ============ ================ ================
Check                               Clock or     5ec93f2          1d00f7f
                                    ``LANES``
=================================== ============ ================ ================
rate_k3_s8 (W 16, H 24, K 3, S 8)   703 ps       14.22            15.98
rate_k3_s16 (W 32, S 16)            703 ps       15.05            15.98
rate_k3_s28 (W = H = 56, S 28)      703 ps       15.19            16.00
rate_k5_g16 (W = H = 14, G 16, K 5) 703 ps       14.41            15.51
rate_k8_h5 (W 80, H 5, K 8, S 40)   703 ps       13.79            17.06
rate_k16_h5 (W 80, H 5, K 16)       703 ps       7.42 of 8        9.11 of 8
rate_k3_g2 (W 10, H 3, G 2, S 10)   680 ps       12.09            14.51 (miss)
slice_k8_h3 (W 80, H 3, K 8)        2            75.0%            100.0%
slice_k16_h3 (W 40, H 3, K 16)      2            85.7%            100.0%
slice_k24_h3 (W 40, H 3, K 24)      2            90.0%            100.0%
slice_k3_g2_s10                     2            83.3%            95.2%
slice_k3_s4 (W 8, H 24, K 3, S 4)   2            80.0%            99.5%
16 finish layers, K 6 and 7         2            16 stop          16 finish
6 finish layers, K 6 and 7          3            6 stop           6 finish
=================================== ============ ================ ================

The figures above the peak at K = 8 and 16 with H = 5 come from the
measuring window, from the first beat of the second band to the first beat
of the last: the last band now starts sooner after the first, and the layer
takes 1,066 cycles against 1,108. rate_k3_g2 stays a listed miss
(``open:rate-k3-g2``): its groups are three bands of ten cycles, and each
group change costs four. The same layer reaches 93.0% at a slice with
``LANES`` = 3 and 90.9% with ``LANES`` = 4.

A sweep of 192 layers (K 6 and 7, B = 1, S 4 to 10, W of 3 to 2S in odd
steps, H 4 and 17, G 1 and 2) finished with every word right at ``LANES`` 2
and 3 on 217b71b. ``make rate-table`` on 1d00f7f gave 100.0% of the peak or
more on every one of its 32 layers at 703 ps.

Figures that dropped, outside the checks: of 160 layers with G = 2 to 4 run
on the tap change, two at ``LANES`` 2 (at most 0.5 points, K = 5, S = 4,
W = 12, H = 7, G = 2 from 95.2% to 94.7%), four at ``LANES`` 3 (at most 2
points) and one at ``LANES`` 4; about 110 rose at each ``LANES``. On the
reorder change, W = 24, H = 9, K = 3, B = 4, S = 12 at the top went from
14.997 to 14.870 (93.7% to 92.9%), though the layer ends 11 cycles sooner;
it was below 95% before, is not among the checks, and is listed in the
README's open items.

Layouts
-------

The landing check of 1d00f7f (``make ci`` with an empty build folder, 46
minutes) laid out both levels and the bin's rounds, and passed. Setup and
hold from the flow's extraction:

===== ============================== ========== ========= ======== ===========
Run   Layout                         Setup (SS) Hold (FF) Cells    ECO touched
===== ============================== ========== ========= ======== ===========
s45   slice, 703 ps                  +8.4 ps    +8.8 ps   121,494
t55   top, 703 ps, with s45          +33.1 ps   +17.3 ps  44,214
s46   slice, ECO round at 680 ps     -2.5 ps    +11.4 ps  122,095  1.53%
t56   top, ECO round at 680 ps       +15.0 ps   +18.1 ps  44,434   0.61%
===== ============================== ========== ========= ======== ===========

Against s41 (aa04606) the slice has 262 cells more and 3.5 ps more setup
slack; a trial route of the slice before the tap and settle changes gave
+11.6 ps with 119,066 cells. ``make reader-timing`` met at both clocks: on
s45 +21.1 ps into the scheduler, +10.8 ps from it to the write clearance,
+74.6 and +77.5 ps through the crossbar; on s46 +13.3, +4.8, +51.6 and
+54.6 ps. s46 ends with one endpoint at -2.5 ps (TNS -2.5 ps) on the flow's
extraction; at the round's start sign-off's extraction read the base 4.6 ps
better than the flow's.

The slice's base is signed off: s47 (commit a557450, ``-j 10``, patience 4,
88 minutes with nothing else running) ends in SIGNOFF PASS, 28 checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 724 s
   PASS  bench        15 of 15 items passed, 1956 s
   PASS  gatesim      24 of 24 items passed, 4413 s
   PASS  ir           2 of 2 items passed, 5272 s
   SIGNOFF PASS dwe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +13.1 ps and hold +6.9 ps, 187.3 mW on the workload at TT, and a
static drop of 0.66% (VDD) and 0.61% (VSS). The top's base is signed off
too: t57 (commit 0bbef61, 70 minutes, levels on s47) ends in SIGNOFF PASS,
29 checks, setup +43.6 ps, hold +15.1 ps, 795.2 mW, drop 0.84% and 0.89%.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 147 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS dwe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bin's whole sign-offs and the own checks had not run on these layouts
when this record was written.

The landing check's function part passed: the top's 12 bench runs bit for
bit with the workload at 15.277 and 3.954, coverage, and the mutants, with
the top's turn_reader survivors now numbered 27 and 28.
