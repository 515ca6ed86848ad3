s27, s28 and t35: sign-off of the 1.47 GHz bin, and the release run
===================================================================

The bin's layouts are the ECO rounds s26 (slice) and t34 (top) on the base's
final layouts s24 and t32 (see ``s25_t34_signoff_and_bin.rst``). Each level
of the bin had one whole sign-off run of its own configuration,
``signoff/dwe_slice_eco.toml`` and ``signoff/dwe_top_eco.toml``, with
``--record``.

Slice, s27
----------

``SIGNOFF PASS dwe_slice_eco: 29 passed`` on commit 219a98e, from a checkout
of that commit with copies of the layouts, in 61 minutes at ``-j 10``. It ran
beside the own checks of the bin and ``make views``. Excerpts are in
``signoff/reports/dwe_slice_eco.summary.txt``.

The release run: s28 and t35
----------------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10 SIGNOFF_PARTS="signoff-eco
signoff-base"`` ran in a clean clone of commit 05d572f, with ``build/``
holding hard links to the layouts that ``make`` had built from the same
files; every stage was found up to date by the content of its inputs, and
the landing check's dry run of the same commit rebuilt the four layouts
(the DEF and netlist of all four byte for byte, and every file of the bin's hand-off set by its SHA-256). The bin's half runs first, since the base's whole runs s25 and
t33 stand already.

=========================== ================ ================ ================
Figure                      s27, slice       s28, slice       t35, top
=========================== ================ ================ ================
commit                      219a98e          05d572f          05d572f
verdict                     PASS, 29 checks  PASS, 29 checks  PASS, 30 checks
setup at SS, 680 ps         +24.6 ps         +24.6 ps         +22.4 ps
hold at FF                  +12.0 ps         +12.0 ps         +18.1 ps
drop, VDD and VSS           0.68%, 0.63%     0.68%, 0.63%     0.86%, 0.92%
power on the workload, TT   193.1 mW         193.1 mW         819.1 mW
touched cells (goal 4%)     0.55%            0.55%            0.59%
K = 8 and K = 31 rates      15.257, 3.952    15.257, 3.952    15.257, 3.952
router and deck markers     0                0                0
run time, ``-j 10``         61 min           66 min           69 min
=========================== ================ ================ ================

s28's figures equal s27's, all 98 of them but the simulator's own time. The
top's ``levels`` check took s28's report (``build/signoff/dwe_slice_eco``),
which passed on the same GDS and RTL, and its drop loads each slice with
s28's 193.1 mW at its 775 crossing pins a supply. Slice and top together
drop 1.54% on VDD and 1.55% on VSS against the specification's 3%. The
workload's K = 8 rate is 15.257 in the bin against 15.282 in the base,
because the bench runs ``core_clk`` at the configuration's 680 ps against
the same 1.0 GHz fabric. s28 ran beside a first dry run of the landing
check, which the kernel's out-of-memory killer ended 20 minutes in (its
compiles had the highest score), and t35 beside the second dry run.

The own checks on the bin's layouts (``make own-checks CHECK_BIN=eco``,
within the same ``make signoff``) passed on s26 and t34: scan shift through all 8 and 38 chains, the
four-state reset run, SLVT 16.2% and 8.8%, clock-path slew at TT 44.7 and
47.0 ps (reported against sign-off's 60 ps ceiling, since no constraint file
sets a clock-path limit), flat timing of the pair at 680 ps (setup +15.5 ps
at SS, hold +12.2 ps at FF, both modes) and clock skew at SS of 22.8 ps in
the slice and 66.4 ps at the top with its slices flat, against 80 ps.


The base's half: s29 and t36
----------------------------

The same ``make signoff`` then ran ``signoff-base`` on s24 and t32, with the
base's configurations. s29 (slice) ended in ``SIGNOFF PASS dwe_slice: 28
passed`` in 62 minutes, its 92 figures equal to s25's but the simulator's
own time. t36 (top) ended in ``SIGNOFF PASS dwe_top: 29
passed`` in 65 minutes, its 100 figures equal to t33's but the simulator's
own time, with ``levels`` on s29. The own checks then passed on s24 and t32
(scan shift, four-state reset, SLVT 16.3% and 8.9%, clock slew, flat timing,
clock skew), and ``make signoff`` ended with ``signoff passed: base and bin,
both levels, own checks`` after 4 hours 30 minutes. The excerpts in
``signoff/reports/`` are those of this run for the base (s29, t36) and the
bin's top (t35), and of s27 for the bin's slice, whose s28 gave the same
checks and figures.
