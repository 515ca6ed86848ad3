# Giluwe-DWE

Giluwe-DWE is the strip-band depthwise convolution engine of the NPU. It
filters each channel of an INT8 image with a 1xK horizontal kernel and then a
Kx1 vertical kernel, for any K from 3 to 31, and requantizes the result to
INT8. It takes layers and returns results over 256-bit AXI4-Stream ports on
the fabric clock (1.0 GHz) and computes on the main clock. It is built in
ASAP7 as four identical hardened slices (`dwe_slice`, four lanes each) under
one top level (`dwe_top`), with 60 SRAM macros, and ships in two bins: the
1.42 GHz base (`core_clk` at 703 ps) and the 1.47 GHz bin (680 ps), which is
the base's routed layout after one timing ECO round at each level.

<img src="doc/images/dwe_top_final.png" alt="dwe_top, routed (run t43)" width="480">

The routed top of run t43 (610.2 x 406.89 um): four slices, the spine with
the reorder banks at its ends and the thermal keep-out, the south strip with
every pin, and the M9 supply straps. Drawn by `make images`
(`flow/common/save_image.tcl`); `doc/images` also holds the placed top and
the placed and routed slice (s34). The bin's ECO rounds (s48, t61) change 1.6% of the slice's and 0.7% of the top's
cells and none of what the picture shows.

## Release 1.1

Release 1.1 is commit 1bd047e, which adds the reports of s36, t45, s37 and
t47 to the hand-off. Its RTL differs from release 1.0.1 (commit ede9ac1) in
the vertical pass's read scheduling (`turn_reader`,
specification, Vertical pass and Throughput), so both levels of both bins
are laid out and signed off again: s34 and t43 for the base, the bin's ECO
rounds s35 and t44 on them. `make rate-checks` and `make rate-table` measure
the rate of low and short bands (Test, below). The record of the change and
of its runs is `runs/s34_t47_vertical_rate_repair.rst`.

The layouts of release 1.0.1 (s24, t32, s26, t34) and their sign-offs (s29
to t39) stand at commit ede9ac1. Release 1.1 needs no ECO script or metal
patch of them: the bin's round is the same script on the new layouts.

Status at release 1.1:

- The **1.42 GHz base is signed off**: s36 (slice, commit b0f50c0) and t45
  (top, commit 9944fe1) end in SIGNOFF PASS, and the own checks pass on s34
  and t43. The hand-off carries their reports.
- The **1.47 GHz bin is signed off**: s37 (slice, commit b0f50c0) and t47
  (top, commit dd2bbd9) end in SIGNOFF PASS, their `frozen` checks keep
  placement (with the five and one resized cells of the rounds under
  `except`), their goals hold `core_clk` at 0.680 ns, and the own checks
  pass on s35 and t44. The hand-off carries their reports.
- The slice's runs s36 and s37 ran on commit b0f50c0; the later commits up to
  dd2bbd9 change the bench (rate runs, and the fold and short-band layers of
  the strips run), the top's route hook, the bin top's configuration, the
  rate checks and documents, none of the slice's RTL, constraints, flow or
  configuration. t47 ran with the further fold layers of commit dd2bbd9
  (bench only).

## Since release 1.1: the stated rate, main's layouts

Main repairs the rate of short bands and narrow strips: a column costs
`B x ceil(K/8)` cycles and a band `w x B x ceil(K/8)` (specification,
Vertical pass, Corner-turn buffer, Reorder buffer and egress, and
Throughput). The reader reads up to three columns ahead, each half of a read
has its own word and block, odd rings read skewed, the next band's rows are
released as it loads and offered behind its reads, the ring grows into the
words that narrow strips leave, one-row bands at K = 8, 16 and 24 run as two
rows, and the horizontal taps load a lane a cycle (commits b1b5efc to
2a3c717). The horizontal pass checks its slot's clearance at the write
stage, and each lane has a held write in the arbiter (commits 9da5a0b and
aa04606). A lane that holds in the cycle of a common row start takes it late,
so slices of two and three lanes finish every layer (commit 217b71b). The
reorder buffer reads a one-row band, and the band before one, behind its
writes, a column is read only down to the image's last row, a new group's
vertical taps are asked for in the old group's last issue with its reads
going ahead of them, and a band loads four cycles after the one before
(merged in commit 1d00f7f).

