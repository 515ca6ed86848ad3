Bench: surviving mutants
========================

The mutant checks of the landing build (commit 7a3e22a) left 10 survivors at
the slice and 3 at the top. The bench of commit 2242f73 adds four layers to
``+test=strips`` (250 and 509 pixels wide at S = 256, so strips wider than 128
pixels and rows of over 64 beats, and 16-row bands under K = 31 and K = 27)
and makes ``+test=workload`` fail below 95% of the lanes' peak rate. The
twelve runs take 14 s together. Sign-off's ``--only design,bench,mutants``
with 4 jobs then caught:

====== ========================= ============================
Level  all (bar 26 of 30)        control (bar 14 of 20)
====== ========================= ============================
slice  29 of 30                  14 of 20
top    29 of 30                  20 of 20
====== ========================= ============================

Killed by the new tests: slice 2 (``strip_walker`` x0 bit 7) and 5
(``slice_ingress`` beat bit 6) by the wide strips, slice 28 (``turn_arbiter``
collision compare) and top 91 (``turn_arbiter`` claim) by the rate goal (K = 8
fell to 11.6 and 8.6), top 29 (``vpass_lane`` shadow write enable of entry 42)
by the 16-row band under K = 31.

Surviving in that run, with the reason found by reading the RTL:

====== ============================================== ===========================================================
Number Change                                         Reason
====== ============================================== ===========================================================
s8     ``slice_egress`` ``out_last`` stuck at 1       caught since the top checks ``out_last`` (see `The slice's
                                                      band end`_)
s91    ``turn_reader`` ``chunk == 0`` stuck at 1      every later chunk reloads the same band end
s94    ``turn_arbiter`` grant without ``!test_mode``  differs only with ``test_mode`` at 1 or a same-word access,
                                                      which functional use never has
s97    ``slice_egress`` reset value of                never read before the first load rewrites it
       ``out_layer_end``
s99    ``hpass_lane`` ``!head_shadow`` stuck at 1     the queue head is never a shadow chunk when it matters
s107   ``slice_ingress`` ``layer_wait`` after a       only for pixel words with no layer in progress, which the
       second descriptor word                         top's decoder never sends
s109   ``vpass_lane`` lane 3 ``op_valid`` stuck at 1  the accumulator is cleared by each output's first phase
t19    ``dwe_top`` ``idle_seen[3]`` stuck at 1        the reorder buffer's layer end comes after slice 3 is idle
====== ============================================== ===========================================================

Coverage of the top's RTL with this bench: 99.57% of lines and 98.82% of
branches. The landing check of commit dbeeb23 ran the same checks at both
levels and passed.

The slice's band end
--------------------

The reorder buffer now compares every slice word's ``out_last`` with its own
count of the band and sets the layer's error flag on a difference (interface
specification, section Errors). The twelve runs pass on that RTL. Sign-off's
``--only bench,mutants`` at the slice and ``--only design,bench,mutants,coverage``
at the top, with 4 jobs each on the RTL of this change, then gave:

====== ============== ============== ==========================================
Level  all            control        Survivors
====== ============== ============== ==========================================
slice  30 of 30       14 of 20       s91, s94, s97, s99, s107, s109
top    29 of 30       20 of 20       t19
====== ============== ============== ==========================================

s8 is caught by ``+test=backtoback``, where the last beat of a layer carries
``m_axis_tuser = 2`` and the model gives 0. No mutant of either draw fell in
the new compare or flag. A mutant that held them at 0 would survive, because a
fault-free slice never sends a wrong ``out_last``. Coverage of the top's RTL
is unchanged at 99.57% of lines (1398 of 1404) and 98.82% of branches (587 of
594).

Two faults planted in a copy of ``slice_egress``, outside the sign-off, check
the flag's timing and its clearing. With ``out_last`` at 0 on the last word of
every layer, ``+test=workload``, ``+test=backtoback`` and ``+test=strips``
fail on the error flag of each layer's last beat, so the flag is set in time
for that beat. With ``out_last`` wrong on the first layer only,
``+test=backtoback`` fails on that layer alone and the later layers end with
the flag at 0.

The interface specification holds ``test_mode`` at 0 in functional use and
defines no traffic with it at 1, so no test drives layers in test mode, and
s94 keeps its reason. The slice's whole sign-off s25 drew the same mutants
and gave the same figures (30 of 30, 14 of 20, the same six survivors).
