Giluwe-DWE specification
========================

Giluwe-DWE is the strip-band depthwise convolution engine of the NPU. It
filters each channel of an INT8 image with a 1xK horizontal kernel and then a
Kx1 vertical kernel, for any K from 3 to 31, and returns INT8 results. It is
built in ASAP7 as four identical hardened slices under one top level, about
320,000 placed cells and 60 SRAM macros, and runs at 1.42 GHz. A 1.47 GHz bin
is then closed by a timing ECO on the frozen database.

Everything that can be observed at the ports of ``dwe_top`` and
``dwe_slice`` (beat formats, descriptor fields, arithmetic, ordering, errors
and resets) is specified in the interface specification and is not repeated
here.

The sizes below are the plan's estimates, which the layout notes replace with
the figures of the first placed slice and top (runs s07 and t09). Figures
that rest on the kit's abstract or typical-only SRAM views stay estimates.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Name
   * - levels
     - ``dwe_slice`` (hardened, instances ``u_slice0`` to ``u_slice3``) and
       ``dwe_top``
   * - clocks
     - ``core_clk`` (main, 703 ps) and ``fab_clk`` (fabric, 1000 ps), with the
       same names in every mode
   * - resets
     - ``core_rst_n`` and ``fab_rst_n`` at the top, asserted asynchronously,
       active low. ``rst_n`` at the slice, synchronous to ``core_clk``
   * - modes
     - ``func`` and ``shift`` (scan shift, both clocks at 10 ns)
   * - sign-off configurations
     - ``signoff/dwe_slice.toml`` and ``signoff/dwe_top.toml``, each including
       its locked ``signoff/NAME.limits.toml``; for the 1.47 GHz bin
       ``signoff/dwe_slice_eco.toml`` and ``signoff/dwe_top_eco.toml``, with
       the same limits and ``core_clk`` at 680 ps
   * - bins
     - the 1.42 GHz base (``core_clk`` 703 ps) and the 1.47 GHz bin (680 ps),
       made from the base's routed levels by one timing ECO round each, with
       RTL, floorplan, pins, memories and power grid frozen
   * - sizing parameter
     - ``LANES``, lanes per slice, 4 (accepted range 2 to 4)

The channel map, the bank offsets and the throughput goals are written for
``LANES = 4``. A smaller value would leave the goals as listed misses.

Throughput
----------

A lane retires one output per ``ceil(K/8)`` cycles in each pass, because it
multiplies eight taps a cycle. Four slices of four lanes give 16 lanes.

.. list-table::
   :header-rows: 1

   * - K
     - Cycles per output
     - Peak (channel-pixels per cycle)
     - Goal at 95%
   * - 3 to 8
     - 1
     - 16
     - 15.2
   * - 9 to 16
     - 2
     - 8
     -
   * - 17 to 24
     - 3
     - 5.33
     -
   * - 25 to 31
     - 4
     - 4
     - 3.8

The goals at K = 8 and K = 31 are locked limits of the top
(``bench_k8_pixels_per_cycle`` and ``bench_k31_pixels_per_cycle``). They are
measured by the top-level testbench's workload run (``+test=workload``) on
two layers with G = 1: K = 8 with W = 80, H = 64, B = 8 and S = 40, and
K = 31 with W = 32, H = 64, B = 8 and S = 16. Ingress is always valid and
egress always ready. The run counts the channel-pixels of every band after
the layer's first band, over the time from the layer's first egress beat to
its last, so the first band's fill time is not credited. It prints ``FIGURE
k8_pixels_per_cycle`` and ``FIGURE k31_pixels_per_cycle``, each with the
reference model's stall-free figure beside it, and fails when a measured
figure is below its goal.

Between a layer's first and last band, the lanes sustain at least 95% of the
peak on every accepted K, B and strip width wherever the inner strip rows need
at most 90% of the input rate, one beat a ``fab_clk`` cycle at the top (see
Ingress load) and one input word a cycle at a slice, with the one exception
listed below. ``make rate-checks`` measures the top's testbench and the
slice's own rate bench (``slice_rate_tb``: one input word offered every
cycle, the output always ready, every output word checked against the
reference model), each from the first output of the second band to the first
output of the last band, and fails below 95% of the peak. Figures of the RTL
of commit c20448f, channel-pixels a cycle at the top:

