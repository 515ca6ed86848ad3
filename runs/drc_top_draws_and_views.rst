The top's further DRC draws and the timing views after release 1.0.1
====================================================================

Two of the five further DRC draws of the top that release 1.0.1 left open,
and a reading of the timing views against sign-off's corrected closing
notes.

Timing views, one corner a session
----------------------------------

Sign-off's closing notes now warn that a block's timing view written with
several corners loaded gets the slow corner's clock-to-output, which hides
hold at the top. The slice's and the top's views (``make views-slice``,
``make views-top``, ``flow/common/write_views.tcl``) are written one corner
a session: each session reads one corner's Liberty without ``CORNERS``. Read
on the views of the base's layouts s24 and t32 (rebuilt at commit 7f5c32d,
byte for byte): the first entry of each clock-to-output table is 443 to 592
ps at SS, 321 to 411 ps at TT and 247 to 308 ps at FF on the slice's 88
arcs, and 334 to 970, 242 to 700 and 191 to 548 ps on the top's 598. The
fast view holds the fast corner's delays.

The top's DRC draws
-------------------

Sign-off's ``drc`` check with ``--seed`` (``make drc-draws``, each draw in
its own ``--out``), at ``-j 6`` and the lowest priority beside ``make
signoff`` from a clean clone of release 1.0.1 (``-j 12``). ``make drc-union`` places each draw's clips on the die's grid of
10 um windows:

=========================== ======== ========= ======= ============== ============== ============
Run (top)                   windows  new       union   share of 2,542 judged markers time
=========================== ======== ========= ======= ============== ============== ============
t36 (base, default draw)    509      509       509     20.0%          0              in t36
seed 1 (base)               509      258       767     30.2%          0              3,365 s alone
seed 2 (base)               509      211       978     38.5%          0              6,251 s beside
bin seed 5                  509      155       1,133   44.6%          0              5,385 s beside
=========================== ======== ========= ======= ============== ============== ============

On the bin's GDS alone, the default draw (the same windows in t36 and t37;
a draw depends on its seed, not on the GDS) and seed 5 give 749 windows
(29.5%). The markers of the rules that stock blocks break too, which the
check counts and does not judge, were 358,644 to 367,200 a draw. No marker
was judged, so nothing in the flow or either bin's layouts changes.

Three draws are not done: seeds 3 and 4 on the base's GDS and seed 6 on the
bin's. Beside ``make signoff`` each draw took 90 to 105 minutes, and
alone 56 minutes at ``-j 13``; the queue was ended after seed 5, to give
``make signoff`` the whole machine.
