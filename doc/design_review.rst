Design review
=============

The plan of Giluwe-DWE was reviewed against its requirements before design
work, by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each finding below was shown with a
failing case, and the plan was changed as the fix column states. Findings
DR-1 to DR-18 come from the first review. SR-1 to SR-5 come from a second
review of the changed plan, and they supersede the earlier fixes where the two
meet (SR-1 on DR-1, SR-5 on DR-17). The specification and the interface
specification hold the fixed plan.

The status column names the run that covers each finding. "Covered by" names
a test, not a result. Results are recorded in runs/ when the runs are made.
Testbench runs are named by their ``+test=`` argument, and ``+test=random``
runs with seeds 1 and 2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
   * - DR-1
     - ``fab_rst_n`` falls while ``s_axis_tvalid`` is 1. A synchronously reset
       ``tready`` stays 1 to the next edge, and the fabric counts a beat that
       is dropped. After ``core_rst_n`` alone up to three beats are admitted.
     - serious
     - ``port_gate`` closes the ports through a flag with an asynchronous
       clear and reopens them after the FIFO handshake. The core-only case is
       changed by SR-1.
     - covered by ``+test=reset_fab``, ``+test=reset_core``,
       ``+test=reset_both`` (random start, on RTL and netlist),
       ``+test=reset_phase``
   * - DR-2
     - At K = 8 a bank of four-row column words needs 1.0 reads and 0.25
       writes a cycle, which caps the rate at 12.8 against 15.2.
     - serious
     - A reorder word holds two rows by two columns by four channels, with a
       one-column holding register (0.25 writes and at most 0.70 reads a
       cycle). ``B`` is capped at 16.
     - covered by ``+test=workload`` (K = 8 figure), ``+test=errors``
       (``B`` above 16 rejected)
   * - DR-3
     - At K = 31 one word a read makes a column take 34 or 35 cycles instead
       of 32, 3.66 to 3.76 against 3.8.
     - serious
     - A vertical lane reads two words a cycle from consecutive banks and
       fetches the next column ahead.
     - covered by ``+test=workload`` (K = 31, B = 8, S = 16)
   * - DR-4
     - The crossing bound of 0.704 ns exceeds the 680 ps period of the
       1.47 GHz bin, and an ECO left at the base period would pass the base
       limits.
     - serious
     - Crossing bound locked at 0.6 ns. The ECO configuration adds the 680 ps
       clock, the 4% goal and a ``[frozen]`` table.
     - covered by the sdc check of sign-off (bound). The bin's slice
       configuration run on the base's 703 ps constraints failed ``sdc``
       (``target/core_clk: 0.703 ns (at most 0.68)``, layout notes, Timing
       ECO); with the bin's constraints the whole runs s27, s28 (slice) and
       t35 (top) pass at 680 ps
   * - DR-5
     - Layer L+1's descriptor reaches the slices while layer L still drains,
       so L's last band takes L+1's requantization and L+1's kernels
       overwrite L's.
     - serious
     - ``cfg_decoder`` holds a descriptor and its kernel beats until every
       slice (``st_idle``) and the reorder buffer have drained.
     - covered by ``+test=backtoback``, ``+test=errors``
   * - DR-6
     - At K = 31, strips of 16, 16 and 4 on a 36 x 64 image stall the
       horizontal pass 1,072 cycles a group (89.6%).
     - serious
     - Strips of nearly equal even width.
     - covered by ``+test=strips``
   * - DR-7
     - The rate count credited the first band without its fill time and read
       16.3 on a stall-free layer and 3.88 on the case of DR-6.
     - serious
     - Count after the first band, from the first egress beat to the last, on
       layers of eight bands or more, with the model's stall-free figure.
     - covered by ``+test=workload``
   * - DR-8
     - A slice of 225 x 114 um at 63% leaves 7,991 um2 for about 10,200 um2
       of cells (72%).
     - serious
     - Slice of about 29,200 um2 (250 x 118 um). The top is resized again by
       SR-5.
     - covered by ``make check-floorplan`` (utilization) on the placement
       run
   * - DR-9
     - Macros turned R90 need 530 um of edge, and unrotated ones with their
       pin edges inward leave 1.8 um channels.
     - serious
     - Macros R0 or MY, kernel memories at the short ends facing inward,
       back-to-back pairs with 7 um pin channels, about 250 um in all.
     - covered by ``make check-floorplan`` (orientation) and the global route
       run (overflow at the pin edges)
   * - DR-10
     - The cell ceiling of twice the estimate lets a slice reach 216,000
       cells, while sign-off fits about 110,000.
     - serious
     - No change to the limit, because synthesis settings alone move the count
       by half. A slice above 110,000 synthesized cells lowers ``LANES``.
     - covered by the synthesis run (cell count of each level)
   * - DR-11
     - The slice was fed along its whole M6 straps and the top at the M7
       vias. With M7 straps 27 um apart about 0.8% of drop (3.1% at 54 um)
       was seen by neither.
     - serious
     - Fixed M7 pitch, symmetric about each slice's centre lines. The slice
       is fed only at the crossing points.
     - slice sign-off fed at the crossing points: 1.07% and 1.16% in s17
       with M7 pairs every 14.04 um, 0.66% and 0.54% on s19 (M7 every
       9.36 um, ``--only power,ir``) and 0.66% in the whole run s21 on s20;
       fed along the whole straps, the first
       grid dropped 1.93% and 2.09% (s14)
   * - DR-12
     - A third of 4266.5 MHz is 703.1 ps, and the period had been rounded up.
     - minor
     - Period locked at 0.703 ns.
     - covered by the sdc check of sign-off
   * - DR-13
     - Kernel validity after a fabric-only reset was undefined.
     - minor
     - Every reset resets the whole engine and marks the kernels not loaded.
     - covered by ``+test=reset_fab``, ``+test=reset_core`` (descriptor
       without kernel beats after the reset)
   * - DR-14
     - The top's supply layer M9 was missing from its limits.
     - minor
     - ``top_supply_layer = "M9"`` added.
     - IR-drop run of the top: planned, not run yet
   * - DR-15
     - At K = 8 and S = 40 a strip row has 47 pixels, an odd count.
     - minor
     - Each row starts on a beat boundary, and an odd row ends with one
       ignored pixel.
     - covered by ``+test=strips``
   * - DR-16
     - With ``LANES`` below 4 the channel map and the throughput goals no
       longer hold.
     - minor
     - None. Map and goals are written for four lanes, and a smaller
       ``LANES`` would leave the goals as listed misses.
     - covered by the synthesis run (``LANES`` stays 4 below 110,000 cells)
   * - DR-17
     - The reorder banks do not fit upright in an 85 um spine, and R90 turns
       their M4 supply stripes parallel to M5.
     - minor
     - Superseded by SR-5. The banks stand upright in a 100 um spine, and
       the top grid's vertical straps cross and join their M4 stripes.
     - covered by ``make check-floorplan`` (orientation). Grid: IR-drop run
       of the top, planned, not run yet
   * - DR-18
     - The plan's wording barred M8 and M9 over the keep-out.
     - minor
     - Reworded. Only cells and M1 to M4 are barred.
     - covered by ``make check-floorplan`` (keep-out)
   * - SR-1
     - ``core_rst_n`` falls alone with an egress beat offered.
       ``m_axis_tvalid`` and ``s_axis_tready`` drop between ``fab_clk``
       edges, so a valid beat is withdrawn and the fabric's registers can see
       a changing input.
     - serious
     - A core-only reset closes the ingress port on a ``fab_clk`` edge, and
       only then resets the core. An offered egress beat stays until it is
       taken.
     - covered by ``+test=reset_core``, ``+test=reset_phase``
   * - SR-2
     - The top's IR check leaves out the slices' current, so the top's drop
       is understated.
     - serious
     - The top's analysis loads each slice with its full workload power at
       its M6-M7 crossings. Sign-off's drop check at the top takes each
       slice's power from the slice's own run and puts it on the slice's
       supply pins, which stand at the crossings since run s19.
     - top sign-off t33: 0.84% and 0.89% with each slice at its 775 crossing
       pins, against 6.32% and 8.05% in t26 with the pins still whole straps
   * - SR-3
     - After a layer ended by a reset or a rejected descriptor, its remaining
       kernel and pixel beats are taken as the next layer's, and the fabric
       cannot tell where a layer's output starts.
     - serious
     - Kernel and pixel beats with no accepted layer waiting are discarded.
       Each layer's first egress beat is flagged in ``m_axis_tuser[0]``. A
       rejected descriptor is answered with one error beat.
     - covered by ``+test=errors``, ``+test=reset_core``,
       ``+test=reset_fab``
   * - SR-4
     - An input with a non-zero zero point is padded with the code 0 instead
       of the real zero, so border outputs are wrong.
     - serious
     - The descriptor carries ``IN_ZP``, subtracted from every real pixel
       before the horizontal multiply (nine-bit operand). Padding stays real
       zero.
     - covered by ``+test=zeropoint``
   * - SR-5
     - The reorder banks stand R90, which this FinFET process forbids because
       all fins run one way.
     - serious
     - Banks R0, MX, MY or R180, side by side at the spine's ends under the
       slices that fill them. Spine about 100 um, outline about 540 x 360 um.
     - covered by ``make check-floorplan`` (orientation, keep-out) on the
       placement run