.. list-table::
   :header-rows: 1

   * - Run
     - Layer (G = 1 unless given)
     - Peak
     - Measured at 703 ps
     - Measured at 680 ps
   * - ``rate_k4_b1``
     - K = 4, B = 1, H = 24, S = 72, W = 144
     - 16
     - 16.00
     - 16.00
   * - ``rate_k8_b1``
     - K = 8, B = 1, H = 24, S = 40, W = 80
     - 16
     - 15.99
     - 16.00
   * - ``rate_k9_b1``
     - K = 9, B = 1, H = 24, S = 40, W = 80
     - 8
     - 8.00
     - 8.00
   * - ``rate_k5_b2``
     - K = 5, B = 2, H = 24, S = 40, W = 80
     - 16
     - 16.00
     - 16.00
   * - ``rate_k7_b3``
     - K = 7, B = 3, H = 24, S = 60, W = 120
     - 16
     - 16.01
     - 16.00
   * - ``rate_k3_b10``
     - K = 3, B = 10, H = 30, S = 18, W = 36
     - 16
     - 16.01
     - 16.02
   * - ``rate_k17_b2``
     - K = 17, B = 2, H = 24, S = 50, W = 100
     - 5.33
     - 5.33
     - 5.33
   * - ``rate_k31_b1``
     - K = 31, B = 1, H = 24, S = 32, W = 64
     - 4
     - 4.00
     - 4.00
   * - ``rate_short``
     - K = 3, B = 6, H = 48, S = 6, W = 12
     - 16
     - 16.01
     - 16.01
   * - ``rate_k3_s8``
     - K = 3, B = 1, H = 24, S = 8, W = 16
     - 16
     - 15.98
     -
   * - ``rate_k3_s16``
     - K = 3, B = 1, H = 24, S = 16, W = 32
     - 16
     - 15.98
     -
   * - ``rate_k3_s28``
     - K = 3, B = 1, H = 56, S = 28, W = 56
     - 16
     - 16.00
     -
   * - ``rate_k5_g16``
     - K = 5, B = 1, H = 14, S = 14, W = 14, G = 16
     - 16
     - 15.51
     -
   * - ``rate_k8_h5``
     - K = 8, B = 1, H = 5, S = 40, W = 80
     - 16
     - 17.39
     -
   * - ``rate_k16_h5``
     - K = 16, B = 1, H = 5, S = 40, W = 80
     - 8
     - 9.11
     -
   * - ``rate_k3_g2``
     - K = 3, B = 1, H = 3, S = 10, W = 10, G = 2
     - 16
     - 14.51 (listed miss)
     - 14.51 (listed miss)
   * - ``rate_k3_b4_h9``
     - K = 3, B = 4, H = 9, S = 12, W = 24
     - 16
     - 16.40
     - 16.48
   * - ``rate_k3_b6_h9``
     - K = 3, B = 6, H = 9, S = 12, W = 24
     - 16
     - 15.98
     - 16.10
   * - ``rate_k3_b6_h13``
     - K = 3, B = 6, H = 13, S = 12, W = 24
     - 16
     - 16.23
     - 16.32
   * - ``rate_k5_b6_h13``
     - K = 5, B = 6, H = 13, S = 20, W = 40
     - 16
     - 16.25
     - 16.28
   * - ``rate_k3_b8_h9``
     - K = 3, B = 8, H = 9, S = 40, W = 80
     - 16
     - 15.94
     - 15.99
   * - ``rate_k3_b12_h13``
     - K = 3, B = 12, H = 13, S = 24, W = 48
     - 16
     - 15.95
     - 15.94
   * - ``rate_k3_b15_h16``
     - K = 3, B = 15, H = 16, S = 32, W = 64
     - 16
     - 15.95
     - 15.96
   * - ``rate_k3_b4_h5``
     - K = 3, B = 4, H = 5, S = 84, W = 168
     - 16
     - 15.96
     - 15.98

On layers of few bands the window can hold more than a band's share of
cycles saved, so ``rate_k8_h5``, ``rate_k16_h5`` and several of the short last
bands read above the peak. The last eight runs of the table are layers of two
or three tall bands a strip whose last band is short, with bands of 12 to 128
words of the reorder ring. Their last band fills in fewer cycles than the tall
band before it drains to the egress, and the rate holds because the reorder
buffer's writer moves on into the ring's free words (see Reorder buffer and
egress). ``make few-band-rate-checks`` holds them to 95% at both clocks with
no listed miss, and the first four also at a slice. At
the slice, with ``LANES`` = 4, the 15 layers of ``make slice-rate-checks``
reach 100% of one output a lane a cycle but K = 3 and B = 6 with a group
change on strips of four columns (98.0%). With ``LANES`` = 2, one-row bands
at K = 8, 16 and 24 with a one-row last band reach 100%, K = 3, B = 1 on
strips of four columns 99.5%, and K = 3, B = 1, S = 10, G = 2 on three rows
95.2% (``make band-rate-checks``). Every band costs ``w x B x ceil(K/8)``
cycles, also a strip's or group's first and last band, but for the cycles of
a group change below.

One kind of layer stays below 95% of the peak. In layers of short groups a
group change costs the vertical pass ``LANES`` cycles (see Vertical pass), so
W = 10, H = 3, G = 2, K = 3, B = 1, S = 10 reaches 14.51 at the top at 703 and
at 680 ps (90.7%), and at a slice 95.2% with ``LANES`` = 2, 93.0% with 3 and
90.9% with 4. These misses are listed in the pending list.

``make rate-table`` measures a grid of K from 3 to 31 and B from 1 to 4 at the
top (W = 2S, H = 24), and ``make slice-rate-sweep`` measures 13 kernel
lengths from 3 to 31, seven band heights from 1 to 16 and, by default, three
strip widths each at the slice, from the narrowest that the input word rate
can feed to the widest accepted. On commit 1d00f7f every layer of the grid
reached 100% of its peak at 703 and at 680 ps, and every layer of the sweep
(273 runs) 99.3% or more.

Data flow
---------

Tensor order and strips
~~~~~~~~~~~~~~~~~~~~~~~

Tensors travel in blocked channel-interleaved order of 16 channels to a group.
A 256-bit ingress beat holds two pixels of one group, and lane ``l`` of slice
``s`` owns channel ``16g + 4s + l``. The channel distributor passes each slice
the 64 bits of a pixel beat that its lanes own (two pixels of four channels).

The engine pads with zeros itself, so the DMA sends only real pixels,
including the ``K - 1`` halo columns that an inner strip shares with its
neighbours. The image is cut into ``n = ceil(W / S)`` strips of nearly equal
even width by the rule of the interface specification, section Strips. The
width ``W`` is split into ``P = ceil(W / 2)`` column pairs. Every strip gets
``q = floor(P / n)`` pairs, and the first ``m = P mod n`` strips get one pair
more. Two examples:

