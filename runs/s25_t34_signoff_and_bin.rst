s25, t33, s26 and t34: sign-off of the base and the bin's ECO rounds
====================================================================

s24 and t32 are the base's final layouts. The slice's whole sign-off (s25)
ran first, then the top's (t33) on the top that holds that slice, so that
the top's ``levels`` check finds the slice's run passing on the same GDS
and RTL. The bin's ECO rounds (s26, t34) ran on the same final databases.

Slice, s25
----------

``SIGNOFF PASS dwe_slice: 28 passed`` on commit b797e87, in 92 minutes at
``-j 4``, beside the landing check's dry run and the bin's rounds.

======================= ======================= =======================
Figure                  s21 (on s20)            s25 (on s24)
======================= ======================= =======================
verdict                 FAIL (electrical)       PASS
setup at SS             +13.2 ps                +37.6 ps
hold                    +7.9 ps                 +9.3 ps
electrical              11 of 13                13 of 13
drop, VDD and VSS       0.66%                   0.66% and 0.61%
power on the workload   186.0 mW                187.4 mW
mutants                 29 of 30, 14 of 20      30 of 30, 14 of 20
coverage                100%, 99.7%             100%, 99.7%
======================= ======================= =======================

The first attempt at s25 ran on the same layout from commit 207fcd0 and was
stopped after 17 checks had passed (``electrical`` 13 of 13 among them),
because its bench files were older than the reorder buffer's check of
``out_last``, which ``levels`` would have compared with the top's. A second
attempt was ended by the kernel's out-of-memory killer 31 minutes in, while
trial ECO runs and a drop run of the top shared the machine; the third
passed. Excerpts are in ``signoff/reports/dwe_slice.summary.txt``.

Top, t33
--------

``SIGNOFF PASS dwe_top: 29 passed`` on commit 3102dc0, in 68 minutes at
``-j 8``, beside a partial sign-off of s26. ``levels`` found s25 passing on
the same GDS and RTL. The pending list was emptied before the run: t26's
``ir``, ``drc`` and ``levels`` rows had their causes changed in s19 and s20.

======================= ======================= =======================
Figure                  t26 (older top)         t33 (on t32)
======================= ======================= =======================
verdict                 FAIL (ir, drc)          PASS
setup at SS             +25.7 ps                +37.4 ps
hold                    +2.5 ps                 +16.3 ps
drop, VDD               6.32%                   0.84%
drop, VSS               8.05%                   0.89%
drc                     58 M4.S.2 markers       none
levels                  open                    pass
power on the workload   801.7 mW                795.1 mW
synthesized cells       28,250                  28,191
======================= ======================= =======================

The drop is taken with each slice loaded with s25's 187.4 mW at its 775
crossing pins a supply, and the top fed along its 32 M9 pin shapes a supply.
The worst point of VDD is at the east reorder bank
(``u_reorder_buffer.g_bank[1]``, 5.91 mV) and that of VSS in ``u_slice1``
(6.26 mV). Slice and top together drop 1.50% on each
rail against the specification's 3%. A first start at ``-j 4`` was stopped two
minutes in and started again at ``-j 8``: the whole run took 68 minutes,
against 139 for t26 at ``-j 4``, with the decks on the same 509 windows. Excerpts are in
``signoff/reports/dwe_top.summary.txt``.

The bin's ECO rounds, s26 and t34
---------------------------------

Each round ran ``eco/eco_round.tcl`` on the level's final database with
core_clk at 680 ps (``make eco-slice views-slice-eco eco-top
flat-timing-eco ECO_THREADS=4``, 17 minutes for both levels, most of it
sign-off's extraction of the start).

============================== ============== ==============
Figure                         slice, s26     top, t34
============================== ============== ==============
start, setup at SS (sign-off)  +14.7 ps       -23.7 ps
start, setup at SS (flow)      +10.3 ps       +2.2 ps
after, setup at SS (flow)      +18.9 ps       +15.5 ps
after, hold at FF (flow)       +12.2 ps       +18.2 ps
cells added                    567            216
cells resized                  65             37
cells moved                    0              4
touched, share of the budget   632, 0.55%     257, 0.59%
SLVT share                     16.2%          8.8%
router markers                 0              0
============================== ============== ==============

Most of the slice's added cells are hold buffers at FF, where the base
stood at +9.3 ps against the flow's 10 ps margin. The top's start missed
680 ps by 23.7 ps on sign-off's extraction and met it by 2.2 ps on the
flow's: sign-off's via resistances make the ingress FIFO's read data paths
slower, which is why the round times the start on sign-off's parasitics as
well. Flat timing of s26 with t34 at 680 ps passes in both modes (setup
+15.5 ps at SS, hold +12.2 ps at FF).

Not run on the bin: the whole sign-off of either level, and the hand-off
views of the top. The bin is not signed off.
