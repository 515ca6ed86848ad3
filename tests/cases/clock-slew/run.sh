#!/bin/bash
# The slice's constraints with a 20 ps clock-path limit added must fail on
# the routed slice, and a missing parasitics file must fail as a check that
# cannot run.
set -u
here=$(dirname "$0")
build=${BUILD:-build}
work=$build/checks/selftest/clock-slew
mkdir -p "$work/constraints"
failures=0
source "$here/../expect.sh"

for mode in func shift; do
  cat constraints/dwe_slice_$mode.sdc "$here/limit.sdc" > "$work/constraints/dwe_slice_$mode.sdc"
done

expect tight_limit fail "FAIL (.* over the limit)" \
  python3 scripts/clock_slew.py --level dwe_slice --netlist "$build/dwe_slice/final.v" --spef "$build/dwe_slice/final.spef" \
  --sdc-dir "$work/constraints" --work "$work/tight_limit" --jobs "${CHECK_THREADS:-4}"

expect missing_spef fail "cannot run: missing" \
  python3 scripts/clock_slew.py --level dwe_slice --netlist "$build/dwe_slice/final.v" --spef "$work/none.spef" \
  --work "$work/missing_spef"

verdict clock-slew
