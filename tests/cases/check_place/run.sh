#!/bin/bash
# Each placed level must pass the placement check as built, and fail it once
# for each fault planted in a copy of its DEF or constraints.
set -u
here=$(dirname "$0")
build=${BUILD:-build}
work=$build/check_place_selftest
mkdir -p "$work"
failures=0

# check LEVEL DEF SDC: the make target's check, on a DEF
check() {
  make --no-print-directory check-place-def LEVEL="$1" CHECK_DEF="$(realpath "$2")" CHECK_SDC="$(realpath "$3")"
}

for level in dwe_slice dwe_top; do
  placed=$build/$level/place.def
  if [ ! -s "$placed" ]; then
    echo "selftest: $placed is missing, run make place-${level#dwe_} first"
    failures=$((failures + 1))
    continue
  fi
  if check "$level" "$placed" "constraints/${level}_func.sdc" > "$work/$level.good.log" 2>&1; then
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
  constraints=constraints/${level}_func.sdc
  [ -s "$placed" ] || continue
  def=$placed
  sdc=$constraints
  case $fault in
    stack_macro)
      def=$work/case$number.def
      python3 "$here/mutate.py" "$placed" "$def" "$fault" "$first" "$second" || { failures=$((failures + 1)); continue; }
      ;;
    stack_cell)
      expected="$second${expected:+ $expected}"
      def=$work/case$number.def
      python3 "$here/mutate.py" "$placed" "$def" "$fault" || { failures=$((failures + 1)); continue; }
      ;;
    open_output)
      expected="$second${expected:+ $expected}"
      sdc=$work/case$number.sdc
      python3 "$here/mutate.py" "$constraints" "$sdc" "$fault" "$first" || { failures=$((failures + 1)); continue; }
      ;;
  esac
  if check "$level" "$def" "$sdc" > "$work/case$number.log" 2>&1; then
    echo "selftest: case $number ($level, $fault) passed the check but must fail"
    failures=$((failures + 1))
  elif grep -q "FAIL .*$expected" "$work/case$number.log"; then
    echo "selftest: case $number ($level, $fault) fails as it must: $(grep -m1 "FAIL .*$expected" "$work/case$number.log" | sed 's/.*FAIL *//')"
  else
    echo "selftest: case $number ($level, $fault) fails without the expected fault '$expected'"
    failures=$((failures + 1))
  fi
  [ "$def" = "$placed" ] || rm -f "$def"
done < "$here/cases.txt"

[ "$failures" -eq 0 ] && echo "selftest: PASS" || echo "selftest: FAIL ($failures)"
[ "$failures" -eq 0 ]
