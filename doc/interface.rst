Interface specification
=======================

Giluwe-DWE computes depthwise convolution layers for the NPU. Each channel of
an INT8 image is filtered by a horizontal 1xK kernel and then by a vertical
Kx1 kernel, for any K from 3 to 31, and the result is requantized to INT8.
The engine sees the fabric through one AXI4-Stream ingress port and one
AXI4-Stream egress port on ``fab_clk``. It computes on ``core_clk``. This
document specifies everything that can be observed at the ports of
``dwe_top`` and at the ports of the hardened ``dwe_slice``, in enough detail
to write a bit-exact reference model and a self-checking testbench.

Ports of dwe_top
----------------

=================== ===== ========= =============================================
Port                Dir   Width     Description
=================== ===== ========= =============================================
``core_clk``        in    1         main clock, 703 ps
``core_rst_n``      in    1         core reset, active low, asserted asynchronously
``fab_clk``         in    1         fabric clock, 1000 ps, asynchronous to core_clk
``fab_rst_n``       in    1         fabric reset, active low, asserted asynchronously
``s_axis_tdata``    in    256       ingress data
``s_axis_tvalid``   in    1         ingress valid
``s_axis_tready``   out   1         ingress ready
``s_axis_tlast``    in    1         marks the last pixel beat of a layer
``s_axis_tuser``    in    11        beat kind and kernel address
``m_axis_tdata``    out   256       egress data
``m_axis_tvalid``   out   1         egress valid
``m_axis_tready``   in    1         egress ready
``m_axis_tlast``    out   1         marks the last beat of a layer or an error beat
``m_axis_tuser``    out   2         first-beat and error flags
``scan_en``         in    1         scan shift enable
``test_mode``       in    1         test mode, bypasses the reset synchronizers' flip-flops and disables every memory
``scan_in``         in    38        scan chain inputs
``scan_out``        out   38        scan chain outputs
=================== ===== ========= =============================================

All AXI4-Stream ports are synchronous to ``fab_clk``. A transfer takes place
at a rising edge of ``fab_clk`` at which both ``tvalid`` and ``tready`` are
1. Once ``m_axis_tvalid`` is 1 it stays 1, with ``m_axis_tdata``,
``m_axis_tlast`` and ``m_axis_tuser`` unchanged, until the transfer takes
place. The only exception is ``fab_rst_n``, which clears ``m_axis_tvalid`` at
once.

Scan chains 0 to 31 run through the slices (chain ``8s + c`` is chain ``c``
of ``u_slice<s>``). Chains 32 to 35 hold the top's ``core_clk`` flip-flops and
chains 36 and 37 its ``fab_clk`` flip-flops. In functional use ``scan_en`` and
``test_mode`` are held at 0. With ``test_mode`` at 1 only the two flip-flops
of each reset synchronizer are bypassed. The core logic is still reset
through the handshake between the domains, so a reset through the ports needs
both clocks running in test mode too. The enable of every memory is held off
as well, so the memories' outputs are unknown to pattern generation and
results are not valid in test mode.

Ingress beats
-------------

``s_axis_tuser`` gives the kind of each beat.

======== ======================= ==================================================
Bits     Field                   Meaning
======== ======================= ==================================================
[1:0]    kind                    0 pixel, 1 layer descriptor, 2 kernel, 3 reserved
[2]      kernel select           kernel beats only: 0 horizontal, 1 vertical
[10:3]   kernel channel          kernel beats only: channel 0 to 255
======== ======================= ==================================================

Bits [10:2] are ignored on pixel and descriptor beats.

Layer descriptor
~~~~~~~~~~~~~~~~

All fields are unsigned unless marked signed. Bits of ``s_axis_tdata`` that
the table does not list are ignored.

========== ============ =========================================== ===================
Bits       Field        Meaning                                     Accepted values
========== ============ =========================================== ===================
[15:0]     ``W``        image width in pixels                       1 to 2048
[31:16]    ``H``        image height in pixels                      1 to 2048
[39:32]    ``K``        kernel length                               3 to 31
[47:40]    ``B``        band height in output rows                  1 to 16
[63:48]    ``S``        largest strip width in pixels               even, 2 to 256,
                                                                    with ``S x R <= 1024``
[71:64]    ``G``        channel groups of 16 channels               1 to 16
[79:72]    ``HSHIFT``   horizontal rounding shift                   0 to 15
[87:80]    ``VSHIFT``   vertical rounding shift                     0 to 47
[95:88]    ``OUT_ZP``   output zero point, signed                   any
[103:96]   ``IN_ZP``    input zero point, signed                    any
[127:112]  ``VMULT``    requantization multiplier                   any
========== ============ =========================================== ===================