.. list-table::
   :header-rows: 1

   * - Layer
     - n
     - P, q, m
     - Strip widths
     - Cut at S
   * - W = 100, S = 40
     - 3
     - 50, 16, 2
     - 34, 34, 32
     - 40, 40, 20
   * - W = 36, S = 16
     - 3
     - 18, 6, 0
     - 12, 12, 12
     - 16, 16, 4

A narrow last strip, as in the right-hand column, stalls the horizontal pass
while it waits for ring rows (design review, DR-6). Each strip row starts on a
beat boundary, and a row of odd length ends with one ignored pixel, so an
inner strip row at K = 8 and S = 40 is 47 pixels in 24 beats.

Horizontal pass
~~~~~~~~~~~~~~~

Each lane reads its band-row memory eight pixels at a time into a 32-tap shift
window and multiplies eight taps a cycle against its horizontal kernel. For
K > 8 it accumulates over ``ceil(K/8)`` phases. Before the multiply, the
descriptor's input zero point ``IN_ZP`` is subtracted from every real pixel,
which gives a nine-bit signed operand. Padding enters the window as 0 after
that subtraction, so padding stands for real zero whatever the zero point.
The sum is shifted with rounding by ``HSHIFT`` and saturated to INT16. The
window for the next row is loaded while the current row finishes, so a strip
row of width ``w`` costs exactly ``w x ceil(K/8)`` cycles.

Each lane holds the horizontal taps of one group, loaded from the horizontal
kernel memory one lane a cycle. A lane asks for the next group's taps once
its last row of the group has ended, so the lanes start the new group's first
row ``LANES + 3`` cycles after the last issue of the row before. The
horizontal pass runs ahead of the vertical one (see Vertical pass), which
hides these cycles where the input rate allows it.

Corner-turn buffer
~~~~~~~~~~~~~~~~~~

Eight 1R1W 128x64 banks (``fakeregfile_128x64``) hold, for each lane, a ring
of ``R`` rows by ``S`` columns of INT16 values. A 64-bit word holds four
consecutive rows of one column, so each horizontal result is a masked 16-bit
write. The eight banks hold 1,024 words, and a lane's quarter of 256 words
holds 1,024 values.

The vertical pass of a band of ``B`` output rows reads ``B + K - 1`` ring rows
while the horizontal pass writes the ``B`` rows of the next band. The ring
therefore needs ``2B + K - 1`` rows, rounded up to whole words:

   ``R = 4 x ceil((2B + K - 1) / 4)``, with ``S x R <= 1024``.

The descriptor is accepted by this rule. The slice then grows the ring to the
even number of words, up to 16 a column, that ``S`` leaves in a lane's quarter
(``4 x floor(256 / S)`` rows, rounded down to a multiple of 8), where a
column's words, read two a cycle, fit its ``B x ceil(K/8)`` cycles. The spare
rows let the horizontal pass run ahead of the vertical one on narrow strips. A
column that reaches past its ring reads its first words once (see Vertical
pass), so those rings keep their size.

.. list-table::
   :header-rows: 1

   * - K
     - B
     - 2B + K - 1
     - R
     - 1024 / R
     - Largest accepted S (even)
     - S of the workload layers
   * - 8
     - 8
     - 23
     - 24
     - 42.7
     - 42
     - 40
   * - 31
     - 8
     - 46
     - 48
     - 21.3
     - 20
     - 16

The workload layers use strip widths below the largest that the rule allows,
which the descriptor accepts because ``S`` is only an upper bound.

A word's bank is its word index plus twice the lane number, modulo 8, so lanes
in step never meet on a bank. The ``turn_arbiter`` still compares the lanes'
banks every cycle and grants one writer per bank by rotating priority. A read
and a write of the same word in one cycle are never issued.

Each lane has one held write in the arbiter. A new write that meets a read of
its word, or loses its bank, waits there while the lane goes on, and it is
written in a later cycle beside the lane's next write. A lane holds its whole
horizontal pipeline for a cycle only when its new write is not granted and
its held write can neither leave nor make room. The horizontal pass writes
one result a cycle whenever ``K`` is 8 or less, so without the held write
each such meeting would cost the layer a cycle.

The bank claim depends on registers only, so the read compare reaches the
write enables and the stall but not the crossbar's selects. A row's last
held write ranks first, then the new writes, then the other held writes,
each kind by rotating priority, so a held write that meets a read never keeps
a new write from its bank. A row's last new write bids only once the lane's
held write is in, so a row is reported done once every write of the row is
in the banks, and a last write never keeps another lane's held write from its
bank.

Vertical pass
~~~~~~~~~~~~~

For each band and each column of the strip, a lane walks down the column with
a 32-entry INT16 window. It reads two words (eight rows) a cycle from two
banks of different parity through the ``turn_reader`` crossbar (8 to
2 x LANES), so lanes in step use separate banks. It multiplies eight taps a cycle
against its vertical kernel and accumulates over ``ceil(K/8)`` phases. The sum
is requantized by ``VMULT``, ``VSHIFT`` and ``OUT_ZP`` and saturated to INT8.

A column costs ``B x ceil(K/8)`` cycles, and a band of a strip of width
``w`` costs ``w x B x ceil(K/8)``. A column's words are read into a shadow
window while the lane computes the columns before it. The first read of a
column goes while up to three columns wait to be copied into the working
window, provided the column before it is copied within two cycles, since its
data lands three cycles after the read. The reader knows this from the lane's
issues left, the lane cycles of the waiting columns, the cycle in which their
last read lands, the lane's credit and its taps.

