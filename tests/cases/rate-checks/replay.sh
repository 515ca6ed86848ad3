#!/bin/bash
# a saved bench log in place of the simulator: exit 1 after BENCH FAIL, else 0, or the code given
cat "$1"
if [ $# -gt 1 ]; then
  exit "$2"
fi
if grep -q '^BENCH FAIL' "$1"; then
  exit 1
fi
exit 0