``R = 4 x ceil((2B + K - 1) / 4)`` is the number of rows in a lane's
corner-turn ring. A descriptor outside these ranges is rejected (see
`Errors`_). The layer has ``C = 16G`` channels.

Kernel beat
~~~~~~~~~~~

A kernel beat loads the horizontal or the vertical kernel of one channel.
Byte ``t`` of ``s_axis_tdata`` (bits ``8t+7`` to ``8t``) is tap ``t``, a
signed INT8 value, for ``t`` from 0 to 30. Byte 31 is ignored, and so are
taps ``K`` to 30 of a layer with a shorter kernel. A kernel stays loaded
across layers until it is overwritten or the engine is reset. A channel whose
horizontal or vertical kernel has not been loaded since the last reset uses
all-zero taps for that pass.

Kernel beats are accepted between an accepted descriptor and the first pixel
beat of its layer. Other kernel beats are discarded.

Pixel beats
~~~~~~~~~~~

A pixel beat holds two pixels of one 16-channel group. Bytes 0 to 15 are the
first pixel and bytes 16 to 31 the second. Byte ``i`` of a pixel is channel
``16g + i`` of group ``g``, a signed INT8 value.

Geometry and order
------------------

Strips
~~~~~~

The image is cut into ``n = ceil(W / S)`` vertical strips. With
``P = ceil(W / 2)`` column pairs, ``q = floor(P / n)`` and ``m = P mod n``,
strip ``j`` holds ``q + 1`` pairs for ``j < m`` and ``q`` pairs otherwise.
Strip ``j`` starts at column ``x0(j) = 2 (j q + min(j, m))`` and is
``w(j) = min(2 x pairs, W - x0(j))`` columns wide, so only the last strip of
an image of odd width has an odd width. No strip is wider than ``S``.

Padding
~~~~~~~

Output size equals input size. The kernel reaches ``a = floor((K - 1) / 2)``
pixels to the left and above, and ``K - 1 - a`` pixels to the right and
below. Odd K is therefore centred, and even K reaches one pixel further to the
right and below. Padding stands for real zero, so it is applied after the
input zero point is removed (see `Arithmetic`_).

Ingress order
~~~~~~~~~~~~~

The DMA sends a layer as one descriptor beat, then any number of kernel
beats, then the pixel beats. The pixel beats come in this order, outermost
loop first:

#. channel group ``g`` from 0 to ``G - 1``
#. strip ``j`` from 0 to ``n - 1``
#. image row ``y`` from 0 to ``H - 1``
#. the row's input columns from ``xa(j) = max(0, x0(j) - a)`` to
   ``xb(j) = min(W, x0(j) + w(j) + K - 1 - a) - 1``, two pixels a beat

A strip row of ``L(j) = xb(j) - xa(j) + 1`` pixels takes ``ceil(L(j) / 2)``
beats. Each row starts on a new beat, and when ``L(j)`` is odd the second
pixel of the row's last beat is ignored. ``s_axis_tlast`` is 1 on the last
pixel beat of the layer and 0 on every other beat. Each strip is computed from
the pixel beats sent for it.

Egress order
~~~~~~~~~~~~

Bands are ``B`` output rows high, except that the last band holds the
remaining ``H - (ceil(H / B) - 1) B`` rows. Each egress beat holds two
horizontally adjacent output pixels of one group, laid out like a pixel beat.
The beats come in this order, outermost loop first:

#. channel group ``g`` from 0 to ``G - 1``
#. strip ``j`` from 0 to ``n - 1``
#. band from top to bottom
#. output row within the band, from top to bottom
#. column pair, output columns ``x0(j) + 2p`` and ``x0(j) + 2p + 1`` for
   ``p`` from 0 to ``ceil(w(j) / 2) - 1``

When ``w(j)`` is odd, bytes 16 to 31 of the row's last beat are 0.

``m_axis_tuser[0]`` is 1 on the first beat of each layer and of each error
beat, and 0 otherwise. ``m_axis_tlast`` is 1 on the last beat of each layer.
``m_axis_tuser[1]`` on that beat is the layer's error flag (see `Errors`_), and
0 on every other beat of a layer.

Arithmetic
----------

Let ``p(x, y)`` be the input pixel of one channel, ``kh[t]`` and ``kv[t]``
its horizontal and vertical taps, and ``rs(v, s)`` the rounding shift
``floor((v + 2^(s-1)) / 2^s)`` for ``s > 0`` and ``v`` for ``s = 0`` (an
arithmetic shift, rounding half upward). ``sat(v, b)`` clamps ``v`` to the
signed range of ``b`` bits.

Horizontal pass, for ``0 <= x < W`` and ``0 <= y < H``::

    d(x, y)   = p(x, y) - IN_ZP           inside the image, a nine-bit value
    d(x, y)   = 0                         outside it
    hsum(x,y) = sum over t < K of kh[t] * d(x - a + t, y)
    h(x, y)   = sat(rs(hsum(x, y), HSHIFT), 16)