A column's ``B + K - 1`` rows start at row ``o`` of a word. Rows below the
image's bottom edge are padding, which enters the window as zeros and is not
read. A column is therefore read down to its last row inside the image,
``h`` rows in all (``h = B + K - 1`` away from the edge), and spans
``n = ceil((o + h) / 4)`` words. Each half of a lane's read has its
own word, bank rotation and shadow block, so the two words of a read are any
two words of the column that lie in banks of different parity, or one word
twice. A column reads ``ceil(n / 2)`` times in pairs of words that start at
even word indices. On a ring of an odd number of words, the pair that wraps
the ring holds two words of one parity. A column that holds that pair at an
even index therefore reads skewed: its first word alone (with the word past
the ring, the same word, where the column reaches it), then pairs that start
at odd indices. A column longer than a ring of an even number of words writes
its last block from its first read instead of reading the same words again.
A band of one row at K = 8, 16 or 24 runs as a band of two rows on the same
ring, since a column of K rows that starts inside a word spans one word more
than its one cycle reads. Where H is odd, the last band of each strip still
has one row. Its column holds at most ``K / 2`` rows down to the image's last
row, which span at most two words at K = 8, three at K = 16 and four at
K = 24, so the band reads within its ``w x ceil(K/8)`` cycles. The slice's output order (see Reorder buffer and
egress) follows the band height that it runs; the egress order does not
depend on it.

The next band's setup is computed while the current band is read, in three
register steps from the position of the band before, and it loads in the
cycle of the current band's last read. A band loads at least four cycles
after the band before, and at least five at a strip change, where the strip's
span takes one cycle more. As it loads, the rows that only the band before
read are released to the horizontal pass, and the rows that only the loading
band reads are offered behind its reads: a row may start into them, and each
of its writes waits at the write stage until the band has issued its reads of
that column. The clearance is taken a cycle
ahead, and a read issued is sampled by its bank at least two edges before the
write that follows it. Since the check sits at the write stage, the
horizontal pipeline fills behind a waiting write and the row's later columns
follow a cycle apart. The horizontal pass therefore fills the next band's rows while the
current band is read, also across a strip or group change. The lanes start
each horizontal row together, so that their writes stay in step. A lane that
holds in the cycle of a common start takes that start at its first cycle
without a hold, and the next common start waits for it, so every lane starts
every row at each accepted ``LANES``.

Each vertical lane holds the vertical taps of one group, loaded from the
vertical kernel memory one lane a cycle. At a group change the reader asks
for the next group's taps in the cycle of the old group's last issue, and
lane 0's load lands two cycles later, once that issue has taken its taps. The
new group's first column is copied ``LANES`` cycles after the last issue, the
earliest cycle at which its first issue meets the last lane's taps. The
reads behind that column go two cycles before the taps are due, so the
copies that follow lose no cycle. A lane that is idle at a group change asks
for the taps once the new group's first read has gone. The first taps of a
layer are asked for once that column's data has landed, and are reported three cycles
after the last lane's load, which keeps the horizontal pass's lead at the
layer's start, since a horizontal pass that runs at its full rate needs that
lead at a strip change.

Reorder buffer and egress
~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice delivers one word of ``LANES`` bytes a cycle in column-major band
order. The ``reorder_buffer`` turns this into row-major, channel-interleaved
egress beats, with one ``fakeram_256x128`` bank per slice. The bank is
single-port with no write mask, so a 128-bit word holds two rows by two
columns by four channels. A holding register keeps one column of the band
(``B x 32`` bits), and a word is written when the matching pair of rows of the
next column arrives.

The bands follow each other around the bank as a ring of 256 words. A table
of four entries holds the geometry of up to four bands, and an entry is
filled with the next band as soon as it is free. Each band starts at the
ring's word after the band before and takes ``ceil(b/2) x ceil(w/2)`` words
for ``b`` rows of ``w`` columns. An entry is freed once all four banks have
read its band. A bank's writer takes the words of a column pair only when
they end before the first word of the oldest band still held, so it may write
the next band while the oldest one still drains to the egress. The port load
of a bank at the peak rate of 16 channel-pixels a cycle is:

.. list-table::
   :header-rows: 1

   * - Band height
     - Writes a cycle
     - Reads a cycle
     - Port load
   * - B = 1
     - 0.5 (two words of one row)
     - 0.5
     - 1.0
   * - B >= 2
     - 0.25 to 0.33 (two rows by two columns)
     - 0.5
     - 0.75 to 0.83

Writes take the port first, and a read waits for a cycle without a write.
The read side works in row-major order within a band. Each bank clears its
next read a cycle ahead from its own progress, so the banks read
independently and the beat assembly waits for all four. A band of two or
more rows is read once the bank has written the whole band. A band of one row
leaves the port no spare cycle, so its reads follow the writes: a pair of
columns is read as soon as the bank has written it, and the band turn costs
no port cycle. The band before a one-row band, such as the last band of a
strip of five rows in bands of two, is read the same way from the cycle the
one-row band's entry is filled. Otherwise the writer would need that band's
words before the port had found the cycles to read it.

The egress drains a band at most at one beat a ``fab_clk`` cycle, 0.70 beats
a core cycle at 703 ps and 0.68 at 680 ps, while the lanes fill it at 0.5 at
the peak. A band of ``B`` rows is read only once it is whole, so it drains in
about 0.7 times its own fill time after it. A short last band of a strip fills
in fewer cycles than that, and the writer then moves on to the next strip's
first band while the tall band still drains. It writes that band into the
ring's free words behind the short band. At the largest band of 128 words
(B = 15, K = 3, S = 32) with a one-row last band of 16 words, 112 words are
free, which the lanes fill in about 450 cycles, while the 128-word band drains
in about 365.

