s14: first whole sign-off of the slice
======================================

``signoff run signoff/dwe_slice.toml -j 6 --record`` ran on the routed slice
of run s13 (RTL of commit 0f798a0) in 52 minutes. The verdict is SIGNOFF
FAIL: 25 checks passed, ``mutants`` could not run and ``ir`` failed.
``signoff/reports/dwe_slice.summary.txt`` holds the verdict lines and notes
of the run, taken from its log with the build path shortened, and
``runs/signoff.csv`` its recorded figures.

================= ============================================================
Check             Result
================= ============================================================
slack             setup +16.1 ps (func, SS), hold +16.7 ps at SS, +8.0 ps over
                  all corners and modes
clocks            21,556 clock pins, slew at most 26.5 ps at TT, port skew
                  16 ps at SS
coverage          lines 100% (815), branches 99.4% (352 of 354)
bench, gatesim    every run passes on the RTL, on the synthesized netlist and
                  on the final netlist from random starts
equiv, rtl        final netlist equal to the synthesized one and to the RTL;
                  1,541 of 66,660 compare points of the multipliers rest on
                  random cycles
drc, lvs, routing no marker beyond the 11 rules that stock blocks break
power             185.9 mW on the workload run
ir                VDD 1.93%, VSS 2.09% against 1%
mutants           cannot run: the workload run fails on the RTL as Yosys
                  reads it
================= ============================================================

IR drop
-------

The worst VDD point is at corner-turn bank 3 and the worst VSS point at a
clock leaf buffer, both in the middle of the slice, with the supplies fed
over the 13 M6 pin shapes. The M5 and M6 straps of the slice grid are too
sparse for the 186 mW of the workload. Note that the specification asks for
the slice to be fed only at the top's M7 crossing points, which will raise
the figure further. The grid must be made denser in the slice before the
next run, and the run repeated with ``power.sources`` at the crossing points.

Mutants
-------

The mutant check emits the RTL as Yosys reads it and first runs the bench on
it with no mutant switched on. Its workload run returned wrong bytes for
lanes 2 to 4. The cause is a write to a variable-offset part-select in
``slice_ingress`` (``word[16*beat[1:0] +: 16] = pair``), which comes out of
Yosys as a select with a negative base, and the simulator then reads it as
wholly out of range. Synthesis read it correctly, as the passing gate-level
runs show. The statement is replaced by a case on the offset.