``+test=pressure`` (egress back-pressure and ingress bubbles) and
``+test=random`` (random layers, K from 3 to 31) are not tied to one finding.

Findings of the first full pass
-------------------------------

The first routed and signed-off layouts (s20 with its sign-off s21, t29 with
the top's last whole sign-off t26) were reviewed in turn. FR-1 to FR-6 are
its findings, each with the run that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
   * - FR-1
     - s21 failed ``electrical`` on 33 SE pins of ``slice_ctrl`` at 324.8 ps
       of slew against 320 at SS. The functional case analysis hides the scan
       enable nets from repair, and the top's fix was not in the slice's flow.
     - serious
     - One script builds the scan enable tree of both levels after placement
       (groups of at most 24 pins, branches of at most four), held
       ``dont_touch`` and repaired with the case analysis lifted.
     - ``--only electrical`` on s22 passes; s25 (whole run on s24): SIGNOFF
       PASS, electrical 13 of 13
   * - FR-2
     - The top's last whole run predates the slice's supply pins at the M7
       crossings and the cleared memory pin edges.
     - serious
     - The top's whole sign-off runs again on the top that holds the slice
       that passed, each slice loaded with its own run's power at its 775
       crossing pins.
     - t33: SIGNOFF PASS, drop 0.84% and 0.89%, ``levels`` on s25
   * - FR-3
     - No report gave skew and insertion delay. The top grew from 28,250
       synthesized cells to 55,650 in t29, 18,922 of them hold buffers.
     - serious
     - ``make clock-skew`` reports latency by level, clock, corner and group,
       the top with its slices flat. The chains keep each clock gate's flops
       together: 13,000 of the hold buffers sat on shift steps between gate
       branches.
     - t29 to t32: hold buffers 18,922 to 6,380, core_clk skew at SS 88.2 to
       66.3 ps (limit 80)
   * - FR-4
     - The top left the slice's ``out_last`` open, so the logic behind it was
       dead, and mutant s8 survived.
     - minor
     - The reorder buffer compares ``out_last`` with its own band count and
       sets the layer's error flag on a difference.
     - covered by ``+test=backtoback`` (s8 caught); slice mutants 30 of 30
   * - FR-5
     - The landing check took 48 minutes beside a sign-off run.
     - minor
     - The function checks of both levels run side by side, the slice's
       bench runs once at the top, and the checks after the flow run side by
       side. Each part's time is written down.
     - 27 minutes on a clean checkout of a44e98d, against 48; measured beside
       the slice's sign-off, not alone. With the bin's ECO rounds and hand-off
       views in ``make views``: 72 minutes on a clean clone of 05d572f,
       beside the release run's top sign-off t35, not alone (open)
   * - FR-6
     - The hand-off SDC sourced a file of the sign-off tool.
     - minor
     - ``make views`` writes stand-alone constraints, each port budget named
       against its reference register.
     - self-test ``tests/cases/standalone-sdc``, equal slacks on s20 and t29;
       ``make views`` writes and times the stand-alone files of both levels of
       both bins (equal worst slacks on s24, t32, s26 and t34), the bin's with
       the base's text in place of its ``source`` line

Findings of the hand-off review of release 1.0
----------------------------------------------

Release 1.0 (commit 05d572f) was read as chip integration reads a hand-off:
the configurations of both bins, the constraints, the flow, the ECO round,
``make views`` and its manifest, the run records, the pictures and the
sign-off summaries. HR-1 to HR-5 are its findings; the runs that show each
fix are named in the status column and recorded in
``runs/s30_t37_release_1_0_1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
   * - HR-1
     - The bin's configurations include the locked limits, which bound
       ``core_clk`` at 0.703 ns; 680 ps stood only in the bin's SDC files.
       Only the design's target (``sdc``, ``target/core_clk``) held a bin
       file at 703 ps to account.
     - serious
     - Each bin configuration has a goal of its own on
       ``period_core_clk_ns``, at most 0.680 ns. The functional SDC is the
       variable ``func_sdc``, so that a run can put the base's file in its
       place.
     - run with the base's constraints: slice and top fail the goal at
       0.703 ns while ``slack`` passes; s30 and t37 pass it at 0.68
   * - HR-2
     - The bin's ``[frozen]`` tables kept logic, ports, pins, pin order,
       outline and clock tree, not placement or any grid layer; the top's
       round moved four start cells (t34).
     - serious
     - The round puts back any start cell that a repair moved without
       resizing it, legalizes only added and resized cells, fails on a start
       cell elsewhere, and compares every supply shape before and after.
       Both configurations keep ``placement``; the top's ``except`` names
       the four cells that it resized to wider ones. The top keeps V7, M8,
       V8 and M9 under ``layers``, which carry its grid alone. The slice's
       grid shares all its layers with signals, so the round's shape
       comparison holds it (layout notes, ECO round).
     - rounds of b958056: s26 and t34 again, DEF byte for byte, no cell put
       back, no supply shape changed; ``frozen`` 7 of 7 (s30) and 12 of 12
       (t37); ``make eco-selftest`` fails the moved and the grid case
   * - HR-3
     - ``make views`` handed over neither level's routed database nor the
       report of the run that signed it off.
     - serious
     - Each bin and level's folder holds ``LEVEL.odb``, ``LEVEL.def`` and the
       summary and ``report.json`` of its whole sign-off, committed in
       ``signoff/reports`` with an index of run, commit and GDS digests. The
       manifest names each file's run and commit, and fails unless each
       report is a PASS of the handed-off DEF and, but for the stream's time
       stamps, of its GDS.
     - ``make views`` with s30's and t37's reports (and s29's and t36's for
       the base); manifest self-test
   * - HR-4
     - Sign-off's DRC draws a fifth of each die's windows of 10 um: 509 of the
       top's 2,542 and 84 of the slice's 420.
     - serious
     - Further draws with other seeds on the final GDS of each level,
       ``make drc-draws``, and the union of the windows checked,
       ``make drc-union`` (``scripts/drc_windows.py``). A marker would be
       fixed at its cause in the flow.
     - slice: seeds 1 to 4 (base) and 5, 6 (bin), 250 of 420 windows
       (59.5%) on the base, 185 (44.0%) on the bin, no marker; top: seeds
       1 to 4 (base) and 5, 6 (bin), 1,311 (51.6%) of 2,542 on the base, 957
       (37.6%) on the bin, 1,551 (61.0%) on both, no marker
       (``runs/s31_t39_clean_clone_signoff_and_drc.rst``)
   * - HR-5
     - The landing check was measured only beside a sign-off run.
     - minor
     - The ECO rounds take the base's hand-off extraction instead of
       extracting each base level a second time, the extractions time three
       sessions at a time, and the top's layout runs beside the slice's ECO
       round. Measured alone on a clean clone with an empty HOME.
     - 51 minutes alone on a clean clone of ede9ac1 with an empty HOME
       (69 minutes for 136ec25)

Findings on the rate of low and short bands
-------------------------------------------

Release 1.0.1 was measured on layers with bands of one to six rows, against
the requirement that every lane retires one output per ``ceil(K/8)`` cycles
in each pass at 95%. TR-1 is the finding; its runs are recorded in
``runs/s34_t47_vertical_rate_repair.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
   * - TR-1
     - At the top, K = 8, B = 1, W = 80, H = 24, S = 40 ran at 3.0
       channel-pixels a cycle between its second and last band (19% of 16),
       K = 31 at B = 1 at 49% and K = 17 at B = 2 at 89%: a column cost its
       reads plus four cycles, because the next column's reads waited for the
       shadow window's copy, and every band change waited four cycles for
       its setup.
     - serious
     - The first read of the column after next goes up to two cycles before
       the shadow is copied, when the copy is sure within two cycles, and the
       next band's setup is computed while the current band runs and loads
       at its last read. A wrapping pair reads in one cycle where the ring
       is a multiple of eight words or its second word holds no row, and a
       column longer than an even ring writes its last block from its first
       read. Bands of one row below K = 31 and of two rows at K = 3, 8 and 9
       stay below 95%, bound by the read width of two words a lane a cycle.
     - ``make rate-checks``: K = 31, B = 1 at 99.8%, K = 17, B = 2 at 99.7%,
       K = 3, B = 6 on strips of six at 95.9% (95.6% at 680 ps); K = 8,
       B = 1 at 40% (listed miss); ``make rate-table`` for K from 3 to 31 and
       B from 1 to 4; layouts s34, t43, s35, t44 and sign-offs s36, s37, t45 and t47
