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
the placed and routed slice (s34). The bin's ECO rounds change 0.6% of the
cells and none of what the picture shows.

## Release 1.0.1

Release 1.0.1 is commit ede9ac1: the commit that adds the bin's whole
sign-offs s30 and t37 to the hand-off (915a5de), with the landing check's
flow run as side-by-side make calls. The commits after it change records,
documents, the pending list's project rows and the closing line of `make
signoff` only. Against release 1.0 (commit 05d572f) the
design, the base's flow and the base's layouts are unchanged; what changed is
how the bin is held and what the hand-off carries:

- The bin's configurations hold `core_clk` to 0.680 ns themselves (a goal on
  `period_core_clk_ns`, since the locked limits allow the base's 0.703 ns).
  Run with the base's functional constraints, both fail that goal at
  0.703 ns while their timing passes.
- The bin's ECO round moves no start cell that it does not resize, fails on
  one that stands elsewhere, and compares every supply shape before and
  after. Both bin configurations keep `placement` (the top names the four
  cells that its round resized to wider cells under `except`), and the top
  keeps its grid-only layers V7, M8, V8 and M9. The rounds rebuilt s26 and
  t34 with the same DEF, byte for byte.
- `make views` hands over each level's routed database (`.odb` and DEF) and
  the summary and `report.json` of the whole sign-off that signed it off, and
  the manifest names each file's run and commit.
- Further DRC draws of sign-off's windows with other seeds (`make
  drc-draws`, `make drc-union`): on the slice, four on the base's GDS and two
  on the bin's, none with a marker; the slice's windows checked rise from 84
  of 420 (20%) to 250 (59.5%) on the base, 185 (44.0%) on the bin, and 280
  (66.7%) on the two together, whose GDS differ only at the round's cells.
  On the top, four further draws on the base's GDS (seeds 1 to 4) and two
  on the bin's (seeds 5 and 6), none with a marker: the windows checked rise
  from 509 of 2,542 (20.0%) to 1,311 (51.6%) on the base, 957 (37.6%) on the
  bin and 1,551 (61.0%) on the two together
  (`runs/s31_t39_clean_clone_signoff_and_drc.rst`).
- The landing check extracts each base level once (the ECO rounds take the
  base's hand-off extraction) and runs the top's layout beside the slice's
  ECO round and extractions:
  51 minutes alone on a clean clone of ede9ac1 with an empty HOME, against
  69 minutes for 136ec25.

Status at release 1.0.1:

- The **1.42 GHz base is signed off**: its layouts s24 and t32 are those of
  release 1.0, rebuilt byte for byte (DEF and netlist), and its whole
  sign-offs stand: s25 (commit b797e87) and t33 (commit 3102dc0), and s29 and
  t36 from a clean clone of 05d572f with `make signoff`, and s31 and t38
  from a clean clone of the release commit with `make signoff`, each
  SIGNOFF PASS with the same figures. The hand-off carries s29's and t36's reports.
- The **1.47 GHz bin is signed off** under the new configurations: the whole sign-offs s30 (slice)
  and t37 (top), run with `make signoff SIGNOFF_PARTS=signoff-eco
  SIGNOFF_ARGS=--record` on commit 96a1b16 (whose RTL, constraints,
  configurations and layout scripts the release keeps; later commits change
  the extraction's thread count, the landing check and the DRC union) on
  the layouts that the new round rebuilt, end in SIGNOFF PASS, and every sign-off figure equals that
  of s28 and t35 but the simulator's own time. Their `frozen` checks keep
  placement (and, at the top, the grid layers) and their goals hold
  `core_clk` at 0.680 ns. The own checks pass on s26 and t34 in the same
  run. s33 and t39, from a clean clone of the release commit with `make
  signoff`, end in SIGNOFF PASS with the same figures. The hand-off carries
  s30's and t37's reports.
- `make signoff` from clean clones of release 1.0.1 (no `build/`, empty
  HOME, no lock folder, `SIGNOFF_JOBS=12`, `--record`) ran each of its
  parts whole: `signoff-base` in a first clone (s31, t38 and the base's own
  checks; the run was then ended in the bin's part, after its slice s32)
  and `signoff-eco` in a second (s33, t39 and the bin's own checks, 2 hours
  35 minutes). Every whole run is SIGNOFF PASS with every figure of s29,
  t36, s30 and t37 but the simulator's own time, the own checks pass with
  the figures below, and the layouts equal the release's (DEF, netlist, and
  GDS but for stream dates). It did not run as one uninterrupted command
  (`runs/s31_t39_clean_clone_signoff_and_drc.rst`).

## Targets and results

Each figure names the run that made it (`runs/runs.csv`, the records in
`runs/`, and the sign-off's own figures in `runs/signoff.csv`) and the
commit it was run on. Layout runs: s24 and t32 (base, built by commit
a44e98d and, byte for byte, by 05d572f), s26 and t34 (the bin's ECO rounds,
rebuilt byte for byte at 05d572f and by the round of b958056). Sign-off
runs: s25 (b797e87), t33 (3102dc0), s27 (219a98e), s28, t35, s29 and t36
(05d572f), s30 and t37 (96a1b16, the bin under the configurations of release
1.0.1), s31, t38 and s32 (ede9ac1 from a clean clone), s33 and t39 (ede9ac1
from a second clean clone); every figure of s31 to t39 equals that of s29,
t36, s30 or t37 but the simulator's time. Figures that rest on the
kit's abstract, typical-only SRAM views are estimates (see
`doc/integration.rst`, Estimates).

| target | specification | 1.42 GHz base | run | 1.47 GHz bin | run |
| --- | --- | --- | --- | --- | --- |
| main clock period | 703 ps base, 680 ps bin | 703 ps | s25, t33 | 680 ps | s27, s28, s30, s33, t35, t37, t39 |
| setup at SS with OCV, slice | slack >= 0 | +37.6 ps | s25 | +24.6 ps | s27, s28, s30, s33 |
| hold, every corner and mode, slice | slack >= 0 | +9.3 ps at FF | s25 | +12.0 ps at FF | s27, s28, s30, s33 |
| setup at SS with OCV, top | slack >= 0 | +37.4 ps | t33 | +22.4 ps | t35, t37, t39 |
| hold, every corner and mode, top | slack >= 0 | +16.3 ps | t33 | +18.1 ps at FF | t35, t37, t39 |
| flat timing, both levels together, both modes | slack >= 0 | setup +25.3 ps at SS, hold +9.3 ps at FF | s24 with t32 (`make flat-timing`) | setup +15.5 ps at SS, hold +12.2 ps at FF | s26 with t34 (`make own-checks CHECK_BIN=eco`) |
| cells touched by an ECO round | at most 4% of the level's cells | | | slice 0.55% (632 cells), top 0.59% (257 cells) | s28, s30, s33, t35, t37, t39 (`goals`) |
| SLVT share | at most 28% per level | slice 16.3%, top 8.9% | s24, t32 (`make slvt-share`) | slice 16.2%, top 8.8% | s26, t34 |
| routing | no overflow, no router marker | 0 markers | s25, t33 | 0 markers | s28, s30, s33, t35, t37, t39 |
| K = 8 rate | >= 15.2 channel-pixels a cycle (stall-free 16) | 15.28 | s25, t33 (`bench`) | 15.26 (fabric at 1 GHz against 680 ps) | s28, s30, s33, t35, t37, t39 |
| K = 31 rate | >= 3.8 (stall-free 4) | 3.95 | s25, t33 | 3.95 | s28, s30, s33, t35, t37, t39 |
| cells, slice | about 72,000; sign-off fits 110,000 synthesized | 103,567 synthesized, 113,944 routed | s25 | 114,511 routed | s28, s30, s33 |
| cells, top | about 30,000 | 28,191 synthesized, 43,339 routed | t33 | 43,555 routed | t35, t37, t39 |
| die area | slice at most 40,817 um2, top 248,285 um2 | 297.0 x 137.43 um, 610.2 x 406.89 um | s25, t33 (`goals`) | the same (frozen) | s30, s33, t37, t39 (`frozen`) |
| static drop, slice share, fed at the top's M7 crossings | 1% | 0.66% VDD, 0.61% VSS | s25 | 0.68% VDD, 0.63% VSS | s28, s30, s33 |
| static drop, top share, fed along the M9 pins | 2% | 0.84% VDD, 0.89% VSS (slices at 187.4 mW each) | t33 | 0.86% VDD, 0.92% VSS (slices at 193.1 mW each) | t35, t37, t39 |
| static drop of a rail, slice and top together | 3% | 1.50% VDD, 1.50% VSS | s25 + t33 | 1.54% VDD, 1.55% VSS | s28 + t35, s30 + t37, s33 + t39 |
| clock skew, any clock of a level | 80 ps | slice 22.8 ps, top 66.3 ps at SS | s24, t32 (`make clock-skew`) | slice 22.8 ps, top 66.4 ps at SS | s26, t34 |
| clock-path slew at TT | 60 ps (sign-off's ceiling) | slice 44.7 ps, top 47.0 ps | s24, t32 (`make clock-slew`) | slice 44.7 ps, top 47.0 ps | s26, t34 |
| scan shift through every chain | no mismatch | 8 slice and 38 top chains, 0 mismatches | s24, t32 (`make scan-shift`) | the same | s26, t34 |
| four-state reset run | no unknown control output | none unknown | `make xcheck` on the RTL | none unknown (the same RTL) | `make own-checks CHECK_BIN=eco` |
| testbench | every run passes | all runs pass | s25, t33 (`bench`) | all runs pass | s28, s30, s33, t35, t37, t39 |
| coverage | 90% of lines and branches | slice 100% and 99.7%, top's RTL 99.6% and 98.8% | s25, t33 | the same figures (same RTL and bench) | s28, s30, s33, t35, t37, t39 |
| mutants | 26 of 30 and 14 of 20 caught | slice 30 and 14, top 29 and 20 | s25, t33 | the same figures | s28, s30, s33, t35, t37, t39 |
| power on the workload, TT (estimate) | | slice 187.4 mW, top 795.1 mW | s25, t33 | slice 193.1 mW, top 819.1 mW | s28, s30, s33, t35, t37, t39 |

## Hand-off

`make views` builds the hand-off set of both levels of both bins in
`build/handoff/base/LEVEL/` and `build/handoff/eco/LEVEL/`: GDS, the routed
database (`.odb` and DEF), LEF, Liberty at SS, TT and FF, the routed netlist,
SPEF for each corner (the sign-off's extraction), stand-alone constraints of
the `func` and `shift` modes, and the summary and `report.json` of the whole
sign-off that signed the layout off: s29 and t36 for the base, s30 and t37 for
the bin. Each bin's manifest names every file's run and commit, and `make
views` fails unless each report is a SIGNOFF PASS of the handed-off DEF and,
but for the stream's time stamps, of its GDS. `doc/integration.rst` tells
chip integration how to place, feed, clock, reset, constrain and test the
engine, and which views, database and report belong to which bin.

## Open items

The rows of `signoff/pending` (the project's own rows; no sign-off check
fails) and what else is not done:

- Seven mutants survive the bench, each with the reason found in the RTL
  (`runs/bench_mutants.rst`): slice s91, s94, s97, s99, s107 and s109, top
  t19. The bars are met (slice 30 of 30 and 14 of 20, top 29 of 30 and 20 of
  20, s25, t33, s28, t35).
- The top's drop is judged with its supplies held along its whole M9 pins,
  since no bump map has been given: 0.84% and 0.89% in the base (t33), 0.86%
  and 0.92% in the bin (t35), against 2%. The chip's bumps must give the
  same or a lower drop.
- The slices' registers are clocked 29 ps after the top's own at SS (t32),
  because the slice view's clock-tree path is shorter than the flat latency;
  the skew, 66.3 ps (66.4 ps in the bin), is within the 80 ps limit.
- Figures that rest on the memories' typical-only views are estimates: every
  SS and FF timing figure of a memory path, the Liberty views at SS and FF,
  the memories' share of power and drop.
- The kit has one set of extraction rules, so the hand-off's SPEF files of
  the three corners hold the same parasitics.
- Sign-off's DRC has checked part of each die, not all of it: with the
  further draws, 1,311 (51.6%) of the top's 2,542 windows on the base's GDS,
  957 (37.6%) on the bin's and 1,551 (61.0%) on the two together; 250 of the
  slice's 420 (59.5%) on the base, 185 (44.0%) on the bin and 280 (66.7%)
  together. No draw found a marker. A top draw took 38 to 56 minutes at
  `-j 13` alone.
- `make signoff` from a clean clone of release 1.0.1 ran as two commands in
  two clones (`signoff-base` whole in the first, `signoff-eco` whole in the
  second), not as one.
- The ECO round's self-test (`make eco-selftest`) keeps a case that no
  longer fails: on s24 the round needs 164 cells (0.14%) when timed on the
  flow's SPEF, below the case's 0.2% budget, so it passes and writes a
  database. The case stays in as a listed miss; a budget of 0 fails as it
  must, as do the SLVT cap, the moved cell and the changed grid.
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
points and the routed-layout gate (router markers and negative slack must be
listed in `signoff/pending`), each with its self-test, and equivalence of
the routed netlists with the RTL. The function checks of both levels run
side by side and beside the flow, and the checks after the flow run side by
side, with the self-tests of the hand-off manifest and of the DRC window
union. `build/ci/times.txt` gives each part's time.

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
DEF again those of s24, t32, s26 and t34.

The whole sign-offs of both levels of both bins and the own checks on each
bin's layouts run with `make signoff`, outside the landing check, one whole
run at a time (`SIGNOFF_JOBS`, 8 by default; `SIGNOFF_ARGS=--record` adds the
figures to `runs/signoff.csv`). At `-j 10` a slice run took 61 to 66 minutes
and a top run 65 to 69 minutes, and the whole `make signoff` from a clean
clone of 05d572f 4 hours 30 minutes. From a clean clone of ede9ac1 at `-j
12`, `make signoff SIGNOFF_PARTS=signoff-eco` took 2 hours 35 minutes, with
DRC draws beside it for its first 110 minutes (s33 73 minutes, t39 52
minutes). A slice run needs about
20 GB of memory.
`make own-checks CHECK_BIN=eco` runs the own checks on the bin alone, and
`make standalone-sdc-selftest` and `make own-checks-selftest` their
self-tests.
