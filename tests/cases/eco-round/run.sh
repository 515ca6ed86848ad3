#!/bin/bash
# The slice's ECO round must stop, and write no database, when its budget of
# touched cells (0.2%, and 0) or its SLVT cap is set below what the round
# needs, when a start cell that it did not resize stands elsewhere after the
# round, and when its power grid gained or lost a shape. The last two are bad
# inputs given by a script that the round sources after its legalization and
# route (ECO_TEST_HOOK). The five rounds run side by side.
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

eco_case() {
  local name=$1
  shift
  make --no-print-directory $makefiles eco-slice BUILD="$build" ECO_BASE="$work/base" \
    ECO_BUILD="$work/$name" ECO_THREADS=4 ECO_SIGNOFF_PARASITICS=0 "$@"
}
expect tight_budget fail "touched cells over the budget" eco_case tight_budget ECO_BUDGET_PCT=0.2 \
  > "$work/tight_budget.verdict" &
expect slvt_cap fail "SLVT share" eco_case slvt_cap ECO_SLVT_PCT=1 > "$work/slvt_cap.verdict" &
# The 0.2% budget binds only while the round needs more cells than that (on
# s45, timed on the flow's SPEF, it needs 635, 0.52%); a budget of 0 is
# below any round that changes a cell.
expect zero_budget fail "touched cells over the budget of 0" eco_case zero_budget ECO_BUDGET_PCT=0 \
  > "$work/zero_budget.verdict" &
ECO_TEST_HOOK=$(realpath "$here/swap_cells.tcl") \
  expect moved_cell fail "moved without being resized" eco_case moved_cell > "$work/moved_cell.verdict" &
ECO_TEST_HOOK=$(realpath "$here/grid_shape.tcl") \
  expect grid_shape fail "power grid shapes of" eco_case grid_shape > "$work/grid_shape.verdict" &
wait
# the cases ran in subshells: their verdict lines give the count
for case in tight_budget slvt_cap zero_budget moved_cell grid_shape; do
  cat "$work/$case.verdict"
  grep -q "as it must" "$work/$case.verdict" || failures=$((failures + 1))
done
for case in tight_budget slvt_cap zero_budget moved_cell grid_shape; do
  if [ -e "$work/$case/dwe_slice_eco/orfs/results/asap7/dwe_slice/eco/6_1_fill.odb" ]; then
    echo "selftest: $case wrote a database"
    failures=$((failures + 1))
  fi
done

verdict eco-round