The write side places each word by its own count of the band's rows and
columns. The slice's ``out_last`` is captured at the slice edge with its word
and compared with that count when the word is written. The compare is
registered in each bank, and the layer's error flag collects the four banks
a cycle later, so it is set two cycles after the word is taken. The layer's
last beat leaves the bank at least four cycles after the band's last word, so
the flag is always in time for ``m_axis_tuser[1]``. The flag is cleared at the
start of each layer.

The band height is limited to ``B <= 16`` by the holding register, which is
then 16 x 32 = 512 bits in each slice's bank. The bank capacity follows from
the ring rule. A band of a strip of width ``w <= S`` takes
``ceil(B/2) x S/2 <= S (B + 1) / 4`` words, and since ``R >= 2B + 2`` for
every K of 3 or more, ``S (B + 1) <= S x R / 2 <= 512``. A band therefore
needs at most 128 words of 128 bits (reached at B = 15, K = 3, S = 32), so
the ring always holds the band being read and the band being written.

Ingress load
~~~~~~~~~~~~

At K = 8 and S = 40 an inner strip row of 47 pixels takes 24 beats and 40
cycles of the lanes. The lanes then take 24 / 40 = 0.6 beats a core cycle
(16 x 48 / 40 = 19.2 channel-pixels), or 0.6 x 1.422 = 0.85 G beats/s of the
fabric's 1.0 G beats/s. At K = 31 and S = 16 an inner strip row of 46 pixels
takes 23 beats and 64 cycles, 23 / 64 x 1.422 = 0.51 G beats/s.

Layer sequence
~~~~~~~~~~~~~~

The slices hold one descriptor and one set of kernels, so ``cfg_decoder``
holds a descriptor, and the kernel beats behind it, until every slice
(``st_idle``) and the reorder buffer have sent the previous layer's last
output. Kernel and pixel beats that arrive while no accepted layer is waiting
for them are discarded. This removes the beats of a layer whose descriptor
was rejected and the beats left over from a layer that a reset ended. The
first egress beat of each layer is flagged in ``m_axis_tuser[0]``, and a
rejected descriptor is answered with exactly one error beat. The interface
specification, sections Layer sequence and Errors, gives the outcomes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Level
     - Unit
     - Function
   * - top
     - ``fab_port_in``, ``fab_port_out``
     - AXI4-Stream register slices at the ports, on ``fab_clk``
   * - top
     - ``async_fifo`` (two)
     - ingress and egress crossings with Gray-coded pointers, and the reset
       handshake between the domains
   * - top
     - ``port_gate``
     - closes the ports when a reset asserts and reopens them after the
       handshake
   * - top
     - ``cfg_decoder``
     - splits beats by ``s_axis_tuser`` into pixels, descriptors and kernel
       loads, checks descriptors, holds a descriptor until the previous layer
       has drained, discards beats that no accepted layer waits for
   * - top
     - ``channel_distributor``
     - 64 bits of each pixel beat to each slice, descriptor broadcast, kernel
       beat to the owning slice
   * - top
     - ``reorder_buffer``
     - one bank per slice with a column holding register, row-major and
       channel-interleaved egress beats, check of each slice's band ends
   * - slice
     - ``slice_ingress``
     - band-row writes, kernel memory writes, descriptor registers
   * - slice
     - ``hpass_lane`` (LANES)
     - 32-tap running window, input zero point, 8 INT8 MACs a cycle, rounding
       shift and saturation to INT16
   * - slice
     - ``turn_arbiter``
     - bank compare, rotating priority pick, a held write a lane, write
       crossbar, stall to the horizontal pass, row completion
   * - slice
     - ``turn_reader``
     - read scheduling and the 8 to 2 x LANES read crossbar into the vertical
       windows
   * - slice
     - ``vpass_lane`` (LANES)
     - 32-tap column window, 8 INT16 x INT8 MACs a cycle, requantization to
       INT8
   * - slice
     - ``slice_ctrl``
     - strip, band and row counters, ring occupancy between the passes
   * - slice
     - ``slice_egress``
     - one output word of LANES bytes a cycle toward the reorder bank
   * - both
     - wrappers
     - one per SRAM type, ``clock_gate`` (ICG), ``sync_bits`` (two-flop
       synchronizer), ``reset_sync``

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Per slice
     - Top
     - Total
     - Size (um)
     - Power (mW, estimate)
   * - ``fakeram_256x64`` (1RW)
     - band rows, one per lane
     - 4
     -
     - 16
     - 16.72 x 42.0
     - 1.4
   * - ``fakeregfile_128x64`` (1R1W, bit mask)
     - corner-turn banks
     - 8
     -
     - 32
     - 8.36 x 33.6
     - 1.1
   * - ``fakeram7_64x256`` (1RW)
     - horizontal and vertical kernels, one word per channel
     - 2
     -
     - 8
     - 33.25 x 46.8
     - 1.9
   * - ``fakeram_256x128`` (1RW)
     - reorder banks
     -
     - 4
     - 4
     - 16.72 x 84.0
     - 2.3

Sizes are from the kit's LEF views. A kernel word holds taps 0 to 30 in bytes
0 to 30, and byte 31 is reserved. The kit ships these memories with
typical-corner Liberty only (218 ps clock-to-output, 50 ps setup and hold) and
with no usable simulation models. The project writes a model of each, names it
under ``[[macro]]`` in the sign-off configurations, and marks every figure
that rests on these views as an estimate. The fakeregfile has no GDS, so the
flow allows an empty cell for it. Every macro has its signal pins on one edge,
on M4.

Clocks, resets and modes
------------------------

