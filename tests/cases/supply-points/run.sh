#!/bin/bash
# DEFs made up for the check: slice.def has two VDD straps and one VSS strap,
# moved.def moves the second VDD strap, no_vss.def has no VSS pin.
set -u
here=$(dirname "$0")
work=${BUILD:-build}/checks/selftest/supply-points
mkdir -p "$work"
failures=0
source "$here/../expect.sh"
check() { make --no-print-directory check-supply-points BUILD="$work/build" SUPPLY_POINTS_TOML="$work/ref.toml" SUPPLY_POINTS_DEF="$1"; }

make --no-print-directory supply-points SUPPLY_POINTS_DEF="$here/slice.def" SUPPLY_POINTS_TOML="$work/ref.toml" > "$work/ref.log" 2>&1
expect same pass "matches" check "$here/slice.def"
expect moved fail "is not the one" check "$here/moved.def"
expect no_vss fail "no VSS pin shapes" check "$here/no_vss.def"
expect missing fail "No such file" check "$work/none.def"
verdict supply-points
