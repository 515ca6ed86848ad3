# Giluwe-DWE

Giluwe-DWE is the strip-band depthwise convolution engine of the NPU. It
filters each channel of an INT8 image with a 1xK horizontal kernel and then a
Kx1 vertical kernel, for any K from 3 to 31, and requantizes the result to
INT8. It takes layers and returns results over 256-bit AXI4-Stream ports on
the fabric clock (1.0 GHz) and computes on the main clock (1.42 GHz, 703 ps).
It is built in ASAP7 as four identical hardened slices (`dwe_slice`, four
lanes each) under one top level (`dwe_top`), with 60 SRAM macros.

![dwe_top, routed](doc/images/dwe_top_final.png)

The picture shows the routed top of run t29: four slices, the spine with the
reorder banks at its ends and the thermal keep-out, the south strip with
every pin, and the M9 supply straps. `doc/images` also holds the placed top
and the placed and routed slice (s20). They were drawn by `make images`
(`flow/common/save_image.tcl`) at 0.25 um a pixel and scaled to 900 pixels
wide.

## RTL freeze

The RTL is frozen at commit 2ce3847, the last commit that changed `rtl/`.
Every layout and sign-off figure below comes from that RTL. A later change
to `rtl/` needs a reason from a report, a review finding or a failing test,
named in its commit message.

## Targets and results

Figures come from the runs named beside them (`runs/runs.csv` and the
records in `runs/`). s20 and t29 are the routed slice and top of commit
d0f2b8f, which `make` rebuilds; the landing check of commit 213cefb
rebuilt the same figures. s21 is the slice's whole sign-off of s20 (commit d0f2b8f) and t26 the top's
whole sign-off of an earlier top (commit 5788431), both recorded in
`runs/signoff.csv`. Figures that rest on the kit's abstract, typical-only
SRAM views are estimates.

