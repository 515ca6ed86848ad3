# Giluwe-DWE

Giluwe-DWE is the strip-band depthwise convolution engine of the NPU. It
filters each channel of an INT8 image with a 1xK horizontal kernel and then a
Kx1 vertical kernel, for any K from 3 to 31, and requantizes the result to
INT8. It takes layers and returns results over 256-bit AXI4-Stream ports on
the fabric clock (1.0 GHz) and computes on the main clock (1.42 GHz, 703 ps;
1.47 GHz, 680 ps, in the premium bin). It is built in ASAP7 as four identical
hardened slices (`dwe_slice`, four lanes each) under one top level
(`dwe_top`), with 60 SRAM macros.

![dwe_top, routed](doc/images/dwe_top_final.png)

The picture shows the routed top of run t32: four slices, the spine with the
reorder banks at its ends and the thermal keep-out, the south strip with
every pin, and the M9 supply straps. `doc/images` also holds the placed top
and the placed and routed slice (s24). They were drawn by `make images`
(`flow/common/save_image.tcl`) at 0.25 um a pixel and scaled to 900 pixels
wide.

## RTL freeze

The RTL was frozen at commit 2ce3847. One change followed, for the review
finding that the slice's `out_last` served no function (FR-4 in
`doc/design_review.rst`): the reorder buffer checks it against its own band
count (commit 1ce6f5b). Every layout and sign-off figure below comes from
that RTL. A later change to `rtl/` needs a reason from a report, a review
finding or a failing test, named in its commit message.

## Targets and results

