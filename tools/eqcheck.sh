#!/bin/bash
# tools/eqcheck.sh LEVEL NETLIST STAGES: proves NETLIST equal to the RTL of LEVEL.
# eqcheck refuses paths through a link and inputs in its own folder, so the job
# runs in the real build folder with its inputs one folder below. The scan
# chains exist only in the layout: scan_en is held at 0, and scan_out is taken
# off the reference and off a copy of the netlist. Only exit 0 passes.
set -euo pipefail
level=$1
netlist=$2
stages=$3
work=$(realpath -m "build/$level/eqcheck")
lib=$FLOW_HOME/platforms/asap7/lib/NLDM

rm -rf "$work"
mkdir -p "$work/in"
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
if [ "$level" = dwe_slice ]; then
  libs+=("$lib/fakeram_256x64.lib" "$lib/fakeregfile_128x64.lib" "$lib/fakeram7_64x256.lib")
  clocks="'core_clk'"
  reset="rst_n: 0"
  extra="constants: {scan_en: 0}"
  boxes=()
else
  libs+=("$lib/fakeram_256x128.lib" "$(realpath build/dwe_slice/views/dwe_slice_SS.lib)")
  clocks="'core_clk', 'fab_clk'"
  reset="core_rst_n: 0, fab_rst_n: 0"
  extra="constants: {scan_en: 0}\ncontrol_rule: off"
  boxes=(--blackbox dwe_slice)
fi

lib_words=()
for file in "${libs[@]}"; do
  lib_words+=(--lib "$file")
done
gatesyn ref --top "$level" "${lib_words[@]}" "${boxes[@]}" --remove-port scan_out -o "$work/in/ref.v" \
  --findings "$work/in/ref.findings" rtl/*.sv > "$work/ref.log" 2>&1
cp -r "$stages" "$work/in/stages"

# scan_out becomes an inner wire of the netlist's top module
python3 - "$netlist" "$work/in/net.v" "$level" <<'EOF_PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
start = re.search(r'^module\s+' + re.escape(top) + r'\b', text, re.M)
end = text.index('endmodule', start.start())
module = text[start.start():end]
header_end = module.index(';')
header = re.sub(r'\s*\bscan_out\b\s*,', '', module[:header_end], count=1)
header = re.sub(r',\s*\bscan_out\b', '', header, count=1)
body, count = re.subn(r'^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;', r'\1wire\2 scan_out;', module[header_end:], flags=re.M)
if count != 1 or 'scan_out' in header:
    sys.exit('eqcheck: cannot take scan_out off the netlist')
open(target, 'w').write(text[:start.start()] + header + body + text[end:])
EOF_PY

quoted=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$level|g" -e "s|@LIBS@|${quoted%, }|" -e "s|@CLOCKS@|$clocks|" -e "s|@RESET@|$reset|" -e "s|@EXTRA@|$extra|" \
  tools/eqcheck_job.yaml > "$work/job.yaml"
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
if [ "$status" = 0 ]; then
  echo "eqcheck $level $netlist: PASS"
else
  echo "eqcheck $level $netlist: FAIL, exit $status (log in $work)"
fi
exit "$status"

