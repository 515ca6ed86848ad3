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
@@ROWS@@

## Status

@@STATUS@@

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
signoff`, outside the landing check. A whole run took @@SLICETIME@@ minutes for the slice
(s25) and @@TOPTIME@@ minutes for the top (t33).