``core_clk`` is a third of the LPDDR5X-8533 write clock, so the DMA stays on
a fixed ratio to memory: 4266.5 MHz / 3 = 1422.2 MHz, or 703.1 ps, signed off
at 703 ps. In the 1.47 GHz bin it is a third of the LPDDR5X-8800 write clock,
4400 MHz / 3 = 1466.7 MHz (681.8 ps), signed off at 680 ps (1470.6 MHz), which
covers both figures. ``fab_clk`` runs at 1.0 GHz in both bins and is
asynchronous to ``core_clk``.
Everything runs on ``core_clk`` except the port register slices and the
fabric side of the two FIFOs. The FIFOs and the reset synchronizers are the
only crossings.

A reset of either domain resets the whole engine. Both FIFOs are flushed, the
layer in progress ends, and every kernel is marked as not loaded, although the
memories keep their contents. A layer after any reset therefore needs its
kernel beats again.

The two resets close the ports in different ways:

- ``fab_rst_n`` clears the ``port_gate`` flag asynchronously, so
  ``s_axis_tready`` and ``m_axis_tvalid`` fall at once. This is safe because
  the same reset clears the fabric side of the interface.
- ``core_rst_n`` alone is first carried into the ``fab_clk`` domain, and the
  ingress port is closed on a ``fab_clk`` edge. Only then is the core logic
  reset. An egress beat already offered stays offered, unchanged, until it is
  taken, because AXI4-Stream does not allow a valid beat to be withdrawn.

The ports reopen only after both domains are out of reset and the FIFO
handshake is done. The minimum reset length of 16 ns, and the cycle bounds
for closing and reopening, are given in the interface specification, section
Resets.

Every register is reset synchronously except inside the reset synchronizers,
because the kit's scan flip-flops have no asynchronous reset. The
synchronizers stay out of the scan chains, and ``test_mode`` bypasses their
two flip-flops. The core logic is still reset through the handshake of
``port_gate``, whose synchronizers have no reset and are also outside the
chains, so a reset through the ports needs both clocks running in test mode
too. ``test_mode`` also holds the enable of every memory off (band-row,
kernel, corner-turn and reorder memories), so the memories' outputs are
unknown to pattern generation and results are not valid in test mode.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Prefix
     - Interface
   * - top
     - ``s_axis_``
     - ingress AXI4-Stream on ``fab_clk``: ``tdata[255:0]``, ``tvalid``,
       ``tready``, ``tlast``, ``tuser[10:0]`` (beat kind, kernel select,
       kernel channel)
   * - top
     - ``m_axis_``
     - egress AXI4-Stream on ``fab_clk``: ``tdata[255:0]``, ``tvalid``,
       ``tready``, ``tlast``, ``tuser[1:0]`` (first beat, error)
   * - both
     - ``scan_``
     - ``scan_en``, ``scan_in[N-1:0]``, ``scan_out[N-1:0]``, with
       ``test_mode`` (N = 38 at the top, 8 at the slice)
   * - slice
     - ``in_``
     - from the distributor: ``in_valid``, ``in_ready``, ``in_kind[1:0]``,
       ``in_data[63:0]``
   * - slice
     - ``out_``
     - to the reorder bank: ``out_valid``, ``out_ready``, ``out_last``,
       ``out_data[8*LANES-1:0]``
   * - slice
     - ``st_``
     - ``st_idle`` (previous layer drained)

The top has 613 signal pins, all on the south edge (270 ingress, 261 egress,
4 clocks and resets, 78 test), about one for every 0.9 um of the 540 um edge.
The slice has 124 signal pins on one long edge of 250 um.

Timing budgets
--------------

Stage budget
~~~~~~~~~~~~

Timing is signed off at SS (0.63 V, 100 C) with a 5% derate (OCV) and 21 ps of
setup uncertainty on ``core_clk``. A register-to-register stage has:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Term
     - ps
   * - period
     - 703
   * - setup uncertainty
     - -21
   * - 5% late derate on the remaining 682 ps (682 x 0.05 / 1.05)
     - -32
   * - flip-flop clock-to-output and setup at SS
     - about -80
   * - logic and wire
     - about 570

This is about 12 to 15 gate levels, so multipliers, adder trees, wide shifts
and the 45-bit requantization product are split over pipeline stages.

Memory reads and hold
~~~~~~~~~~~~~~~~~~~~~

The memories' 218 ps clock-to-output is a typical-corner figure. The
constraints give the memories twice the cells' derate (10%) because no slow
view exists, so a read counts as about 240 ps. That leaves about
682 - 240 - 20 (setup) = 420 ps to the first register. The typical view
understates a read at SS, so most of this is kept as margin, and a memory
output passes through at most the read crossbar before its first register.
The whole budget is an estimate.

Every memory input needs about 58 ps of hold at every corner (50 ps in the
typical view and 8 ps of hold uncertainty), also an estimate. A slice has
1,998 macro input pins (300 on the band-row memories, 1,168 on the corner-turn
banks and 530 on the kernel memories), and several hold buffers are expected
on each. They are counted in the 72,000-cell estimate of the slice.

Port budgets
~~~~~~~~~~~~

The fabric ports are timed at ``fab_clk`` (1000 ps, 30 ps setup uncertainty),
from the mean clock arrival at the port registers, with a ``BUFx2_ASAP7_75t_R``
driver and a 4 fF load. The fabric's share is locked, and the remainder is
left inside ``dwe_top``:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Fabric's share (ps)
     - Left inside, less uncertainty (ps)
   * - ``s_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``
     - in
     - 500
     - 470
   * - ``s_axis_tready``
     - out
     - 450
     - 520
   * - ``m_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``
     - out
     - 450
     - 520
   * - ``m_axis_tready``
     - in
     - 500
     - 470

