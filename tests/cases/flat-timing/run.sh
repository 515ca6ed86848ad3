#!/bin/bash
# Flat timing must fail without the routed top, and on the top's latest
# netlist against a 300 ps core clock. Until the top is routed, that netlist
# has no parasitics, so this case checks the script and not the design.
set -u
here=$(dirname "$0")
build=${BUILD:-build}
work=$build/checks/selftest/flat-timing
mkdir -p "$work/constraints"
failures=0
source "$here/../expect.sh"

expect missing_top fail "cannot run: missing" \
  make --no-print-directory -f checks.mk flat-timing BUILD="$build" CHECKS_OUT="$work/missing_top" \
  FLAT_TOP_NETLIST="$work/none.v"

top=""
for stage in final route cts place; do
  if [ -s "$build/dwe_top/$stage.v" ]; then
    top=$build/dwe_top/$stage.v
    break
  fi
done
if [ -z "$top" ]; then
  echo "selftest: no netlist of the top in $build/dwe_top"
  failures=$((failures + 1))
else
  # The flow may rewrite the netlist while this runs, so a copy is timed.
  cp "$top" "$work/top.v"
  spef=""
  if [ "$top" = "$build/dwe_top/final.v" ]; then
    spef=$build/dwe_top/final.spef
  fi
  for mode in func shift; do
    cat constraints/dwe_top_$mode.sdc "$here/tight.sdc" > "$work/constraints/dwe_top_$mode.sdc"
  done
  expect tight_clock fail "worst setup slack -" \
    make --no-print-directory -f checks.mk flat-timing BUILD="$build" CHECKS_OUT="$work/tight_clock" \
    FLAT_TOP_NETLIST="$work/top.v" FLAT_TOP_SPEF="$spef" FLAT_SDC="$work/constraints" FLAT_ONLY=func_SS
fi

verdict flat-timing
