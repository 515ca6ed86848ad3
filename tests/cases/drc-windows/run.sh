#!/bin/bash
# The window union must place clips on a 20 x 20 um die (four windows), and
# fail when a run's note counts other windows than its clips, when two clips
# fall in one window, and when a clip holds nothing that spans a window.
set -u
here=$(dirname "$0")
build=${BUILD:-build}
work=$build/checks/selftest/drc-windows
failures=0
source "$here/../expect.sh"
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"

# make_run NAME DRAWN "COLUMN,ROW ..." : a run folder with one clip a window
make_run() {
  local dir=$work/$1
  mkdir -p "$dir/drc"
  "$python" - "$dir" "$3" <<'PY'
import sys
import klayout.db as db
folder, windows = sys.argv[1], sys.argv[2].split()
for number, where in enumerate(windows):
    column, row = (int(v) for v in where.split(","))
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("die")
    x, y = 10.0 * column, 10.0 * row
    for layer, margin in ((19, 0.6), (21, 0.6), (7, 0.2)):
        index = layout.layer(layer, 0)
        if where != "empty":
            top.shapes(index).insert(db.DBox(x - margin, y - margin, x + 10 + margin, y + 10 + margin))
    layout.write(f"{folder}/drc/window{number}.gds")
PY
  printf '{"checks": {"drc": {"status": "pass", "notes": ["the deck ran on %s of the die'"'"'s 4 windows; --seed draws others"], "figures": {"drc_violations": {"value": 0}, "drc_stock_markers": {"value": 5}}}}}\n' \
    "$2" > "$dir/report.json"
}

make_run good 2 "0,0 1,1"
make_run more 2 "0,1 1,1"
expect good pass "union share" "$python" scripts/drc_windows.py --width 20 --height 20 "$work/good" "$work/more"
grep -q "more  2  1  3  75.0%" "$work/good.log" || { echo "selftest: good: union of 3 windows (75%) not found"; failures=$((failures + 1)); }

make_run miscount 3 "0,0 1,1"
expect miscount fail "the run drew 3" "$python" scripts/drc_windows.py --width 20 --height 20 "$work/miscount"

make_run twice 2 "1,0 1,0"
expect twice fail "falls in window" "$python" scripts/drc_windows.py --width 20 --height 20 "$work/twice"

mkdir -p "$work/empty/drc"
"$python" -c "
import klayout.db as db
layout = db.Layout(); layout.create_cell('die'); layout.write('$work/empty/drc/window0.gds')"
printf '{"checks": {"drc": {"status": "pass", "notes": ["the deck ran on 1 of the die'"'"'s 4 windows"], "figures": {"drc_violations": {"value": 0}, "drc_stock_markers": {"value": 0}}}}}\n' > "$work/empty/report.json"
expect empty fail "no layer spans a clipped window" "$python" scripts/drc_windows.py --width 20 --height 20 "$work/empty"

# a saved list stands in for the clips once they are gone
expect save pass "union share" "$python" scripts/drc_windows.py --width 20 --height 20 --save "$work/more"
rm "$work/more/drc/"window*.gds
expect saved pass "more  2  2  2  50.0%" "$python" scripts/drc_windows.py --width 20 --height 20 "$work/more"
echo "5 5" >> "$work/more/drc/windows.txt"
expect saved_bad fail "off the grid" "$python" scripts/drc_windows.py --width 20 --height 20 "$work/more"

expect no_report fail "no drc check" "$python" scripts/drc_windows.py --width 20 --height 20 "$work"

verdict drc-windows