In ``shift`` mode the outside share of every port is half the 10 ns period.

Every slice port is registered inside the slice, and the top drives or
captures it with a register next to the slice edge. The outside share of a
slice port is therefore the clock-to-output or setup of that register and a
few micrometres of wire. The slice's constraints allow 140 ps outside for
every port, which leaves 703 - 21 - 140 = 542 ps inside.

Crossings
~~~~~~~~~

The Gray-coded FIFO pointers and the reset paths between the domains are
bounded at 0.6 ns (``max_delay_ns``, locked). The bound keeps the spread
between the bits of a pointer below one period of either clock, so the
synchronized pointer is always a value that the sender held. The shortest
period is 680 ps in the 1.47 GHz bin, and the bound leaves 80 ps there (103 ps
at 703 ps) for clock skew.

Critical paths
~~~~~~~~~~~~~~

The three known timing risks are handled as follows:

- The stall loop starts from registered bank indices, and the stall reaches
  the horizontal-pass registers through one clock gate per lane and stage, so
  its fanout is tens of gates rather than every flip-flop.
- The transpose read is registered right after the read crossbar, next to the
  corner-turn banks.
- The 256-bit fabric buses reach the spine through the corridor between the
  lower slices and on M7 over them, and only M5 and above cross the keep-out.

Floorplan
---------

Every macro and every slice stands R0, MX, MY or R180, never R90, because all
fins of this FinFET process run one way.

Slice
~~~~~

The slice is a rectangle with its pins on the long edge that faces the spine.
Its data flow runs along its length: input pins, band-row memories and the
horizontal kernel memory, horizontal lanes, corner-turn banks with the
arbiter between them, vertical lanes, vertical kernel memory and output pins.
The macros stand R0 or MY along the long edge away from the pins. The kernel
memories sit at the two short ends with their pin edges facing inward. The
band-row and corner-turn macros stand in back-to-back pairs with a pin channel
of about 7 um between pairs.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Width along the edge (um)
     - Area (um2)
   * - ``fakeram_256x64``, 16.72 x 42.0
     - 4
     - 66.9
     - 2,809
   * - ``fakeregfile_128x64``, 8.36 x 33.6
     - 8
     - 66.9
     - 2,247
   * - ``fakeram7_64x256``, 33.25 x 46.8
     - 2
     - 66.5
     - 3,112
   * - pin channels between the kernel memories and the six pairs
     - 7
     - 49
     -
   * - total
     -
     - 249.3
     - 8,168

The standard cells are estimated at 72,000, scan flip-flops and hold buffers
included, in about 10,200 um2. At 63% utilization the core needs
(8,168 + 10,200) / 0.63 = 29,160 um2. With the macro row setting the length
at about 250 um, the outline is about 250 x 118 um (29,500 um2, 62.3%). The
tallest macro (46.8 um) leaves about 71 um of rows on the pin side. This
outline is an estimate from the plan. The synthesized slice came out at
103,336 cells, so the placed outline is 297.0 x 137.43 um at 63% (layout
notes, run s07).

Top
~~~

The top outline is 3:2 with every pin on the south edge. From south to north
it holds the port strip, a row of two slices, the spine and a second row of
two slices. Each slice's pin edge faces the spine, and its input pins lie at
the end nearest the die's vertical centre line, so its output pins lie at the
outer end.

.. list-table::
   :header-rows: 1

   * - Region
     - y (um)
     - Contents
   * - port strip
     - 0 to 20
     - port buffers, ``fab_port_in``, ``fab_port_out``
   * - lower slice row
     - 20 to 138
     - ``u_slice2`` (MX), ``u_slice3`` (R180)
   * - spine
     - 138 to 238
     - FIFOs, ``cfg_decoder`` and ``channel_distributor`` at the centre,
       reorder banks at the ends, keep-out
   * - upper slice row
     - 238 to 356
     - ``u_slice0`` (R0), ``u_slice1`` (MY)
   * - margin
     - 356 to 360
     -

The reorder banks stand R0, MX, MY or R180, two side by side at each end of
the spine, each under the slice whose output pins feed it (``u_slice0`` and
``u_slice2`` at the west end, ``u_slice1`` and ``u_slice3`` at the east end).
Standing upright, a bank is 84 um tall. A row of about 8 um on each side of
the banks holds the capture registers of the slice outputs above and below,
so the spine is 84 + 2 x 8 = 100 um high. In this orientation the banks' M4
supply stripes keep their horizontal direction, so the vertical straps of the
top grid cross them and are joined to them by vias.

The height is then 20 + 118 + 100 + 118 = 356 um, rounded to 360 um, and the
3:2 ratio gives a width of 540 um. Two slices and the corridor between them
take 2 x 250 + 12 = 512 um, which leaves 14 um on each side. The slices stand
at x = 14 to 264 and 276 to 526, and the corridor of 12 um at x = 264 to 276
carries the fabric buses from the port strip to the spine. The outline of
about 540 x 360 um is an estimate that follows the slice outline. With the
placed slice the top is 610.2 x 406.89 um, with a 107 um spine and an
11.88 um corridor (layout notes).

The thermal monitor's keep-out is 25 x 25 um, centred at 40% of the width and
55% of the height:

- centre x = 0.40 x 540 = 216 um, y = 0.55 x 360 = 198 um
- extent x = 203.5 to 228.5 um, y = 185.5 to 210.5 um

