#!/bin/bash
# Each placed level must pass the floorplan check as built, and fail it once
# for each fault planted in a copy of its DEF.
set -u
here=$(dirname "$0")
build=${BUILD:-build}
work=$build/check_floorplan_selftest
mkdir -p "$work"
failures=0

check() {
  local level=$1 def=$2
  local extra=()
  if [ "$level" = dwe_top ]; then
    extra=(--slice-lef "$build/dwe_slice/views/dwe_slice.lef")
  fi
  shift 2
  python3 scripts/check_floorplan.py --level "$level" --def "$def" --config "flow/$level/config.mk" "${extra[@]}" "$@"
}

for level in dwe_slice dwe_top; do
  placed=$build/$level/place.def
  if [ ! -s "$placed" ]; then
    echo "selftest: $placed is missing, run make place-${level#dwe_} first"
    failures=$((failures + 1))
    continue
  fi
  if check "$level" "$placed" > "$work/$level.good.log"; then
    echo "selftest: $level as built passes"
  else
    echo "selftest: $level as built fails, see $work/$level.good.log"
    failures=$((failures + 1))
  fi
done

number=0
while read -r level fault first second expected; do
  case $level in "#"* | "") continue ;; esac
  number=$((number + 1))
  placed=$build/$level/place.def
  [ -s "$placed" ] || continue
  if [ "$fault" = turn_macro ] || [ "$fault" = shift_macro ]; then
    arguments=("$first" "$second")
  else
    arguments=()
    expected="$second $expected"
    [ "$first" = - ] || arguments=("$first")
  fi
  bad=$work/case$number.def
  if ! python3 "$here/mutate.py" "$placed" "$bad" "$fault" "${arguments[@]}"; then
    failures=$((failures + 1))
    continue
  fi
  if check "$level" "$bad" > "$work/case$number.log"; then
    echo "selftest: case $number ($level, $fault) passed the check but must fail"
    failures=$((failures + 1))
  elif grep -q "MISS .*$expected" "$work/case$number.log"; then
    echo "selftest: case $number ($level, $fault) fails as it must: $(grep -m1 "MISS .*$expected" "$work/case$number.log" | sed 's/.*MISS *//')"
  else
    echo "selftest: case $number ($level, $fault) fails without the expected miss '$expected'"
    failures=$((failures + 1))
  fi
  rm -f "$bad"
done < "$here/cases.txt"

# a listed miss passes only under its pending row: the slice as built, judged
# with an empty pending list, must miss its utilization when the row is listed
if grep -q "^open:slice-utilization" signoff/pending && [ -s "$build/dwe_slice/place.def" ]; then
  : > "$work/empty_pending"
  if check dwe_slice "$build/dwe_slice/place.def" --pending "$work/empty_pending" > "$work/unlisted.log"; then
    echo "selftest: dwe_slice passed with an empty pending list, but its utilization is listed as a miss"
    failures=$((failures + 1))
  elif grep -q "MISS  utilization" "$work/unlisted.log"; then
    echo "selftest: dwe_slice fails as it must with an empty pending list: $(grep -m1 "MISS  utilization" "$work/unlisted.log" | sed 's/.*MISS *//')"
  else
    echo "selftest: dwe_slice fails with an empty pending list, but not on its utilization"
    failures=$((failures + 1))
  fi
fi

[ "$failures" -eq 0 ] && echo "selftest: PASS" || echo "selftest: FAIL ($failures)"
[ "$failures" -eq 0 ]
