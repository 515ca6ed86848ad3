#!/bin/bash
# DEFs and a netlist made up for the count: over.def and over.v hold a third
# SLVT cells, under.def a quarter with SLVT fill, taps and decaps around them,
# and truncated.def ends inside its COMPONENTS section.
set -u
here=$(dirname "$0")
work=${BUILD:-build}/checks/selftest/slvt-share
mkdir -p "$work"
failures=0
source "$here/../expect.sh"

expect over_def fail "FAIL (SLVT 33.3% of 30 cells" python3 scripts/slvt_share.py --level dwe_slice --def "$here/over.def"
expect over_netlist fail "FAIL (SLVT 33.3% of 9 cells" python3 scripts/slvt_share.py --level dwe_top --netlist "$here/over.v"
expect under_def pass "PASS (SLVT 25.0% of 20 cells" python3 scripts/slvt_share.py --level dwe_slice --def "$here/under.def"
expect truncated_def fail "cannot run" python3 scripts/slvt_share.py --level dwe_slice --def "$here/truncated.def"
expect missing_def fail "cannot run" python3 scripts/slvt_share.py --level dwe_slice --def "$work/none.def"
verdict slvt-share
