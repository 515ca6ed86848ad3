#!/bin/bash
# Two flops on one clock buffer must pass, and fail with three buffers in
# front of one of them, against a limit of 60 ps that the cases name
# themselves (the project's limit is 80 ps). The routed slice must fail against a 10 ps limit.
# Missing files and parasitics, a garbled result and a clock without pins
# must fail as a check that cannot run.
set -u
here=$(dirname "$0")
build=${BUILD:-build}
work=$build/checks/selftest/clock-skew
mkdir -p "$work"
failures=0
source "$here/../expect.sh"

skew_check() {
  local case=$1
  shift
  make --no-print-directory -f checks.mk clock-skew BUILD="$build" CHECKS_OUT="$work/$case" \
    SLICE_NETLIST="$work/$case/dwe_slice.v" SLICE_SPEF="$work/$case/dwe_slice.spef" \
    CLOCK_SKEW_LEVELS=dwe_slice CLOCK_SKEW_CORNERS=SS CLOCK_SKEW_SDC="$here" CLOCK_SKEW_MAX_PS=60 "$@"
}

python3 "$here/make_case.py" "$work/balanced" --chain 0 || failures=$((failures + 1))
python3 "$here/make_case.py" "$work/skewed" --chain 3 || failures=$((failures + 1))
expect balanced pass "PASS (skew within 60 ps" skew_check balanced
expect skewed fail "skew .* over the limit of 60 ps" skew_check skewed

# parasitics without the clock root's net
mkdir -p "$work/unannotated"
cp "$work/balanced/dwe_slice.v" "$work/unannotated/"
awk '/^\*D_NET clk_root /{skip=1} !skip{print} /^\*END/{skip=0}' "$work/balanced/dwe_slice.spef" \
  > "$work/unannotated/dwe_slice.spef"
expect unannotated fail "cannot run: parasitics missing on 1 driven nets" skew_check unannotated

mkdir -p "$work/missing"
cp "$work/balanced/dwe_slice.v" "$work/missing/"
expect missing fail "cannot run: missing" skew_check missing

# a timer that leaves a result of its own instead of timing
annotated='unannotated 0\n'
fake_timer() {
  python3 scripts/clock_skew.py --slice-netlist "$work/balanced/dwe_slice.v" --slice-spef "$work/balanced/dwe_slice.spef" \
    --levels dwe_slice --corners SS --sdc-dir "$here" --limit-ps 60 --work "$work/$1" \
    --timer "bash -c 'printf \"$2\" > \$RESULT'"
}
expect garbled fail "cannot run: unparsed line" \
  fake_timer garbled "${annotated}sink core_clk register first/CLK DFFHQNx1_ASAP7_75t_R late\nclock core_clk sinks 1\ndone\n"
expect no_pins fail "no clock pins found" fake_timer no_pins "${annotated}clock core_clk sinks 0\ndone\n"
expect truncated fail "result ends early" \
  fake_timer truncated "${annotated}sink core_clk register first/CLK DFFHQNx1_ASAP7_75t_R 31.9\n"

expect routed_slice fail "skew .* over the limit of 10 ps" \
  make --no-print-directory -f checks.mk clock-skew BUILD="$build" CHECKS_OUT="$work/routed_slice" \
  CLOCK_SKEW_LEVELS=dwe_slice CLOCK_SKEW_CORNERS=SS CLOCK_SKEW_MAX_PS=10

verdict clock-skew
