#!/bin/bash
# The bench check must pass a run that ends with BENCH PASS and exit 0, and
# fail a mismatch, a crash, a run with no verdict, a wrong exit and a
# time-out. The mismatch is the log of first_layers on the reorder buffer
# before commit 083080c. Saved logs stand in for the simulator.
set -u
here=$(dirname "$0")
build=${BUILD:-build}
work=$build/checks/selftest/bench-checks
mkdir -p "$work"
failures=0
source "$here/../expect.sh"

# check CASE [EXIT] [OPTIONS]: the check on the log of CASE, replayed with EXIT
check() {
  local case=$1 code=$2
  shift 2
  python3 scripts/bench_checks.py --work "$work/$case" --run "bash $here/../rate-checks/replay.sh $here/$case/{test}.log $code" "$@"
}

expect good pass "first_layers at 0.703 ns: PASS BENCH PASS" check good 0
expect old_rtl fail "FAIL result mismatch: egress mismatch () output 0 beat 2 of layer W=3 H=1 K=7 B=4 S=2 G=2" \
  check old_rtl 1
expect crash fail "crashed: exit 139 without a bench verdict" check crash 139
expect no_verdict fail "crashed: exit 0 without a bench verdict" check crash 0
expect wrong_exit fail "BENCH PASS, but exit 1" check good 1
expect timeout fail "timed out after 1 s" \
  python3 scripts/bench_checks.py --work "$work/timeout" --run "sleep 5" --timeout 1
expect no_tests fail "bench checks: FAIL (no tests)" check good 0 --tests ""
expect bad_replace fail "cannot run: rtl/no_such.sv is not a source" \
  check good 0 --files "$work/files.f" --replace rtl/no_such.sv=rtl/dwe_top.sv

verdict bench-checks
