# Giluwe-DWE

Giluwe-DWE is the strip-band depthwise convolution engine of the NPU. It
filters each channel of an INT8 image with a 1xK horizontal kernel and then a
Kx1 vertical kernel, for any K from 3 to 31, and requantizes the result to
INT8. It takes layers and returns results over 256-bit AXI4-Stream ports on
the fabric clock (1.0 GHz) and computes on the main clock (1.42 GHz, 703 ps).
It is built in ASAP7 as four identical hardened slices (`dwe_slice`, four
lanes each) under one top level (`dwe_top`), with 60 SRAM macros.

![dwe_top after placement](doc/images/dwe_top_place.png)

The picture shows the placed top of run t19: four slices, the spine with the
reorder banks at its ends and the thermal keep-out, and the south strip with
every pin. It was drawn by `flow/common/save_image.tcl` at 0.25 um a pixel
and scaled to 900 pixels wide.

## Targets and results

Figures come from the runs named beside them. s15 and t20 are the landing
check's build of commit 7a3e22a, which holds the current RTL. The earlier
layouts (s13, t19), the slice's sign-off (s14) and the own checks' figures
were made from the RTL as it stood before commits 951a18c and 2ce3847, the
two RTL fixes listed under Status. Figures that rest
on the kit's abstract, typical-only SRAM views are estimates.

| target | specification | measured | run |
| --- | --- | --- | --- |
| main clock, slice, setup at SS with OCV | 703 ps, slack >= 0 | +16.1 ps | s14 (sign-off) |
| hold, slice, every corner | >= 0 | +8.0 ps | s14 (sign-off) |
| main clock, top, setup at SS | 703 ps, slack >= 0 | routed +1.3 ps (placed -41.6 ps) in t20; routed +9.8 ps (placed +27.7 ps) in t19 | t20, t19 |
| hold, top | >= 0 | -1.3 ps at FF in t20; -5.8 ps at SS and -9.3 ps at FF in t19 (open) | t20, t19 |
| top routing | no overflow, no router marker | 0 overflow, 0 markers | t19, t20 |
| slice, routed with the current RTL | slack >= 0 | setup +13.4 ps at SS, hold +8.2 ps at FF, 0 markers | s15 |
| K = 8 rate | >= 15.2 channel-pixels a cycle (stall-free 16) | 15.28 | bench `+test=workload`, s14 |
| K = 31 rate | >= 3.8 (stall-free 4) | 3.95 | bench `+test=workload`, s14 |
| cells, slice | about 72,000; sign-off fits 110,000 | 103,336 synthesized, 113,654 routed | s14 |
| cells, top | about 30,000 | 27,834 synthesized, 57,441 routed (28,993 buffers, most for hold) | t19 |
| SLVT share | at most 28% per level | slice 9.8%, top 8.6% | s13, t19 |
| slice utilization | 63% | 63.0% placed, 64.3% routed | s13 |
| channel between slices | at most 12 um | 11.88 um | t19 (`make check-floorplan`) |
| slice routing layers | M1-M6 | M1-M6, supply pins on M6 | s13 |
| static IR drop, slice share | 1% | VDD 1.93%, VSS 2.09% | s14 (open) |
| static IR drop, top share | 2% | not run | |
| testbench | every run passes | 12 of 12 runs | s14 |
| coverage | 90% of lines and branches | 100% lines, 99.4% branches | s14 |
| mutants | 26 of 30 and 14 of 20 caught | top 28 of 30 and 19 of 20 (commit 951a18c); slice 26 of 30 and 14 of 20 (7a3e22a) | landing check |
| slice power on the workload | (estimate) | 185.9 mW | s14 |
| scan shift through every chain | no mismatch | 38 chains, 0 mismatches | s13, t12 (`make scan-shift`) |
| four-state reset run | no unknown control output | none unknown | commit 2ce3847 (`make xcheck`) |
| clock-path slew at TT | 60 ps (sign-off's ceiling) | slice 53.7 ps, top 53.1 ps | s13, t19 (`make clock-slew`) |
| flat timing, both levels together | slack >= 0 | setup +9.8 ps at SS; hold -5.3 ps at FF (open) | t19 with s13 (`make flat-timing`) |
| 1.47 GHz bin by ECO | 680 ps at both levels | not started | |

## Status

Giluwe-DWE is **not signed off**. The items still open stand in
`signoff/pending`, each with its figure and cause.

Done:
- the specification, the interface specification and the review table, with
  the second review's five cases taken into the plan;
- the RTL of both levels at full size (LANES = 4), every unit and all 60
  macros, and the reference model and the top-level testbench, whose twelve
  runs pass;
- synthesis, floorplan, grid, scan, clock tree, routing and GDS at both
  levels with no router marker (s13, t19), and one whole sign-off of the
  slice (s14) with 25 checks passed;
- the own checks (scan shift through all 38 chains, four-state reset
  simulation, SLVT share, clock slew, flat timing) with their self-tests.

Open:
- the top misses hold at FF (1.3 ps in t20, 9.3 ps in t19), its placed
  setup slack in t20 is -41.6 ps on the ingress FIFO's read path (repaired
  to +1.3 ps by routing), and no whole sign-off of the top has run;
- the slice's IR drop (1.93% and 2.09% against 1%);
- RTL changes after s14, laid out in s15 and t20 but not yet signed off: a
  variable-offset part-select in
  `slice_ingress` that Yosys and the simulator read differently (it stopped
  the mutant check), and the reset of each slice's `out_last`, which the
  four-state simulation found unknown after reset;
- flat timing across the hierarchy misses hold by 5.3 ps at FF on 15 scan
  paths inside the top, and the top's IR drop with the slices' power has
  not run;
- mutants that survive the bench need better tests: three at the top (a
  slice's idle flag stuck at 1 in the drain wait, a vertical window's shadow
  write enable inverted, a bank compare of the corner-turn arbiter stuck at
  1; 28 of 30 and 19 of 20 caught) and ten at the slice, which passes the
  bars with 26 of 30 and 14 of 20 (landing check of 7a3e22a; the list is in
  its `mutants.csv`);
- the slice's `out_last` is not read by the top, whose reorder buffer counts
  words from the geometry, so a mutant that holds it at 1 survives; either
  the top should check it or the port should go;
- coverage (100% of lines and 99.4% of branches in s14) is not yet part of
  the landing check, and no make target builds the hand-off views of both
  levels yet;
- RTL freeze has not been declared;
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
command's `lock`, `design` and `bench` checks at both levels, the flow at
full size through GDS at both levels, sign-off's early constraint check on
each placed level, the floorplan and scan check, the placement and supply
check and the routed-layout gate (router markers and negative slack must be
listed in `signoff/pending`), each with its self-test, and equivalence of
the routed netlists with the RTL. On a clean checkout it took 30 minutes,
the function checks running beside the flow. The whole sign-off of both
levels and the own checks run with `make signoff`, outside the landing
check.
