#!/bin/bash
# The slice's ECO round must stop, and write no database, when its budget of
# touched cells or its SLVT cap is set below what the round needs.
set -u
here=$(dirname "$0")
build=${BUILD:-build}
work=$build/checks/selftest/eco-round
failures=0
source "$here/../expect.sh"

# The round reads the base through links, so that the base's stages never run,
# and times it on the flow's SPEF, which is enough for the limits under test.
rm -rf "$work"
mkdir -p "$work/base/dwe_slice"
for file in final.odb final.spef gds.key; do
  if [ ! -s "$build/dwe_slice/$file" ]; then
    echo "selftest: no $build/dwe_slice/$file"
    echo "selftest eco-round: FAIL (cannot run)"
    exit 1
  fi
  ln -s "$(realpath "$build/dwe_slice/$file")" "$work/base/dwe_slice/$file"
done

# the Makefile includes eco.mk once the stage has landed
makefiles="-f Makefile"
grep -q "^include eco.mk" Makefile || makefiles="$makefiles -f eco.mk"

expect tight_budget fail "touched cells over the budget" \
  make --no-print-directory $makefiles eco-slice BUILD="$build" ECO_BASE="$work/base" \
  ECO_BUILD="$work/tight_budget" ECO_THREADS=4 ECO_SIGNOFF_PARASITICS=0 ECO_BUDGET_PCT=0.2
expect slvt_cap fail "SLVT share" \
  make --no-print-directory $makefiles eco-slice BUILD="$build" ECO_BASE="$work/base" \
  ECO_BUILD="$work/slvt_cap" ECO_THREADS=4 ECO_SIGNOFF_PARASITICS=0 ECO_SLVT_PCT=1

for case in tight_budget slvt_cap; do
  if [ -e "$work/$case/dwe_slice_eco/orfs/results/asap7/dwe_slice/eco/6_1_fill.odb" ]; then
    echo "selftest: $case wrote a database"
    failures=$((failures + 1))
  fi
done

verdict eco-round
