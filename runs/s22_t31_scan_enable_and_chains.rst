s22 to s24 and t30 to t31: scan enable tree, chain order and hold buffers
=========================================================================

The slice's whole sign-off of s20 (s21) failed only ``electrical``, on the
scan enable nets. The top of t29 had grown from 28,250 synthesized cells to
55,650, and 18,922 of them were hold buffers. Both come from the scan
logic, and both are fixed in the scripts that both levels share.

Scan enable slew
----------------

s21 failed in both modes::

    FAIL  electrical
          33 SE pins of slice_ctrl at 324.8 ps of slew at SS, limit 320

The functional constraints hold ``scan_en`` at 0, so the timer gives the
nets behind it no slew and repair builds them by fanout alone. The slice
of s20 had 1,355 buffers and inverters between ``scan_en`` and its 21,570
SE pins, up to 15 deep, and the top of t29 899 buffers up to 30 deep.

``flow/common/scan_enable_tree.tcl`` now builds the tree of either level
after the placement's repair. It takes out every buffer and inverter behind
``scan_en``, halves the SE pins along the longer side of their region until
a group has at most 24 pins within 40 um (one BUFx4f each), and puts a BUFx8
over every two halvings above, so that no branch buffer drives more than
four. Each buffer stands at the load nearest its group's centre. The tree
is repaired with the case analysis lifted after placement, after the clock
tree and after the global route, by hooks that both levels share.

In t30 the clock tree stage took 826 of the top's 1,427 tree buffers out
again, since its repair sees ``scan_en`` as constant, and the global route's
repair rebuilt a tree 23 deep. The tree's buffers and nets are therefore
held ``dont_touch`` from s24 and t31 on.

============ ============== ======= =========== =========================
Run          tree buffers   depth   SE pins     sign-off electrical
============ ============== ======= =========== =========================
s20 / s21    1,355          15      21,570      fail, 33 pins at 324.8 ps
s22          1,370          8       21,570      pass (``--only electrical``)
s24          1,374          9       21,570      whole run, see below
t29          899            30      12,740
t30          601 after CTS  23      12,753
t31          1,439          13      12,753
============ ============== ======= =========== =========================

The ``--only electrical`` run on s22 passed 13 of 14 items and failed only
the pending row that it no longer needed, which was then removed.

Chain order and hold buffers
----------------------------

Of the top's hold buffers in t29, 12,999 sat between two scan flops whose
clocks come from different clock gates (7,937 shift steps), and 358 between
flops of the same gate. ``scan_stitch.tcl`` stitched each chain by place
alone, and two of three shift steps crossed from one gate's branch of the
tree to another's. The skew between branches is what the hold repair
bought back, with a 20 ps margin.

The chains now keep each gate's flops together within each half column, in
the order of the gate's first flop. Chain lengths and ends are unchanged.

========================================== =========== ===========
Shift steps held by hold buffers           t29         t31
========================================== =========== ===========
between flops of different gates           7,937       236
between flops of one gate                  302         813
hold buffers on them                       13,357      1,275
========================================== =========== ===========

====================== ======== ======== ======== ========
Level, run             cells    hold     SLVT     skew SS
                                buffers
====================== ======== ======== ======== ========
slice, s20             114,693  4,005    8.3%     28.0 ps
slice, s24             113,944  2,628    16.3%    22.8 ps
top, t29               55,650   18,922   7.9%     88.2 ps
top, t31               43,338   6,380    8.9%     66.8 ps
top, t32               43,339   6,380    8.9%     66.3 ps
====================== ======== ======== ======== ========

Skew is the spread of the derated late clock arrival over every register
and memory clock pin of the level at SS, the top's with its slices flat
(``make clock-skew``; TT 38.4 ps and FF 27.5 ps on t31). Most of the top's
remaining hold buffers serve the reorder banks: 2,128 on the write data
into the banks, whose typical-only view asks about 55 ps of hold with the
doubled derate, and 1,465 on the read data into ``out_data`` and
``spare_data``. At SS the slices' registers come 29 ps after the top's own
(528.8 against 499.7 ps mean): the slice view's clock tree path (325.5 ps
at a sharp edge, not derated) is short of the flat latency, and the top's
tree balances against the view.

The slice's SLVT share rose from 8.3% to 16.3% in the global route's
repair, which sized 18,683 cells at once in s22 against 862 in s20, with no
endpoint failing. It is under the 28% ceiling, and leaves about 11 points
for the 680 ps bin.

Results
-------

========== ======== ========= ========= ========== ===== ======= =======
Run        Placed   Final SS  Final FF  Overflow   DRC   Cells   SLVT
           setup    setup     hold
========== ======== ========= ========= ========== ===== ======= =======
s22        +12.3    +34.5     +8.5      0          0     114,594
s23        -36.0    +33.4     +9.6      0          0     113,859 20.4%
s24        -36.0    +33.3     +9.3      0          0     113,944 16.3%
t30        +13.0    +37.3     +11.5     0          0     39,603  9.8%
t31        +36.1    +26.1     +15.3     0          0     43,338  8.9%
t32        +36.1    +25.3     +15.7     0          0     43,339  8.9%
========== ======== ========= ========= ========== ===== ======= =======

The figures are the flow's own (final report, extracted wires, the
memories' typical views). Every global route ended with gcell edges over
the router's derated capacity but none over the real one (s24: 25 tracks
on 24 edges; t31: 1 track). The slice's placed setup is negative from s23
on, on the vertical pass's adders under ideal clocks, and positive from the
clock tree on. t30 and t31 carry the reorder buffer's check of ``out_last``
(+49 cells at synthesis).

t32 is t31 built again from the committed scripts, with the tree buffers'
supplies connected at placement: its global route's repair added one cell
more, and it is the top that the sign-off takes.

The own checks on s24 and t31 pass: scan shift through all 8 and 38 chains,
the four-state reset run, SLVT share, clock-path slew at TT (44.7 and
46.9 ps), flat timing (setup +26.1 ps at SS, hold +9.3 ps at FF, both
modes) and clock skew (66.8 ps at most, limit 80). The placement check
found the tree buffers' supply pins unconnected in the placed database; the
script now connects them, and the slice's final DEF, netlist and SPEF came
out the same. On s24 and t32 they pass again: flat timing +25.3 ps at SS and
+9.3 ps at FF, clock-path slew 44.7 and 47.0 ps, clock skew 66.3 ps (TT
38.4, FF 27.2).
