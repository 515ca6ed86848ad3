#!/bin/bash
# The X check must fail when one reset is held, since the ports then never
# reopen, and on a copy of the slice control whose busy flag has lost its
# reset, which leaves every slice's st_idle unknown.
set -u
here=$(dirname "$0")
build=${BUILD:-build}
work=$build/checks/selftest/xcheck
mkdir -p "$work"
failures=0
source "$here/../expect.sh"

expect held_core_reset fail "did not reopen" \
  make --no-print-directory -f checks.mk xcheck BUILD="$build" CHECKS_OUT="$work/held_core_reset" \
  XCHECK_PLUSARGS=+hold_reset=core

expect held_fab_reset fail "did not reopen" \
  make --no-print-directory -f checks.mk xcheck BUILD="$build" CHECKS_OUT="$work/held_fab_reset" \
  XCHECK_PLUSARGS=+hold_reset=fab

python3 "$here/break_rtl.py" rtl/slice_ctrl.sv "$work/slice_ctrl.sv" "busy <= 1'b0;" || failures=$((failures + 1))
expect busy_unreset fail "u_slice0.st_idle is X" \
  make --no-print-directory -f checks.mk xcheck BUILD="$build" CHECKS_OUT="$work/busy_unreset" \
  XCHECK_REPLACE="--replace rtl/slice_ctrl.sv=$work/slice_ctrl.sv"

verdict xcheck
