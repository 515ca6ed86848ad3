s16 to s21 and t21 to t29: grids, supply pins and the sign-offs
===============================================================

The slice's first sign-off (s14) dropped 1.93% on VDD and 2.09% on VSS
against its 1% share, with the supplies fed along the whole M6 pins. The
specification feeds the slice only where the top's M7 pairs cross those
pins, which adds the drop along the M6 straps. Both grids were therefore
changed before the next sign-off, and the slice's configuration now reads
the crossing points as ``power.sources`` (``signoff/dwe_slice.sources.toml``,
525 points a supply).

Cause
-----

``make ir-estimate-slice`` solved the slice's grid on saved stages with the
layout tool's own solver (platform resistances, cell power from a flat
activity scaled to the 186 mW of s14, each memory's power on top). Its
figures for the old grid were about twice the sign-off's, so they serve only
to compare grids. The worst points were the corner-turn banks, whose 8.4 um
width met one or two M5 straps for about 9 mW each, and the clock buffers in
the channels between the banks, which only the channel's M5 straps feed.

============================================== =========== ===========
Grid, on the clock tree stage                  VDD (mV)    VSS (mV)
============================================== =========== ===========
old grid, fed along the pins                   29.0        28.9
old grid, fed at 28.08 um crossings            63.9        61.4
M6 5.4, memories 0.54, fed at 28.08 um         20.8        22.7
M6 5.4, memories 0.54, fed at 14.04 um         7.9         11.1
M5 2.7, M6 5.4, memories 0.54, at 14.04 um     7.8         7.5
============================================== =========== ===========

Fix
---

The slice has M5 pairs every 2.7 um (from 5.4), M6 pairs every 5.4 um (from
10.8) and M5 pairs every 0.54 um over the memories, joined to their M4
stripes and to M6. The top's M7 pairs stand every 14.04 um, a 22nd of the
slice pitch (from an 11th). The top's M9 pitch follows at 28.08 um.

Results
-------

========== ======== ======== ========= ========= ========== ===== ======= =======
Run        Placed   CTS SS   Final SS  Final FF  Overflow   DRC   Cells   SLVT
           setup    setup    setup     hold
========== ======== ======== ========= ========= ========== ===== ======= =======
s15        +16.2             +13.4     +8.2      0          0     114,666 8.9%
s16        +15.1    +3.6     +26.2     +8.5      0 (note)   0     114,159 17.0%
t20        -41.6             +1.3      -1.3      0          0     49,627  10.8%
t21        -29.0                                 not routed
t22        +21.4    +8.9     +32.0     +8.6      0          0     56,159  9.1%
========== ======== ======== ========= ========= ========== ===== ======= =======

The global route of s16 ended 26 tracks over the router's derated capacity
on 22 gcell edges, all with free tracks; the detailed route left no marker.
The repair at global route swapped more cells to SLVT than in s15 (17.0%,
under the 28% ceiling).

The top took a new netlist with the new slice views. In t21 it placed at
-29.0 ps, on the 150 ps bound from ``fab_rst_n`` to ``m_axis_tvalid`` and
``s_axis_tready``: the gate through which the reset closes each port stood
by the port registers, 80 um along the strip from the three pins, which sit
within 0.3 um of each other. After global placement those two gates are now
set beside their output buffers (``flow/dwe_top/global_place_post.tcl``),
and t22 placed at +21.4 ps. The top's hold margin is now 20 ps, and t22
ended at +8.6 ps of hold at FF, where t20 missed by 1.3 ps. The ingress
FIFO's read path, -41.6 ps in t20, was not among the failing paths of t21
or t22.

The own checks on s16 and t22 (``make own-checks``): scan shift first failed
on the slice, because a CKINVDCx20 of the repair stood on chain 3 and the
check's tracer did not pass it (fixed in ``scripts/scan_shift.py``; then all
8 and 38 chains shift); four-state reset passes; SLVT 17.0% and 9.1%; clock
slew at TT at most 48.9 ps in the slice and 56.1 ps at the top; flat timing met in both modes at SS
and FF (setup +26.2 ps, hold +8.5 ps).

Slice sign-off s17 and the M7 pitch
-----------------------------------

``signoff run signoff/dwe_slice.toml -j 6 --record`` on s16 (commit 8ceaff2)
took 60 minutes. Verdict SIGNOFF OPEN: 26 checks passed and ``ir`` failed
with 1.073% on VDD at corner-turn bank 4 and 1.157% on VSS at a clock buffer
at the top of the channel between banks 4 and 3, fed at the 525 crossing
points of M7 pairs every 14.04 um. Setup +30.9 ps, hold +7.2 ps, power
188.6 mW, coverage and mutants passed. The drop estimate of the routed slice
came within 0.6 mV of these figures, and gave 4.4 and 6.1 mV with the M7
pairs every 9.36 um (33 a slice pitch). Sign-off's ``--only power,ir`` on s16
with those 775 points gave 0.66% on VDD and 1.02% on VSS, the worst point
still at the clock buffer (7.14 mV), which only the channel's M5 straps
feed. s18 set the M5 pairs every 1.8 um (estimate 4.4 and 4.1 mV).

