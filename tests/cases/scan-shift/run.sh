#!/bin/bash
# A small stitched slice must pass the shift, and fail it with one chain link
# cut and with one flop bypassed. A missing netlist fails as a check that
# cannot run.
set -u
here=$(dirname "$0")
build=${BUILD:-build}
work=$build/checks/selftest/scan-shift
mkdir -p "$work"
failures=0
source "$here/../expect.sh"

shift_check() {
  make --no-print-directory -f checks.mk scan-shift BUILD="$build" CHECKS_OUT="$work/$1" \
    SCAN_SLICE_NETLIST="$work/$1.v" SCAN_TOP_NETLIST=
}

for netlist in good cut bypass; do
  python3 "$here/make_netlist.py" "$work/$netlist.v" "$netlist" || failures=$((failures + 1))
done
expect good pass "PASS (8 chains, 52 flops in shift" shift_check good
expect cut fail "chain 3: .* mismatches" shift_check cut
expect bypass fail "1 of 52 scan flops are on no chain" shift_check bypass
expect missing fail "cannot run: missing netlist" shift_check none

verdict scan-shift
