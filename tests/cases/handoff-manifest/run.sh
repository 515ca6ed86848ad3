#!/bin/bash
# The hand-off manifest must pass a complete folder whose sign-off reports
# are passes of its own layouts, also when its GDS was streamed again at
# another time, and fail one whose report is of another layout, whose report
# is not a pass, whose index does not match the report, or that lacks its
# database.
set -u
here=$(dirname "$0")
build=${BUILD:-build}
work=$build/checks/selftest/handoff-manifest
failures=0
source "$here/../expect.sh"
rm -rf "$work"
mkdir -p "$work"

# write_gds FILE NAME HOUR: a small GDS stream, one structure NAME, dated HOUR
write_gds() {
  python3 - "$@" <<'PY'
import struct, sys
path, name, hour = sys.argv[1], sys.argv[2], int(sys.argv[3])
def record(kind, kind_data, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, kind_data) + payload
def text(value):
    data = value.encode()
    return data + (b"\0" if len(data) % 2 else b"")
dates = struct.pack(">12h", 2026, 12, 26, hour, 0, 0, 2026, 12, 26, hour, 0, 0)
stream = (record(0x00, 0x02, struct.pack(">h", 600)) + record(0x01, 0x02, dates) + record(0x02, 0x06, text("lib"))
          + record(0x03, 0x05, bytes(16)) + record(0x05, 0x02, dates) + record(0x06, 0x06, text(name))
          + record(0x07, 0x00) + record(0x04, 0x00))
open(path, "wb").write(stream)
PY
}

# a small hand-off of the base: every expected file, with short contents,
# the reports of its layouts, and the index written from the reports
make_handoff() {
  local root=$1
  for level in dwe_slice dwe_top; do
    local dir=$root/base/$level
    mkdir -p "$dir"
    for file in $level.odb $level.def $level.lef $level.v \
                ${level}_SS.lib ${level}_TT.lib ${level}_FF.lib \
                ${level}_SS.spef ${level}_TT.spef ${level}_FF.spef \
                ${level}_func.sdc ${level}_shift.sdc ${level}_signoff_summary.txt; do
      echo "$level $file" > "$dir/$file"
    done
    write_gds "$dir/$level.gds" "$level" 10
  done
  mkdir -p "$root/index"
  for level in dwe_slice dwe_top; do
    local dir=$root/base/$level
    local def gds slice
    def=$(sha256sum "$dir/$level.def" | cut -d' ' -f1)
    gds=$(sha256sum "$dir/$level.gds" | cut -d' ' -f1)
    slice=$(sha256sum "$root/base/dwe_slice/dwe_slice.gds" | cut -d' ' -f1)
    printf '{"verdict": "PASS", "inputs": {"build/%s/final.def": "%s", "build/%s/final.gds": "%s", "build/dwe_slice/final.gds": "%s"}}\n' \
      "$level" "$def" "$level" "$gds" "$slice" > "$dir/${level}_signoff_report.json"
    cp "$dir/${level}_signoff_report.json" "$root/index/$level.report.json"
  done
  python3 scripts/report_index.py "$root/index/index.csv" dwe_slice base dwe_slice s1 0000000 s0 \
    "$root/base/dwe_slice/dwe_slice.gds" > /dev/null
  python3 scripts/report_index.py "$root/index/index.csv" dwe_top base dwe_top t1 0000000 t0 \
    "$root/base/dwe_top/dwe_top.gds" "$root/base/dwe_slice/dwe_slice.gds" > /dev/null
}
manifest() {
  python3 scripts/handoff_manifest.py "$work/$1" "$work/$1/index/index.csv" base
}

make_handoff "$work/good"
expect good pass "MANIFEST.txt" manifest good

make_handoff "$work/restreamed"
write_gds "$work/restreamed/base/dwe_top/dwe_top.gds" dwe_top 23
expect restreamed pass "MANIFEST.txt" manifest restreamed

make_handoff "$work/other_layout"
write_gds "$work/other_layout/base/dwe_top/dwe_top.gds" dwe_top_changed 10
expect other_layout fail "is of another layout" manifest other_layout

make_handoff "$work/other_slice"
write_gds "$work/other_slice/base/dwe_slice/dwe_slice.gds" dwe_slice_changed 10
expect other_slice fail "dwe_top: sign-off report t1 is of another layout" manifest other_slice

make_handoff "$work/other_def"
echo "changed after sign-off" >> "$work/other_def/base/dwe_slice/dwe_slice.def"
expect other_def fail "its build/dwe_slice/final.def differs" manifest other_def

make_handoff "$work/not_pass"
sed -i 's/"PASS"/"OPEN"/' "$work/not_pass/base/dwe_slice/dwe_slice_signoff_report.json"
expect not_pass fail "is OPEN, not PASS" manifest not_pass

make_handoff "$work/stale_index"
sed -i 's/^dwe_top,base,dwe_top,t1,0000000,t0,[0-9a-f]*/dwe_top,base,dwe_top,t1,0000000,t0,00/' "$work/stale_index/index/index.csv"
expect stale_index fail "is not the digest of build/dwe_top/final.gds" manifest stale_index

make_handoff "$work/no_database"
rm "$work/no_database/base/dwe_top/dwe_top.odb"
expect no_database fail "dwe_top.odb is missing or empty" manifest no_database

# a report of another layout passes only while the pending list names the
# unsigned layouts, and a report that is not a pass fails all the same
printf 'open:handoff-signoff the built layouts are not signed off\n' > "$work/pending_listed"
printf 'open:other-row something else\n' > "$work/pending_other"
make_handoff "$work/listed"
echo "changed after sign-off" >> "$work/listed/base/dwe_slice/dwe_slice.def"
expect listed pass "listed as open:handoff-signoff" python3 scripts/handoff_manifest.py --pending "$work/pending_listed" \
  "$work/listed" "$work/listed/index/index.csv" base
expect listed_other_row fail "is of another layout" python3 scripts/handoff_manifest.py --pending "$work/pending_other" \
  "$work/listed" "$work/listed/index/index.csv" base
make_handoff "$work/listed_not_pass"
sed -i 's/"PASS"/"OPEN"/' "$work/listed_not_pass/base/dwe_slice/dwe_slice_signoff_report.json"
expect listed_not_pass fail "is OPEN, not PASS" python3 scripts/handoff_manifest.py --pending "$work/pending_listed" \
  "$work/listed_not_pass" "$work/listed_not_pass/index/index.csv" base
expect no_pending_file fail "pending list unreadable" python3 scripts/handoff_manifest.py --pending "$work/absent" \
  "$work/good" "$work/good/index/index.csv" base

printf 'broken' > "$work/broken.gds"
expect broken_gds fail "broken GDS record" python3 -c "
import sys; sys.path.insert(0, 'scripts')
from handoff_manifest import gds_content_sha256
gds_content_sha256('$work/broken.gds')"

expect no_row fail "no row in" python3 scripts/handoff_manifest.py "$work/good" /dev/null base

verdict handoff-manifest
