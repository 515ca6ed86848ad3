#!/bin/bash
# The slice's func constraints written out must time as the originals do at
# SS, for the base and for the 1.47 GHz bin (whose file reads the base's and
# redefines the clock). The same file with the helper's source put back, a
# copy with the port budgets counted from the ideal clock edge, the bin's
# file without its clock redefinition and a missing SPEF must all fail.
# Run through make standalone-sdc-selftest, which names the timer.
set -u
build=${BUILD:-build}
work=$build/checks/selftest/standalone-sdc
rm -rf "$work"
mkdir -p "$work/good" "$work/sources" "$work/ideal_edge" "$work/eco_good" "$work/eco_base_clock"
failures=0
source "$(dirname "$0")/../expect.sh"
timer=(--resolve-timer "${STANDALONE_TIMER:?run through make standalone-sdc-selftest}" --check-timer "$STANDALONE_TIMER")
level=(--level dwe_slice --modes func --netlist "$build/dwe_slice/final.v" --spef "$build/dwe_slice/final.spef" "${timer[@]}")
eco=(--level dwe_slice --modes func --suffix _eco --netlist "$build/dwe_slice_eco/final.v"
     --spef "$build/dwe_slice_eco/final.spef" "${timer[@]}")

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

expect eco_write pass "wrote" \
  python3 scripts/standalone_sdc.py write "${eco[@]}" --work "$work/eco_write" --out "$work/eco_good"

expect eco_good pass "PASS (setup and hold" \
  python3 scripts/standalone_sdc.py check "${eco[@]}" --standalone-dir "$work/eco_good" --work "$work/eco_good_check"

# the bin's file with its own clock lines dropped times at the base's period
sed -e '/^# end of .*dwe_slice_func.sdc/,$d' "$work/eco_good/dwe_slice_eco_func.sdc" \
  > "$work/eco_base_clock/dwe_slice_eco_func.sdc"
expect eco_base_clock fail "worst slacks differ" \
  python3 scripts/standalone_sdc.py check "${eco[@]}" --standalone-dir "$work/eco_base_clock" --work "$work/eco_base_clock_check"

expect missing_spef fail "cannot run: missing" \
  python3 scripts/standalone_sdc.py check --level dwe_slice --modes func --netlist "$build/dwe_slice/final.v" \
  --spef "$work/none.spef" "${timer[@]}" --standalone-dir "$work/good" --work "$work/missing_spef"

verdict standalone-sdc