It lies inside the spine (138 to 238 um), 47.5 um above its south edge and
27.5 um below its north edge, and west of the corridor. It is free of cells
and of M1 to M4. M5 and the layers above may cross it. The keep-out position
is held by ``make check-floorplan``.

Power
-----

The slice routes signals on M1 to M6. Its grid has M1 and M2 rails with M5
and M6 straps, and its supply pins lie on its M6 straps where the top's M7
straps cross them. The top routes signals
on M1 to M7. Its M8 and M9 mesh is fed at the bump sites and joined to the
slices' M6 straps by M7 straps at a fixed pitch. That pitch is symmetric
about each slice's centre lines, so the crossings fall at the same places on
a slice that stands R0, MX, MY or R180.

The static drop is limited to 3% of the supply on each rail, divided as 1% in
the slice and 2% at the top (7 mV and 14 mV at 0.7 V). The two levels are
analysed as follows:

- The slice's sign-off feeds its supplies only at the points where the top's
  M7 straps cross its M6 straps (``power.sources``), so its 1% includes the
  drop along its own M6 straps.
- The top's analysis must load each slice with its full workload power at its
  M6-M7 crossings, so that the top's 2% includes the slices' current. The
  locked limits of the top list no slice power, so this stays an open item of
  the top's sign-off until a check of the project covers it.

The macro powers are estimates of the requirements: 18.2 mW of macros per
slice (4 x 1.4 + 8 x 1.1 + 2 x 1.9) and 9.2 mW of reorder banks at the top,
82 mW in all. The cells' power will come from the workload run on the final
netlists. Neither IR-drop run has been made yet.

Test
----

Both levels have full scan and clock gating.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - Ports of ``dwe_top``
   * - 0 to 31
     - ``core_clk``
     - chain ``c`` of ``u_slice<s>`` is chain ``8s + c``
     - ``scan_in[31:0]``, ``scan_out[31:0]``
   * - 32 to 35
     - ``core_clk``
     - the top's own
     - ``scan_in[35:32]``, ``scan_out[35:32]``
   * - 36 and 37
     - ``fab_clk``
     - the top's own
     - ``scan_in[37:36]``, ``scan_out[37:36]``

Each slice has eight chains of about equal length, and each has its own pair
of top ports. The clock gates are ICG cells behind ``clock_gate`` with their
test enable on ``scan_en``. In ``shift`` mode ``scan_en`` and ``test_mode``
are held at 1 by case analysis, and both clocks run at 10 ns. The reset
synchronizers are not in the chains.

Sign-off
--------

``signoff`` is configured for ``dwe_slice`` and ``dwe_top``. The locked limits
hold the figures below. No target is relaxed, and every timing exception has a
written reason.

.. list-table::
   :header-rows: 1

   * - Limit
     - ``dwe_slice``
     - ``dwe_top``
   * - ``core_clk`` period (func, shift)
     - 0.703, 10 ns
     - 0.703, 10 ns
   * - ``fab_clk`` period (func, shift)
     -
     - 1.0, 10 ns
   * - uncertainty, hold and setup
     - 8, 21 ps
     - 8, 21 ps (``core_clk``), 8, 30 ps (``fab_clk``)
   * - crossing bound
     -
     - 0.6 ns
   * - cell ceiling
     - 144,000
     - 60,000
   * - static IR drop
     - 1.0%
     - 2.0%
   * - top routing layer, supply layer
     - M6, M6
     - M7, M9
   * - macro power
     - 1.4, 1.1, 1.9 mW
     - 2.3 mW
   * - throughput goals
     -
     - 15.2 and 3.8 channel-pixels a cycle

The cell ceilings are twice each level's estimate (72,000 and 30,000), because
synthesis settings alone move the count by half. A full sign-off run fits the
project's machine up to about 110,000 synthesized cells in one level, so a
slice above that count lowers ``LANES``.

The project's own scripts measure the rest: utilization, channels between
slices, keep-out, pin edges, macro orientation and routing layers
(``make check-floorplan``, in CI on the placed design), SLVT share (at most
28% of the cells of each level), clock skew and insertion delay, flat timing
across the hierarchy, scan shift through every chain, and a four-state
simulation with no unknown control output after reset.

Late change
-----------

After netlist freeze the 1.47 GHz bin is closed by a scripted timing ECO on the
routed slice and top. It pairs with LPDDR5X-8800 (4400 MHz / 3 = 1466.7 MHz,
681.8 ps) and is signed off at 680 ps, which covers both the nominal 1.47 GHz
and the memory ratio. RTL, floorplan, pins, macros and power grid stay frozen.

.. list-table::
   :header-rows: 1

   * - Figure
     - 703 ps
     - 680 ps
   * - logic and wire per stage (estimate)
     - 570 ps
     - 548 ps
   * - crossing bound margin
     - 103 ps
     - 80 ps
   * - ingress load at K = 8, S = 40
     - 0.85 G beats/s
     - 0.88 G beats/s
   * - reorder bank reads at full fabric rate
     - 0.70 a cycle
     - 0.68 a cycle

Each ECO round touches at most 4% of the level's standard cells (about 2,900
in a slice and 1,200 at the top, from the cell estimates) under the same SLVT
cap. The ECO has its own sign-off configuration with the same limits, the
680 ps clock held by a goal of its own on the clock's period (the locked
limits allow 703 ps), a goal on the touched cells and a ``[frozen]`` table
that keeps the logic, ports, pins, pin order, outline, clock tree and
placement, with only the cells that the round resized or removed excepted,
and at the top the layers that carry the grid alone. A run that leaves the
ECO's constraints at 703 ps must fail that sign-off. A start cell that the
round did not resize keeps its site, and every supply shape stays as it was.