The reorder buffer's bands follow each other around a ring of 256 words in
each bank, so its writers move on while a tall band drains to the egress,
and a bank reads no slot that is freed at the same edge (commits 083080c and
c20448f; specification, Reorder buffer and egress). The RTL of 1d00f7f, from
which the layouts s45 to t59 are built, sends a wrong egress beat on layers
whose strips are one column pair wide (the first beat after a band of one
row) and holds short last bands after tall bands below 95% of the peak. The
slice's RTL is unchanged since 1d00f7f. Every bench run passes bit for bit,
and `make rate-checks` passes with one kind of listed miss, the group change
(below). The records are `runs/t60_t63_reorder_ring.rst`, after
`runs/s48_t59_bin_round_at_reach.rst` and
`runs/s45_t55_lane_start_and_band_turns.rst`.

Main's layouts are the slice's s45 (RTL of 1d00f7f) and the bin's round s48
on it, from `make ci-flow` on commit e608b9f, and the top's t60 (RTL of
c20448f, with s45) and the bin's round t61 on it, from `make ci-flow` on the
RTL of c20448f in the same build folder, which found the slice up to date.
The bin's round sets the layout tool's price of speed and repairs again on
the extraction of its routed result while it misses (`doc/layout.rst`,
Timing ECO of the 1.47 GHz bin). Sign-off state:

| level and bin | layout | whole sign-off | result |
| --- | --- | --- | --- |
| slice, base | s45 | s47 (commit a557450) | SIGNOFF PASS, 28 checks, setup +13.1 ps, hold +6.9 ps, 88 minutes at `-j 10` |
| top, base | t60, with s45 | t62 (commit 7777618) | SIGNOFF FAIL on `levels` alone (28 checks passed, setup +27.8 ps, hold +12.8 ps, 104 minutes at `-j 10`): no whole run of the slice in the build folder had judged the slice's GDS, which `make ci-flow` had rebuilt with new time stamps. t57 (commit 0bbef61, SIGNOFF PASS) signed off the earlier top t55 |
| slice, bin | s48 | s49 (commit e608b9f) | SIGNOFF PASS, 29 checks, setup +8.0 ps, hold +11.1 ps, 98 minutes at `-j 10` |
| top, bin | t61, with s48 | t63 (commit 2aa5e38) | SIGNOFF FAIL on `levels` alone (29 checks passed, setup +3.7 ps, hold +14.4 ps, 117 minutes at `-j 10`): s49 judged the top's bench with the reorder buffer of 1d00f7f, so the slice's runs must run again on this RTL. t59 (commit c711f98, SIGNOFF PASS) signed off the earlier top t58 |

Neither top of main's RTL is signed off yet. Since the slice is tested by the top's bench, a change of the top's RTL also needs both slices' whole runs again, so `make signoff` (slice, then top, in each bin) is the next step, so `signoff/pending` lists
`open:handoff-signoff` and `make views` hands off t60 and t61 with the
reports of the earlier tops t55 and t58 (t57 and t59) as reports of another
layout. The last hand-off signed off in both bins is that of commit c55c483
(s45, t55, s48 and t58, reports s47, t57, s49 and t59), and it stays the
hand-off until the new tops are signed off. Its RTL (commit 1d00f7f) sends a
wrong egress beat on layers whose strips are one column pair wide. t62 shows
that the base's top sign-off needs the slice's whole run on the same GDS
bytes in the build folder, which `make signoff-base` gives by running the
slice first, and a top run at `-j 10` alone takes up to 45 of the machine's
47 GB, so nothing else may run beside it.