Figures come from the runs named beside them (`runs/runs.csv`, the records
in `runs/` and the sign-off's own figures in `runs/signoff.csv`). s24 and
t32 are the routed slice and top that `make` builds from commit a44e98d and
later (the landing check rebuilt both DEFs byte for byte). s25 is the
slice's whole sign-off of s24 and t33 the top's whole sign-off of t32.
Figures that rest on the kit's abstract, typical-only SRAM views are
estimates.

| target | specification | 1.42 GHz base | run | 1.47 GHz bin | run |
| --- | --- | --- | --- | --- | --- |
| main clock, slice, setup at SS with OCV | 703 ps (680 ps in the bin), slack >= 0 | +37.6 ps (sign-off); +33.3 ps in the flow's report | s25 | +18.9 ps in the round's report (start +14.7 ps on sign-off's parasitics) | s26 |
| hold, slice, every corner and mode | >= 0 | +9.3 ps at FF | s25 | +12.2 ps at FF | s26 |
| main clock, top, setup at SS with OCV | 703 ps (680 ps), slack >= 0 | +37.4 ps (sign-off); +25.3 ps in the flow's report | t33 | +15.5 ps in the round's report (start -23.7 ps on sign-off's parasitics) | t34 |
| hold, top, every corner and mode | >= 0 | +16.3 ps | t33 | +18.2 ps at FF | t34 |
| flat timing, both levels together | slack >= 0 | setup +25.3 ps at SS, hold +9.3 ps at FF, both modes | s24 with t32 (`make flat-timing`) | setup +15.5 ps at SS, hold +12.2 ps at FF, both modes | s26 with t34 (`make flat-timing-eco`) |
| touched cells of an ECO round | at most 4% of the level's cells | | | slice 632 (0.55%), top 257 (0.59%) | t34 |
| routing, both levels | no overflow, no router marker | 0 markers; global routes at most 25 tracks over the router's derated capacity, none over the real one | s24, t32 | 0 markers | t34 |
| K = 8 rate | >= 15.2 channel-pixels a cycle (stall-free 16) | 15.28 (the bench fails below 15.2) | bench `+test=workload` | same RTL | |
| K = 31 rate | >= 3.8 (stall-free 4) | 3.95 (the bench fails below 3.8) | bench `+test=workload` | same RTL | |
| cells, slice | about 72,000; sign-off fits 110,000 | 103,567 synthesized, 113,944 routed | s24 | 114,511 routed | s26 |
| cells, top | about 30,000 | 28,191 synthesized, 43,339 routed (6,380 hold buffers, 18,922 in t29) | t32 | 43,555 routed | t34 |
| SLVT share | at most 28% per level | slice 16.3%, top 8.9% | s24, t32 (`make slvt-share`) | slice 16.2%, top 8.8% | t34 |
| die area | slice at most 40,817 um2, top 248,285 um2 | 297.0 x 137.43 um (40,817), 610.2 x 406.89 um (248,285) | s25, t33 (`goals`) | frozen | |
| slice utilization | 63% | 63.4% placed, 64.7% routed | s24 | | |
| channel between slices | at most 12 um | 11.88 um | t32 (`make check-floorplan`) | frozen | |
| slice routing layers | M1-M6 | M1-M6, supply pins on M6, nothing on M7 | s24 | frozen | |
| static IR drop, slice share, fed at the top's M7 crossings | 1% | 0.66% on VDD, 0.61% on VSS (4.6 mV) | s25 | | |
| static IR drop, top share, fed along the M9 pins | 2% | 0.84% on VDD, 0.89% on VSS (6.3 mV), each slice loaded with s25's 187.4 mW at its 775 crossing pins | t33 | | |
| IR drop of a rail, slice and top together | 3% | VDD 0.66% + 0.84% = 1.50%, VSS 0.61% + 0.89% = 1.50% | s25, t33 | | |
| clock skew, any clock of a level | 80 ps (the share of the crossings' bound at 680 ps) | slice 22.8 ps, top 66.3 ps at SS (88.2 ps in t29) | s24, t32 (`make clock-skew`) | not measured | |
| clock-path slew at TT | 60 ps (sign-off's ceiling) | slice 44.7 ps, top 47.0 ps | s24, t32 (`make clock-slew`) | | |
| scan shift through every chain | no mismatch | 8 slice chains (2,692 or 2,693 flops) and 38 top chains, 0 mismatches | s24, t32 (`make scan-shift`) | | |
| four-state reset run | no unknown control output | none unknown | `make xcheck` | same RTL | |
| testbench | every run passes | 12 of 12 runs | s25, landing check | same RTL | |
| coverage | 90% of lines and branches | slice 100% and 99.7%; top's RTL 99.6% and 98.8% | s25, landing check | same RTL | |
| mutants | 26 of 30 and 14 of 20 caught | slice 30 of 30 and 14 of 20; top 29 of 30 and 20 of 20 | s25, landing check | same RTL | |
| power on the workload | (estimate) | slice 187.4 mW, top 795.1 mW with the slices | s25, t33 | | |

## Status

The 1.42 GHz base is **signed off**: the slice's whole sign-off s25 and the
top's t33 both end in SIGNOFF PASS, on the layouts s24 and t32 that `make`
builds, and every own check passes on them. The 1.47 GHz bin is **not signed
off**: its ECO rounds (s26, t34) meet 680 ps in the rounds' own reports and
in flat timing, and a partial sign-off of s26 (`frozen`, `placement`,
`electrical`, `parasitics`, `slack`, `corners`) passed at 680 ps, but the
whole sign-offs of the bin have not run. The sign-off's pending list
(`signoff/pending`) is empty, since nothing fails in the base's whole runs;
what is still open is listed below.

Done:
- the specification, the interface specification and the review table,
  with the findings of the first full pass (FR-1 to FR-6);
- the RTL of both levels at full size (LANES = 4), every unit and all 60
  macros; the reference model and the top-level testbench, whose twelve runs
  pass;
- synthesis, floorplan, grid, scan with a scan enable tree built by one
  script for both levels, clock tree, routing, GDS and hand-off views
  (`make views`, with stand-alone constraints) at both levels with no router
  marker;
- the slice's whole sign-off s25: SIGNOFF PASS; the top's whole sign-off
  t33: SIGNOFF PASS, its drop 0.84% and 0.89% with each slice loaded with its
  own run's power at its crossing pins, `levels` on s25;
- the own checks (scan shift through all 38 chains, four-state reset
  simulation, SLVT share, clock slew, flat timing, clock skew and insertion
  delay) in `make signoff`, each with its self-test, passing on s24 and t32;
  coverage and mutants in the landing check;
- the bin's ECO stage (`eco/`, `eco.mk`, `make flat-timing-eco`) with its
  own constraints and sign-off configurations, run on the base's final
  layouts.

Open:
- `make signoff` from a clean checkout has not run as one command: the
  whole runs s25 and t33 ran from checkouts of commits b797e87 and 3102dc0
  on the layouts that the landing check rebuilt byte for byte, and the own
  checks ran on the same layouts;
- the top's drop is judged with its supplies fed along its whole M9 pins,
  since no bump map has been given;
- seven mutants survive the bench (slice: six control mutants that the
  bench's analysis finds equivalent or out of reach from the ports; top: one
  redundant idle guard), each with its reason in `runs/bench_mutants.rst`;
- the bin: the whole sign-off of both ECO configurations, its hand-off set
  in `make views` with stand-alone constraints, its own checks, and `make
  signoff` over both bins; release 1.0 is not declared;
- the landing check's time was measured beside the slice's sign-off, not
  alone (27 minutes);
- the slices' registers are clocked 29 ps after the top's own at SS, because
  the slice view's clock tree path is shorter than the flat latency; the
  skew (66.3 ps) is within the 80 ps limit.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | RTL, one module per file |
| `tb/` | reference model, top-level testbench, macro models |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan, clock tree and routing scripts and settings |
| `eco/` | the timing ECO round of the 1.47 GHz bin (`eco.mk` holds its targets) |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks |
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
full size through GDS and the hand-off views (`make views`) at both levels,
sign-off's early constraint check on each placed level, the floorplan and
scan check, the placement and supply check, the check of the slice's feed
points and the routed-layout gate (router markers and negative slack must be
listed in `signoff/pending`), each with its self-test, and equivalence of
the routed netlists with the RTL. The function checks of both levels run
side by side and beside the flow, and the checks after the flow run side by
side. `build/ci/times.txt` gives each part's time.

On a clean checkout of commit a44e98d, with an empty HOME, the landing
check passed in 27 minutes (function checks 1,602 s, flow 705 s, checks
after the flow 388 s), against 48 minutes before (commit 213cefb). It ran
beside the slice's whole sign-off, so it was not measured alone. Its DEFs of
both levels were the same, byte for byte, as those of s24 and t32. Later
commits change records, documents and the sign-off's pending list only.

The whole sign-off of both levels and the own checks run with `make
signoff`, outside the landing check. A whole run took 92 minutes for the slice
(s25, at `-j 4`, beside the landing check) and 68 minutes for the top
(t33, at `-j 8`). `make signoff` runs them at `SIGNOFF_JOBS` (4).
