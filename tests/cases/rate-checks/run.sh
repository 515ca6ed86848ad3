#!/bin/bash
# The rate check must fail on a figure below its goal without a row, on a
# run with no figure, a result mismatch, a crash, a timeout or a bench that
# missed its goal without saying so, the last four even with a row. Saved
# logs stand in for the simulator.
set -u
here=$(dirname "$0")
build=${BUILD:-build}
work=$build/checks/selftest/rate-checks
mkdir -p "$work"
failures=0
source "$here/../expect.sh"

printf 'open:rate-k31-b1   another test\nopen:rate-k8-b1x   a longer name\n# open:rate-k8-b1\n' > "$work/other_rows"
printf 'open:rate-k8-b1    the K = 8 band of one row\n' > "$work/listed"

# check CASE PENDING [OPTIONS]: the check on the logs of CASE
check() {
  local case=$1 pending=$2
  shift 2
  python3 scripts/rate_checks.py --tests rate_k8_b1 --work "$work/$case" --pending "$pending" \
    --run "bash $here/replay.sh $here/$case/{test}.log" "$@"
}

expect good pass "rate_k8_b1 at 0.703 ns: PASS 15.640" check good "$work/other_rows"
expect below_goal fail "no row open:rate-k8-b1" check below_goal "$work/other_rows"
expect listed_miss pass "rate_k8_b1 at 0.703 ns: listed miss 3.001" check below_goal "$work/listed"
expect no_figure fail "no FIGURE rate_k8_b1_pixels_per_cycle" check no_figure "$work/listed"
expect mismatch fail "result mismatch: egress mismatch" check mismatch "$work/listed"
expect crash fail "exit 139 without a bench verdict" \
  python3 scripts/rate_checks.py --tests rate_k8_b1 --work "$work/crash" --pending "$work/listed" \
  --run "bash $here/replay.sh $here/crash/{test}.log 139"
expect timeout fail "timed out after 1 s" \
  python3 scripts/rate_checks.py --tests rate_k8_b1 --work "$work/timeout" --pending "$work/listed" \
  --run "sleep 5" --timeout 1
expect silent_pass fail "the bench reported no miss" check silent_pass "$work/listed"
expect mixed pass "listed misses: rate_k8_b1" check mixed "$work/listed" --tests "rate_k8_b1 rate_short"

verdict rate-checks
