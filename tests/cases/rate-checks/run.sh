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
expect strict_miss fail "below the goal, and a row in the pending list does not hold" \
  check below_goal "$work/listed" --strict
expect strict_good pass "rate_k8_b1 at 0.703 ns: PASS 15.640" check good "$work/listed" --strict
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

# The slice's check has no listed misses: a figure below its goal fails, and
# so does every run that breaks. The sweep gives figures only, so a miss
# passes there and a broken run does not.
slice() {
  local mode=$1 case=$2
  shift 2
  python3 scripts/slice_rate.py "$mode" --work "$work/$case" --run "bash $here/replay.sh $here/$case/{test}.log" "$@"
}

expect slice_good pass "slice_k3_b6 (K = 3, B = 6, S = 4, W = 8, H = 24, G = 1): PASS 99.3%" \
  slice check slice_good --tests slice_k3_b6
expect slice_below_goal fail "slice_k3_b6_long .*: FAIL 93.9% of the ideal, goal 95%, below the goal" \
  slice check slice_below_goal --tests slice_k3_b6_long
expect slice_no_figure fail "FAIL no FIGURE slice_k3_b6_share line" slice check slice_no_figure --tests slice_k3_b6
expect slice_mismatch fail "FAIL result mismatch: output mismatch at word 0" slice check slice_mismatch --tests slice_k3_b6
expect slice_silent_pass fail "the bench reported no miss" slice check slice_silent_pass --tests slice_k3_b6
expect slice_crash fail "exit 139 without a bench verdict" \
  python3 scripts/slice_rate.py check --tests slice_k3_b6 --work "$work/slice_crash" \
  --run "bash $here/replay.sh $here/slice_crash/{test}.log 139"
expect slice_timeout fail "timed out after 1 s" \
  python3 scripts/slice_rate.py check --tests slice_k3_b6 --work "$work/slice_timeout" --run "sleep 5" --timeout 1
expect slice_unknown fail "unknown tests: slice_k99" slice check slice_good --tests "slice_k3_b6 slice_k99"
expect slice_jobs fail "allowed 1 to 4" slice check slice_good --tests slice_k3_b6 --jobs 5

# With --pending, a slice's miss passes only while its row for that LANES is
# listed; a broken run fails all the same.
printf 'open:rate-slice-k3-b6-long-lanes4 the long layer at LANES 4\nopen:rate-slice-k3-b6-lanes4 the short one\n' \
  > "$work/slice_listed"
printf 'open:rate-slice-k3-b6-long-lanes3 the long layer at LANES 3\n' > "$work/slice_other_lanes"
expect slice_listed_miss pass "slice_k3_b6_long .*: listed miss 93.9% of the ideal, goal 95%, row open:rate-slice-k3-b6-long-lanes4" \
  slice check slice_below_goal --tests slice_k3_b6_long --lanes 4 --pending "$work/slice_listed"
expect slice_unlisted fail "below the goal, no row open:rate-slice-k3-b6-long-lanes4" \
  slice check slice_below_goal --tests slice_k3_b6_long --lanes 4 --pending "$work/other_rows"
expect slice_other_lanes fail "no row open:rate-slice-k3-b6-long-lanes4" \
  slice check slice_below_goal --tests slice_k3_b6_long --lanes 4 --pending "$work/slice_other_lanes"
expect slice_listed_mismatch fail "FAIL result mismatch: output mismatch at word 0" \
  slice check slice_mismatch --tests slice_k3_b6 --lanes 4 --pending "$work/slice_listed"
expect slice_no_pending fail "no pending list $work/none" \
  slice check slice_below_goal --tests slice_k3_b6_long --lanes 4 --pending "$work/none"

# A layer of 'finish' passes only when it ends with every word right: a stop,
# a rate miss that the bench was told to report, and a name that is no layer
# all fail.
layer=k7_b1_s10_w9_h17_g1
expect finish_good pass "$layer at LANES 2: PASS every word right, 90.0% of the ideal" \
  slice finish finish_good --tests $layer --lanes 2
expect finish_stop fail "$layer at LANES 2: FAIL bench error: watchdog: no output word" \
  slice finish finish_stop --tests $layer --lanes 2
expect finish_miss fail "$layer at LANES 2: FAIL the bench failed with exit 1" \
  slice finish finish_miss --tests $layer --lanes 2
expect finish_name fail "not a layer name: k7_s10" slice finish finish_good --tests "$layer k7_s10" --lanes 2
expect sweep_figures pass "  8   1   39.7%  39.7%  10: 39.7%" slice sweep sweep_figures --klens 8 --bands 1 --steps 1
expect sweep_broken fail "1 of 1 runs gave no figure" slice sweep sweep_broken --klens 8 --bands 1 --steps 1

verdict rate-checks