| figure (flow's extraction) | base, 703 ps | run | bin, 680 ps | run |
| --- | --- | --- | --- | --- |
| setup at SS, slice | +8.4 ps | s45 | +0.5 ps | s48 |
| setup at SS, top | +22.7 ps | t60 | +12.3 ps | t61 |
| hold at FF, slice and top | +8.8 ps, +12.2 ps | s45, t60 | +11.3 ps, +13.5 ps | s48, t61 |
| slice's minimum period in its SS view | | | 679.5 ps | s48 |
| vertical read path, setup (`make reader-timing`, commit e608b9f; the slice's layouts are unchanged) | +21.1 ps into the scheduler, +10.8 ps from it to the write clearance, +74.6 ps banks to crossbar, +77.5 ps crossbar to windows | s45 | +9.8, +5.4, +51.6 and +54.5 ps | s48 |
| router markers | 0, 0 | s45, t60 | 0, 0 | s48, t61 |
| cells, slice and top | 121,494 and 45,013 | s45, t60 | 122,094 and 45,240 | s48, t61 |
| cells touched by the ECO round | | | 1.56% and 0.74% | s48, t61 |
| SLVT share, slice and top | 10.5%, 9.6% | s45, t60 | 10.9%, 9.6% | s48, t61 |
| slice utilization after placement | 66.2% (63% target, listed miss) | s45 (`make check-floorplan`) | the same | |
| own checks (`make own-checks CHECK_BIN=base`, commit 2aa5e38) | scan shift (8 slice and 38 top chains), four-state reset, SLVT share and clock-path slew at TT (53.2 and 54.9 ps) passed; flat timing and clock skew were stopped, since they ran beside t62 and took its memory | s45, t60 | not run | |
| sign-off: DRC windows drawn, no judged marker | 84 of 420; 509 of 2,542 | s47, t62 | 84 of 420 | s49 |

## Targets and results

Each figure names the run that made it (`runs/runs.csv`, the records in
`runs/`, and the sign-off's own figures in `runs/signoff.csv`) and the
commit it was run on. Layout runs: s34 and t43 (base, RTL of commit
6c69830, t43 with the route hook of c633c79), s35 and t44 (the bin's ECO
rounds on them). Sign-off runs: s36 and s37 (commit b0f50c0), t45 (commit
9944fe1) and t47 (commit dd2bbd9). Own checks: `make own-checks` with
`CHECK_BIN=base` and `eco` on those layouts (commit 9944fe1). Rate figures: `make rate-checks`
(commit b7d26f3) and `make rate-table` (commit a401803). Figures that rest
on the kit's abstract, typical-only SRAM views are estimates (see
`doc/integration.rst`, Estimates).

| target | specification | 1.42 GHz base | run | 1.47 GHz bin | run |
| --- | --- | --- | --- | --- | --- |
| main clock period | 703 ps base, 680 ps bin | 703 ps | s36, t45 | 680 ps | s37, t47 |
| setup at SS with OCV, slice | slack >= 0 | +22.8 ps | s36 | +17.6 ps | s37 |
| hold, every corner and mode, slice | slack >= 0 | +5.6 ps at FF | s36 | +11.8 ps at FF | s37 |
| setup at SS with OCV, top | slack >= 0 | +26.3 ps | t45 | +15.9 ps | t47 |
| hold, every corner and mode, top | slack >= 0 | +15.1 ps at FF | t45 | +15.1 ps at FF | t47 |
| flat timing, both levels together, both modes | slack >= 0 | setup +18.9 ps at SS, hold +8.5 ps at FF | s34 with t43 (`make flat-timing`) | setup +15.2 ps at SS, hold +12.0 ps at FF | s35 with t44 |
| vertical read path (a named risk), flow extraction | slack >= 0 | setup +60.3 ps into the scheduler, +115.1 ps banks to crossbar, +106.0 ps crossbar to windows | s34 (`make reader-timing`) | +37.3, +92.2 and +83.0 ps | s35 |
| cells touched by an ECO round | at most 4% of the level's cells | | | slice 0.62% (713 cells), top 0.61% (260 cells) | s37, t47 (`goals`) |
| SLVT share | at most 28% per level | slice 14.0%, top 7.8% | s34, t43 (`make slvt-share`) | slice 13.9%, top 7.8% | s35, t44 |
| routing | no overflow, no router marker | 0 markers | s36, t45 | 0 markers | s37, t47 |
| K = 8 rate, workload | >= 15.2 channel-pixels a cycle (stall-free 16) | 15.28 | s36, t45 (`bench`) | 15.26 (fabric at 1 GHz against 680 ps) | s37, t47 |
| K = 31 rate, workload | >= 3.8 (stall-free 4) | 3.95 | s36, t45 | 3.95 | s37, t47 |
| rate of low and short bands | 95% of the peak | K = 31, B = 1: 3.99; K = 17, B = 2: 5.32; K = 3, B = 6: 15.34; K = 8, B = 1: 6.40 (miss) | `make rate-checks` on the RTL of release 1.1 | on main (RTL of c20448f): every one of the 18 runs at 703 and 680 ps, the 15 slice runs, the 12 one-row, last and group-change runs and the 20 runs of short last bands at 95% or more but the group change (`rate_k3_g2` 14.51 at both clocks, the slice 93.0% and 90.9% at `LANES` 3 and 4; listed), K = 8, B = 1: 15.99 | `make rate-checks` |
| cells, slice | about 72,000; sign-off fits 110,000 synthesized | 105,147 synthesized, 115,602 routed | s36 | 116,179 routed | s37 |
| cells, top | about 30,000 | 28,167 synthesized, 42,611 routed | t45 | 42,824 routed | t47 |
| die area | slice at most 40,817 um2, top 248,285 um2 | 297.0 x 137.43 um, 610.2 x 406.89 um | s36, t45 (`goals`) | the same (frozen) | s37, t47 (`frozen`) |
| static drop, slice share, fed at the top's M7 crossings | 1% | 0.66% VDD, 0.61% VSS | s36 | 0.68% VDD, 0.63% VSS | s37 |
| static drop, top share, fed along the M9 pins | 2% | 0.88% VDD, 0.89% VSS (slices at 186.4 mW each) | t45 | 0.90% VDD, 0.92% VSS (slices at 192.1 mW each) | t47 |
| static drop of a rail, slice and top together | 3% | 1.53% VDD, 1.50% VSS | s36 + t45 | 1.58% VDD, 1.55% VSS | s37 + t47 |
| clock skew, any clock of a level | 80 ps | slice 27.5 ps, top 62.8 ps at SS | s34, t43 (`make clock-skew`) | slice 27.6 ps, top 62.8 ps at SS | s35, t44 |
| clock-path slew at TT | 60 ps (sign-off's ceiling) | slice 46.5 ps, top 49.2 ps | s34, t43 (`make clock-slew`) | slice 46.5 ps, top 49.2 ps | s35, t44 |
| scan shift through every chain | no mismatch | 8 slice and 38 top chains, 0 mismatches | s34, t43 (`make scan-shift`) | the same | s35, t44 |
| four-state reset run | no unknown control output | none unknown | `make xcheck` on the RTL | none unknown (the same RTL) | `make own-checks CHECK_BIN=eco` |
| testbench | every run passes | all runs pass | s36, t45 (`bench`) | all runs pass | s37, t47 |
| coverage | 90% of lines and branches | slice 100% and 99.7%, top's RTL 99.6% and 98.8% | s36, t45 | the same figures | s37, t47 |
| mutants | 26 of 30 and 14 of 20 caught | slice 30 and 16, top 29 and 19 | s36, t45 | slice 30 and 16, top 29 and 19 | s37, t47 |
| power on the workload, TT (estimate) | | slice 186.4 mW, top 791.3 mW | s36, t45 | slice 192.1 mW, top 815.2 mW | s37, t47 |

## Hand-off

`make views` builds the hand-off set of both levels of both bins in
`build/handoff/base/LEVEL/` and `build/handoff/eco/LEVEL/`: GDS, the routed
database (`.odb` and DEF), LEF, Liberty at SS, TT and FF, the routed netlist,
SPEF for each corner (the sign-off's extraction), stand-alone constraints of
the `func` and `shift` modes, and the summary and `report.json` of the whole
sign-off that signed the layout off: s47 and s49 for the slices; for the
tops t60 and t61, t57 and t59 of the earlier tops stand as reports of
another layout until the new tops are signed off (`open:handoff-signoff`).
Each bin's manifest names every file's run and commit, and `make views`
fails unless each report is a SIGNOFF PASS of the handed-off DEF and, but
for the stream's time stamps, of its GDS, or the pending list holds
`open:handoff-signoff`. `doc/integration.rst` tells
chip integration how to place, feed, clock, reset, constrain and test the
engine, and which views, database and report belong to which bin.

## Open items

The rows of `signoff/pending` (the project's own rows; no sign-off check
fails) and what else is not done:

- The bin's slice has 0.5 ps of margin where the top holds it: s48 ends at
  +0.5 ps of setup at SS on the flow's extraction, and its SS view states a
  minimum period of 679.5 ps against the bin's 680 ps. Its worst path
  (`u_arbiter.held_bank` to a lane's `wr_ok`) is all SLVT, keeps its logic
  and is captured 56.5 ps before it is launched by the base's clock tree,
  which the bin freezes, so the round ends at that path's reach. Any change
  to the base slice's layout or to the extraction can turn it into a miss,
  which the landing check's layout gate and the bin top's sign-off then
  report.
- The placed slice fills 66.2% of its core (s45), above the 3-point band
  round the 63% target (`open:slice-utilization`): the held writes and the
  tags that the horizontal pass carries to its write stage added about
  5,200 cells, and the die stands at its locked limit. The floorplan check
  reports the miss as listed.
- Mutants that survive the bench, each with the reason found in the RTL
  (`signoff/pending`): slice s16, s29, s90, s97 and s98, top t19, t27 and
  t28 (the landing check of 1d00f7f). Two of them have no better test yet.
  s29 drops a write that waits for its slot, and s90 stops the third column
  of read-ahead. No bench run at the top makes a write wait for its slot, and
  only the rate checks see the read-ahead; sign-off's bench takes at most 12
  runs, and a thirteenth (`rate_k4_b1`) failed its design check in s43.
- One kind of legal layer stays below 95% of the peak (specification,
  Throughput). In layers of short groups a group change costs the slices
  `LANES` cycles of vertical tap loading: `rate_k3_g2` (W = 10, H = 3, G = 2,
  K = 3, B = 1, S = 10) reaches 14.51 channel-pixels a cycle at 703 and at
  680 ps against 15.20, and the slice alone 93.0% and 90.9% of its ideal at
  `LANES` 3 and 4 (`open:rate-k3-g2` and the two `open:rate-slice-k3-g2-s10`
  rows, listed misses of `make few-band-rate-checks` and `make
  band-rate-checks`). Its mend changes the slice's RTL, and so needs new
  layouts of both levels and four whole sign-offs.
- The top's drop is judged with its supplies held along its whole M9 pins,
  since no bump map has been given: 0.84% and 0.89% in the base's t57 (top
  t55), 0.86% and 0.92% in the bin's t59 (top t58), against 2%; t62 counted
  no slice's power, so the top t60's drop is not judged yet. The chip's bumps
  must give the same or a lower drop.
- The slices' registers are clocked 23.3 ps after the top's own on average
  at SS (t52, the layouts of aa04606: mean latency 520.5 ps against 497.2 ps), because the slice
  view's clock-tree path is shorter than the flat latency; the skew, 67.2 ps
  and 67.1 ps in the two bins, is within the 80 ps limit.
- Figures that rest on the memories' typical-only views are estimates: every
  SS and FF timing figure of a memory path, the Liberty views at SS and FF,
  the memories' share of power and drop.
- The kit has one set of extraction rules, so the hand-off's SPEF files of
  the three corners hold the same parasitics.
- Sign-off's DRC has checked part of each die, not all of it. On the
  layouts of aa04606 (s41, t52), each whole run drew its default windows (84
  of the slice's 420, 509 of the top's 2,542), and two further draws on the
  slice's base GDS (`make drc-draws`, seeds 1 and 2) brought the slice to 197
  of 420 windows (46.9%); no draw has run on main's layouts s45 to t61.
- `make signoff` has not run as one command on main, nor from a clean
  clone. Its four whole runs and two own-check sets take about seven hours
  one after another (t62's DRC alone 115 minutes), more than a working
  session holds beside a layout. On main's layouts the top's runs t62 and
  t63 ran by themselves, with `signoff run` at `-j 10`, on the slice's runs
  s47 and s49 of the earlier session, which is why t62's `levels` check
  failed.
- The slice's runs s36 and s37 used the bench of commit b0f50c0, whose strips
  run lacks the fold and short-band layers that t45 and t47 ran.
- The slice's grid shares M1, M2, M5 and M6 with signals, so sign-off's
  `frozen` check holds only the top's grid layers (V7, M8, V8, M9); the
  slice's grid, and the top's below M8, are held by the ECO round's own
  comparison of every supply shape.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | RTL, one module per file |
| `tb/` | reference model, top-level testbench, macro models |
| `constraints/` | SDC of each level in the `func` and `shift` modes, for the base and (`*_eco_*`) the bin |
| `flow/` | floorplan, grid, scan, clock tree and routing scripts and settings |
| `eco/` | the timing ECO round of the 1.47 GHz bin (`eco.mk` holds its targets) |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations of both levels and both bins, locked limits, the pending list of open items, report excerpts |
| `scripts/` | the project's own checks and the hand-off's stand-alone constraints and manifest |
| `doc/` | specification, interface specification, review table, layout notes, integration notes |
| `runs/` | run table and run records |
| `tests/cases/` | inputs of the own checks' self-tests |

The specification is `doc/specification.rst`, everything seen at the ports
is in `doc/interface.rst`, and `doc/design_review.rst` holds the review
findings with the run that covers each. `doc/layout.rst` describes the flow
and its make targets, and `doc/integration.rst` the hand-off.

## Tools

The project needs the sign-off command `signoff` (1.6d), OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys, Verilator and Python
3. The synthesis, layout, simulation and equivalence tools of the team, their
versions and the step each one runs are listed in `tools/README.rst`.

## Test

The landing check is

    make ci

which `.ci/run` calls after installing what it uses. It runs the sign-off
command's `lock`, `design`, `bench`, `mutants` and `coverage` checks (the
slice's bench runs are the top's, so they run once, at the top), the flow at
full size through GDS at both levels, the bin's ECO rounds and the hand-off
views of both bins (`make views`, with the sign-off's extraction of each
level and the stand-alone constraints timed against the originals),
sign-off's early constraint check on each placed level, the floorplan and
scan check, the placement and supply check, the check of the slice's feed
points and the routed-layout gate (router markers and negative slack of
each routed level, the bin's ECO rounds too, must be listed in
`signoff/pending`), each with its self-test, and equivalence of
the routed netlists with the RTL. The function checks of both levels run
side by side and beside the flow, and the checks after the flow run side by
side, with the self-tests of the hand-off manifest and of the DRC window
union, and the rate checks of low and short bands at 703 and 680 ps (`make
rate-checks`, about 20 s with `BENCH_THREADS=1`, the top's runs and the
slice's own rate bench) with their self-test, and the bench runs that
sign-off's list of 12 has no room for (`make bench-checks`: `first_layers`,
six layers of strips one column pair wide, each the first after a reset of
both clocks, every beat against the reference model) with theirs.
`build/ci/times.txt` gives each part's time. `make rate-checks` runs five
sets, and fails if any fails:

| Set | Target | Runs | Rule |
| --- | --- | --- | --- |
| low and short bands at the top | (in `rate-checks`) | 9 layers at 703 and 680 ps | 95% of the peak, or a row in `signoff/pending` |
| low and short bands at a slice | `slice-rate-checks` | 15 layers, `LANES` 4 | 95% of the peak |
| one-row, last and group-change bands | `band-rate-checks` | 6 top layers at 703 ps, 1 at 680 ps, 5 slice layers at `LANES` 2 | 95% of the peak with no pending row, but the 680 ps layer, a listed miss (`open:rate-k3-g2`) |
| one-row bands at K = 6 and 7 | `slice-lanes-checks` | 16 layers at `LANES` 2, 6 at `LANES` 3 | every word right, within the bench's time-out |
| short last bands and a short group | `few-band-rate-checks` | 8 top layers of tall bands with a short last band at 703 and 680 ps, 4 of them at a slice at `LANES` 4; the group change at the top at 703 ps and at a slice at `LANES` 3 and 4 | 95% of the peak with no pending row, but the group change, a listed miss (`open:rate-k3-g2`, `open:rate-slice-k3-g2-s10-lanes3` and `-lanes4`) |

The ECO rounds take the base's hand-off extraction, so each base level is
extracted once, and the flow runs as three make calls, the middle two side
by side: the top's layout beside the slice's ECO round and the bin's slice
extraction. The flow's stages are not run with `make -j`, which hands its
job server to the flow's own make; that then runs a stage's goals at once,
and the first dry run of 915a5de failed so in the slice's floorplan. On a
clean clone of commit 05d572f, before these changes, the landing check took
72 minutes beside a sign-off run, and 69 minutes (4,167 s) as the landing
check of 136ec25 after that session. On a clean clone of the release
commit ede9ac1 with an empty HOME and nothing else running, it passed in
51 minutes (3,062 s: function checks 1,965 s beside the flow and views
2,487 s, then the checks after the flow 572 s). Its four layouts were those
of s24, t32, s26 and t34, DEF and netlist byte for byte, and `make views`
wrote both manifests, so each hand-off GDS equals the signed-off one but for
its dates. A clean clone of a017338 (the same flow and checks), run the same
way, passed in 32 minutes (1,943 s: function checks 1,363 s beside the flow
and views 1,588 s, then the checks after the flow 353 s), its four layouts'
DEF again those of s24, t32, s26 and t34. The landing check of release 1.1
was not run on a clean clone before it landed. Of its parts, the rate checks,
and the floorplan and placement checks with their self-tests, ran on the
release's layouts, and the function checks ran inside the whole sign-offs;
the routed netlists' equivalence, the feed-point check and the layout gate
did not run outside the landing check itself. A clean clone of 5ec93f2 with
an empty HOME passed in 41 minutes (2,474 s) on this machine, and the landing
check of 1d00f7f, run in the working checkout with an empty build folder,
passed in 46 minutes (function checks 2,393 s beside the flow and views
2,289 s, then the checks after the flow 449 s).

The whole sign-offs of both levels of both bins and the own checks on each
bin's layouts run with `make signoff`, outside the landing check, one whole
run at a time (`SIGNOFF_JOBS`, 8 by default; `SIGNOFF_ARGS=--record` adds the
figures to `runs/signoff.csv`). At `-j 10` a slice run took 61 to 66 minutes
and a top run 65 to 69 minutes, and the whole `make signoff` from a clean
clone of 05d572f 4 hours 30 minutes. From a clean clone of ede9ac1 at `-j
12`, `make signoff SIGNOFF_PARTS=signoff-eco` took 2 hours 35 minutes, with
DRC draws beside it for its first 110 minutes (s33 73 minutes, t39 52
minutes). On the layouts of release 1.1 at `-j 12`, s36 took 65 minutes, s37
65 minutes, t45 62 minutes and t47 67 minutes. On the layouts of aa04606 at `-j 10` with patience 4, s44 took 84 minutes
and t54 67 minutes, each with nothing else running for most of its time;
two earlier slice runs beside layout and bench runs (s40, s43) ran out of
time in the gate-level builds. A slice run needs about 20 GB of memory,
and a top run's driver alone took 11 GB: t59's first start was stopped by
the kernel for want of memory while the ECO self-test's five rounds ran
beside it, so run nothing large beside a sign-off.
`make own-checks CHECK_BIN=eco` runs the own checks on the bin alone, and
`make standalone-sdc-selftest` and `make own-checks-selftest` their
self-tests. `make eco-selftest` runs the ECO round on the slice's base with
a 0.2% budget, a budget of 0, an SLVT cap of 1%, two untouched cells that
trade places and one more grid shape; on commit e608b9f, on s45, every case
failed as it must (the round needs 635 cells there, timed on the flow's
SPEF; 508 s).
