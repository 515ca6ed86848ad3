#!/bin/bash
# each case must fail the layout gate: a hold miss, router markers, a missing report
set -u
here=$(dirname "$0")
empty=$(mktemp)
failed=0
for case in negative markers missing; do
  if python3 scripts/layout_gate.py --level dwe_slice --reports "$here/$case" --pending "$empty" > /dev/null; then
    echo "layout-gate selftest: case $case passed, but must fail"
    failed=1
  fi
done
rm -f "$empty"
if [ $failed -ne 0 ]; then
  exit 1
fi
echo "layout-gate selftest: PASS (3 bad cases failed)"
