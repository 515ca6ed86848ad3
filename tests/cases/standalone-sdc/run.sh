#!/bin/bash
# The slice's func constraints written out must time as the originals do at
# SS. The same file with the helper's source put back, a copy with the port
# budgets counted from the ideal clock edge and a missing SPEF must all fail.
set -u
build=${BUILD:-build}
work=$build/checks/selftest/standalone-sdc
rm -rf "$work"
mkdir -p "$work/good" "$work/sources" "$work/ideal_edge"
failures=0
source "$(dirname "$0")/../expect.sh"
level=(--level dwe_slice --modes func --netlist "$build/dwe_slice/final.v" --spef "$build/dwe_slice/final.spef")

expect write pass "wrote" \
  python3 scripts/standalone_sdc.py write "${level[@]}" --work "$work/write" --out "$work/good"

expect good pass "PASS (setup and hold" \
  python3 scripts/standalone_sdc.py check "${level[@]}" --standalone-dir "$work/good" --work "$work/good_check"

# the written file with the helper read again
{ cat "$work/good/dwe_slice_func.sdc"; echo "source /opt/signoff/sdc.tcl"; } > "$work/sources/dwe_slice_func.sdc"
expect sources fail "still sources a file" \
  python3 scripts/standalone_sdc.py check "${level[@]}" --standalone-dir "$work/sources" --work "$work/sources_check"

# helper lines dropped and the budgets left as they stand, from the ideal edge
{
  head -n 1 "$work/good/dwe_slice_func.sdc"
  sed -e '/^source /d' -e '/at_mean_arrival/d' -e '/TIMING_VIEWS/d' -e '/^}$/d' -e 's/{\*}\$core/-clock core_clk/' \
    constraints/dwe_slice_func.sdc
} > "$work/ideal_edge/dwe_slice_func.sdc"
expect ideal_edge fail "worst slacks differ" \
  python3 scripts/standalone_sdc.py check "${level[@]}" --standalone-dir "$work/ideal_edge" --work "$work/ideal_edge_check"

expect unresolved fail "unresolved helper call" \
  python3 scripts/standalone_sdc.py lint constraints/dwe_slice_func.sdc

expect missing_spef fail "cannot run: missing" \
  python3 scripts/standalone_sdc.py check --level dwe_slice --modes func --netlist "$build/dwe_slice/final.v" \
  --spef "$work/none.spef" --standalone-dir "$work/good" --work "$work/missing_spef"

verdict standalone-sdc