Vertical pass and requantization::

    h(x, y)   = 0                         for y outside 0 to H - 1
    vsum(x,y) = sum over t < K of kv[t] * h(x, y - a + t)
    o(x, y)   = sat(rs(vsum(x, y) * VMULT, VSHIFT) + OUT_ZP, 8)

``hsum`` fits 22 bits and ``vsum`` 29 bits. The product ``vsum x VMULT``
fits 45 bits, with ``VMULT`` taken as unsigned. The horizontal result is
saturated before the vertical pass uses it, so strip edges never change a
result.

Layer sequence
--------------

A descriptor, with the kernel beats behind it, waits at the ingress until the
previous layer has left the slices and the reorder buffer. The descriptor is
then checked, so the answer to a rejected descriptor follows the previous
layer's output. Kernel and pixel beats that arrive while
no accepted layer is waiting for them are discarded. This covers the beats of a
layer whose descriptor was rejected, and the beats left over from a layer that
a reset ended.

A layer is complete when its last pixel beat has been taken. Beats that arrive
after that and before the next descriptor are discarded without effect on the
layer's error flag.

Errors
------

=================================================== ====================================================
Case                                                Outcome
=================================================== ====================================================
descriptor outside the accepted values              one error beat, then discard until the next descriptor
beat of kind 3                                      discarded
kernel beat after the layer's first pixel beat      discarded
descriptor before the layer's last pixel beat       discarded unchecked, with no error beat
pixel beat whose ``s_axis_tlast`` is wrong          used as a pixel beat
slice word whose ``out_last`` is wrong              placed by the reorder buffer's own count
``s_axis_tlast`` on a beat other than a pixel beat  ignored
=================================================== ====================================================

Every case but the first and the last sets the error flag of the layer in
progress. A layer is in progress from its accepted descriptor up to its last
pixel beat. A slice word with a wrong ``out_last`` counts for the layer whose output it
carries. The flag is returned in ``m_axis_tuser[1]`` on the layer's last beat.

The reorder buffer derives each band's rows and columns from the descriptor.
A slice's ``out_last`` is wrong when it differs from that count, 1 on a word
other than the band's last in that slice or 0 on the last one. Only a fault in
a slice can cause it.

An error beat answers a rejected descriptor after the previous layer's output.
It has ``m_axis_tlast = 1`` and ``m_axis_tuser = 3``, and its data is the
reason below in bits [6:0], with every other bit 0. Several bits can be set.

===== ====================================================
Bit   Reason
===== ====================================================
0     ``W`` outside 1 to 2048
1     ``H`` outside 1 to 2048
2     ``K`` outside 3 to 31
3     ``B`` outside 1 to 16
4     ``S`` odd, outside 2 to 256, or ``S x R > 1024``
5     ``G`` outside 1 to 16
6     ``HSHIFT`` above 15 or ``VSHIFT`` above 47
===== ====================================================

Bit 4 is judged only when bits 2 and 3 are clear.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asserted asynchronously and released
synchronously inside the engine. A reset of either domain resets the whole
engine. The layer in progress ends, both crossing FIFOs are flushed, and every
kernel is marked as not loaded (the kernel memories keep their contents).

While a reset is in effect the ports are closed: ``s_axis_tready`` and
``m_axis_tvalid`` are 0, and no transfer takes place.

================================ ==========================================================
Event                            Port behaviour
================================ ==========================================================
``fab_rst_n`` falls              both ports close at once, without waiting for ``fab_clk``
``core_rst_n`` falls alone       ``s_axis_tready`` falls at a ``fab_clk`` edge within
                                 4 cycles of ``fab_clk``. Until that edge both ports work
                                 as before. An egress beat offered at that edge stays
                                 offered until it is taken, and ``m_axis_tvalid`` then
                                 stays 0. The core logic is reset only after the ingress
                                 port has closed.
both resets released             the ports reopen within 64 cycles of ``fab_clk`` after the
                                 later release
================================ ==========================================================

The fabric sees a closed port as back-pressure, and any AXI4-Stream handshake
stays legal. Only ``fab_rst_n`` changes the ports between ``fab_clk`` edges,
because it resets the fabric side as well.

Both resets must be asserted together at power-up, because the reset
handshake itself starts from an unknown state. Each reset must be held low for
at least 16 ns while both clocks run. This
covers the crossing of the reset request into the other domain (three edges
of the slower clock), the closing of the ports, the return of the
acknowledgement and two edges of ``core_clk`` with the core logic in reset.
The first egress beat after a reset is the first beat of a new layer, with
``m_axis_tuser[0] = 1``. A beat of an ended layer that was offered before the
reset can still be taken, as stated above.

