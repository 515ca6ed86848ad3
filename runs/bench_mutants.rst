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

Still surviving, with the reason found by reading the RTL:

====== ============================================== ==========================================================
Number Change                                         Reason
====== ============================================== ==========================================================
s8     ``slice_egress`` ``out_last`` stuck at 1        the top never reads the slice's ``out_last``; the bench may
                                                      not reach inside the design, so no port shows it
s91    ``turn_reader`` ``chunk == 0`` stuck at 1       every later chunk reloads the same band end
s94    ``turn_arbiter`` grant without ``!test_mode``   differs only with ``test_mode`` at 1 or a same-word access,
                                                      which functional use never has
s97    ``slice_egress`` reset value of ``out_layer_end`` never read before the first load rewrites it
s99    ``hpass_lane`` ``!head_shadow`` stuck at 1      the queue head is never a shadow chunk when it matters
s107   ``slice_ingress`` ``layer_wait`` after a         only for pixel words with no layer in progress, which the
       second descriptor word                         top's decoder never sends
s109   ``vpass_lane`` lane 3 ``op_valid`` stuck at 1   the accumulator is cleared by each output's first phase
t19    ``dwe_top`` ``idle_seen[3]`` stuck at 1         the reorder buffer's layer end comes after slice 3 is idle
====== ============================================== ==========================================================

Coverage of the top's RTL with this bench: 99.57% of lines and 98.82% of
branches. The landing check of commit dbeeb23 ran the same checks at both
levels and passed.