Top: slew and hold (t23 to t26)
-------------------------------

Sign-off's electrical check on t22 found 98 scan enable pins 5% over the
320 ps slew limit at SS. A slew margin of 10% (t23) moved the misses to 43
other SE pins at 353 ps: the functional constraints hold ``scan_en`` at 0,
so the timer gives the nets behind it no slew and repair passes them by. The
top's hooks after the clock tree and after global routing now lift that case
analysis for one ``repair_design`` with a 20% margin (t24: 306 nets repaired,
electrical clean). With the M7 pairs every 9.36 um (t25) the top ended 3.4 ps
short of hold at FF, since the stage's hold repair stops at its buffer limit;
a second hold round in the post-route hook gave t26 (flow -0.5 ps at FF on
one scan input; sign-off +2.5 ps).

Top sign-off of t26
-------------------

``signoff run signoff/dwe_top.toml -j 4 --record`` on t26 (commit 5788431,
slice s16) took 139 minutes, most of it in the decks. Verdict SIGNOFF FAIL:
26 checks passed, ``ir`` and ``drc`` failed and ``levels`` is open
(``signoff/reports/dwe_top.summary.txt``).

================= ============================================================
Check             Result
================= ============================================================
slack             setup +25.7 ps (func, SS), hold +2.5 ps (FF), both modes
crossings         8 listed crossings; fab_rst_n's direct close taken on its
                  reason
electrical, sdc   pass
lvs, routing      pass
bench, gatesim    pass; K = 8 15.28, K = 31 3.95
coverage, mutants pass (mutants with the bench before commit 2242f73)
power             802 mW, each slice at its own run's 188.6 mW
ir                6.32% on VDD and 8.05% on VSS at the slices, against 2%
drc               58 M4.S.2 markers (37 nm against 40) at corner-turn bank
                  pin edges in all four slices, on 509 of 2,542 windows
levels            open: the slice's run beside it (s17) was OPEN on its drop
================= ============================================================

The drop was in the slices: the check takes a hardened block's power at the
middle of each of its supply pin shapes, and the slice's pins were its whole
M6 straps. The M4 markers are the M4 ends of M4-M5 supply vias that the
memory grid put next to the memories' signal pins; the slice's own decks,
on a sample of windows, had not met them. s20 removes every such via within
0.3 um of a memory's pin edge (694).

Supply pins (s19, t28)
----------------------

The top's ``ir`` check loads a hardened block at the middle of each of its
supply pin shapes. With whole M6 straps as the slice's pins, each slice's
188.6 mW went in on its centre line: five M6-M7 vias at x = 150.66 um carried
23 mA each. The slice's pins are now pieces of its M6 straps under every M7
pair, 1.344 um long (775 a supply); the straps stay as wires. s19 routes at
+11.5 ps (SS) and +9.6 ps hold (FF), t28 on its views at +17.9 ps and +6.9 ps,
both with 0 markers.

Sign-off's ``--only power,ir`` on t28 gave 1.04% and 1.01%, but with the
slices at 0 W: the check takes a block's power from the block's own whole
run, and s19 had none. The top's drop with the slices' load at the crossing
pins is therefore still to be measured, after the slice's whole run on the
layout that the top holds. Sign-off's ``--only power,ir`` on s19 gave 0.66%
on VDD and 0.54% on VSS.

Slice sign-off s21
------------------

``signoff run signoff/dwe_slice.toml -j 6 --record`` on s20 (commit d0f2b8f)
took 80 minutes beside the landing check. Verdict SIGNOFF FAIL: 26 checks
passed and ``electrical`` failed (``signoff/reports/dwe_slice.summary.txt``).
The drop passes at 0.66% (4.6 mV) with the feed at the 775 crossing
points. Setup +13.2 ps, hold +7.9 ps, power 186.0 mW, coverage 100% of lines
and 99.7% of branches, mutants 29 of 30 and 14 of 20, DRC and LVS pass.
The miss is 33 scan enable pins of ``slice_ctrl`` at 324.8 ps of slew at SS
against 320, the cause found at the top in t23: under the functional case
analysis the slice's repair sees no slew on the scan enable nets. The top's
repair hooks have not yet been taken into the slice's flow.