Shared resources
----------------

Requests can meet on one resource in the cases below. None of them changes
a result.

=========================================== ==================================================
Resource                                    Outcome
=========================================== ==================================================
descriptor or kernel beat during a layer    see `Errors`_
descriptor during the previous layer's      held at the ingress until the previous layer
drain                                       has left the slices and the reorder buffer
corner-turn word read and written in one    never issued. A word is read only after every row
cycle                                       that the read needs has been written, and is not
                                            overwritten until the reads of its band are done
corner-turn bank claimed by two lanes       one lane writes, the others hold their horizontal
                                            pipeline for that cycle (rotating priority)
band-row memory written and read in one     the write goes first and the read waits a cycle
cycle
reorder bank written and read in one cycle  the write goes first and the read waits a cycle
kernel memory written during a layer        cannot happen, because kernel beats reach a slice
                                            only between a descriptor and its first pixel beat
reset during a transfer between the clocks  the transfer is lost with the rest of the layer
=========================================== ==================================================

Slice interface
---------------

``dwe_slice`` holds lanes ``l`` = 0 to ``LANES - 1``, with ``LANES`` from 2 to
4 (4 in ``dwe_top``). Lane ``l`` takes byte ``l`` of each half of a pixel word
and the kernels at memory address ``4g + l`` of each group ``g``. In slice
``s`` of ``dwe_top`` lane ``l`` computes channel ``16g + 4s + l``. Every input
is captured by a register inside the slice and every output comes from one,
with one exception: ``out_ready`` also steers the load of the output
register, so that a word leaves in the same cycle as it is taken. The top
drives ``out_ready`` from a register next to the slice.

================== ===== ========= ===============================================
Port               Dir   Width     Description
================== ===== ========= ===============================================
``core_clk``       in    1         clock
``rst_n``          in    1         reset, active low, synchronous to ``core_clk``, at least two cycles
``in_valid``       in    1         input word valid
``in_ready``       out   1         input word ready
``in_kind``        in    2         0 pixel, 1 descriptor, 2 kernel header, 3 kernel data
``in_data``        in    64        input word
``out_valid``      out   1         output word valid
``out_ready``      in    1         output word ready
``out_last``       out   1         last word of a band, checked by the top
``out_data``       out   8 x LANES one INT8 result of each lane, lane ``l`` in byte ``l``
``st_idle``        out   1         no layer in the slice, every output of the last one taken
``scan_en``        in    1         scan shift enable
``test_mode``      in    1         test mode, disables every memory of the slice
``scan_in``        in    8         scan chain inputs
``scan_out``       out   8         scan chain outputs
================== ===== ========= ===============================================

A word is transferred at a rising edge of ``core_clk`` at which valid and
ready are both 1. ``rst_n`` is registered like every other input, so the
slice's logic is reset from the second edge with ``rst_n`` low, and an input
word taken at either of the first two edges is lost.

Input words
~~~~~~~~~~~

========== ============================================================================
Kind       Content of ``in_data``
========== ============================================================================
pixel      ``[31:0]`` first pixel and ``[63:32]`` second pixel of a pixel beat, channels
           ``16g + 4s`` to ``16g + 4s + 3`` (lane ``l`` in byte ``l`` of each half)
descriptor two words, ``s_axis_tdata[63:0]`` and then ``s_axis_tdata[127:64]`` of an
           accepted descriptor
kernel     a header ``[5:0]`` kernel memory address ``4g + l`` and ``[6]`` select (0
header     horizontal, 1 vertical), then four data words ``s_axis_tdata[63:0]`` to
           ``s_axis_tdata[255:192]`` of the kernel beat
========== ============================================================================

The top sends a slice the two descriptor words of every accepted descriptor,
the kernel beats of the channels that the slice owns, and the slice's share of
every pixel beat of the layer. Bits of a header word that the table does not
list are 0. The slice does not check descriptors and drops pixel words that
arrive with no layer in progress. ``in_ready`` can stay low for about 50
cycles after a descriptor while the strip split is computed.

Output words
~~~~~~~~~~~~

For each group, strip and band, a slice sends one word for each output pixel of
the band, column by column (``x0(j)`` to ``x0(j) + w(j) - 1``) and from the top
row to the bottom row within a column. ``out_last`` marks the band's last word.
A layer with ``B = 1`` and K of 8, 16 or 24 runs in bands of two rows, and the
last band of a strip holds one row when H is odd.
The top compares it with its own count of the band and flags a difference in
the layer's error flag (see `Errors`_). ``out_valid``, ``out_last`` and
``out_data`` hold until the word is taken.
``st_idle`` is 1 after reset and falls within two cycles of the first
descriptor word. It rises again within two cycles after the last word of the
layer has been taken.