| target | specification | measured | run |
| --- | --- | --- | --- |
| main clock, slice, setup at SS with OCV | 703 ps, slack >= 0 | +13.2 ps | s21 (sign-off of s20) |
| hold, slice, every corner and mode | >= 0 | +7.9 ps | s21 (sign-off of s20) |
| main clock, top, setup at SS | 703 ps, slack >= 0 | +25.7 ps (sign-off); +5.0 ps in the flow's report of t29 | t26, t29 |
| hold, top, every corner and mode | >= 0 | +2.5 ps at FF (sign-off); +7.7 ps in the flow's report of t29 | t26, t29 |
| routing, both levels | no overflow, no router marker | 0 markers; global routes at most 23 tracks over the router's derated capacity, none over the real one | s20, t29 |
| K = 8 rate | >= 15.2 channel-pixels a cycle (stall-free 16) | 15.28 (the bench fails below 15.2) | bench `+test=workload` |
| K = 31 rate | >= 3.8 (stall-free 4) | 3.95 (the bench fails below 3.8) | bench `+test=workload` |
| cells, slice | about 72,000; sign-off fits 110,000 | 103,567 synthesized, 114,693 routed | s17, s20 |
| cells, top | about 30,000 | 28,250 synthesized, 55,650 routed (most of the rest hold buffers) | t26, t29 |
| SLVT share | at most 28% per level | slice 8.3%, top 7.9% | s20, t29 (`make slvt-share`) |
| slice utilization | 63% | 63.2% placed, 64.6% routed | s20 |
| channel between slices | at most 12 um | 11.88 um | t29 (`make check-floorplan`) |
| slice routing layers | M1-M6 | M1-M6, supply pins on M6, nothing on M7 | s20 |
| static IR drop, slice share, fed at the top's M7 crossings | 1% | 0.66% (4.6 mV), both supplies within it; 1.07% and 1.16% in s17 with M7 pairs every 14.04 um | s21, s17 |
| static IR drop, top share | 2% | 6.32% and 8.05% with the slices loaded on their centre lines (open) | t26 (sign-off) |
| testbench | every run passes | 12 of 12 runs | s21, landing check |
| coverage | 90% of lines and branches | slice 100% and 99.7%; top's RTL 99.6% and 98.8% | s21, landing check |
| mutants | 26 of 30 and 14 of 20 caught | slice 29 of 30 and 14 of 20; top 29 of 30 and 20 of 20 | s21, landing check |
| power on the workload | (estimate) | slice 186.0 mW, top 802 mW | s21, t26 |
| scan shift through every chain | no mismatch | 8 slice chains (2,692 or 2,693 flops) and 38 top chains, 0 mismatches | s20, t29 (`make scan-shift`) |
| four-state reset run | no unknown control output | none unknown | `make xcheck` |
| clock-path slew at TT | 60 ps (sign-off's ceiling) | slice 49.5 ps, top 55.1 ps | s20, t29 (`make clock-slew`) |
| flat timing, both levels together | slack >= 0 | setup +5.0 ps at SS, hold +7.7 ps at FF, both modes | t29 with s20 (`make flat-timing`) |
| 1.47 GHz bin by ECO | 680 ps at both levels | not started | |

## Status

Giluwe-DWE is **not signed off**. The items still open stand in
`signoff/pending`, each with its figure and cause.

Done:
- the specification, the interface specification and the review table;
- the RTL of both levels at full size (LANES = 4), every unit and all 60
  macros, frozen at commit 2ce3847; the reference model and the top-level
  testbench, whose twelve runs pass;
- synthesis, floorplan, grid, scan, clock tree, routing, GDS and hand-off
  views (`make views`) at both levels with no router marker;
- whole sign-offs of the slice (s14, s17, s21) and of the top (t26), recorded in
  `runs/signoff.csv`, with short excerpts in `signoff/reports/`;
- the own checks (scan shift through all 38 chains, four-state reset
  simulation, SLVT share, clock slew, flat timing) in `make signoff`, each
  with its self-test; coverage and mutants in the landing check.

Open:
- the slice's whole sign-off s21 passed 26 checks, its drop included
  (0.66%), and failed `electrical`: 33 scan enable pins at 324.8 ps of slew
  against 320 at SS, which the slice's repair does not see under the
  functional case analysis (the top's flow already repairs them);
- the top's whole sign-off (t26, 139 minutes) failed `ir` (6.32% and 8.05%
  against 2%) because the slices' pins were whole M6 straps, on whose middle
  the check loads each slice, and `drc` (58 M4 spacing markers at the
  memories' pin edges); both causes are changed in s19 and s20, and the top's
  whole sign-off has not run again on t29;
- `levels` at the top is open until the slice's whole sign-off passes on the
  layout that the top holds;
- the top's drop is judged with its supplies fed along its whole M9 pins,
  since no bump map has been given;
- eight mutants survive the bench (slice: `out_last` stuck at 1, which the
  top never reads and no port shows; seven that the bench's analysis finds
  equivalent or out of reach from the ports; top: one redundant idle guard),
  each with its reason in `runs/bench_mutants.rst`;
- the 1.47 GHz ECO.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | RTL, one module per file |
| `tb/` | reference model, top-level testbench, macro models |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan, clock tree and routing scripts and settings |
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
command's `lock`, `design`, `bench`, `mutants` and `coverage` checks at both
levels, the flow at full size through GDS and the hand-off views
(`make views`) at both levels, sign-off's early constraint check on each
placed level, the floorplan and scan check, the placement and supply check,
the check of the slice's feed points and the routed-layout gate (router
markers and negative slack must be listed in `signoff/pending`), each with
its self-test, and equivalence of the routed netlists with the RTL. On a
clean checkout of commit 213cefb it passed in 48 minutes, beside a
sign-off run, with the same layout figures as the runs above.
The function checks run beside the flow. The whole sign-off of both levels
and the own checks run with `make signoff`, outside the landing check; a
whole run took 60 minutes for the slice (s17; s21 took 80 beside the landing
check) and 139 minutes for the top (t26).
