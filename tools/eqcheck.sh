#!/bin/bash
# tools/eqcheck.sh LEVEL NETLIST STAGES: proves NETLIST equal to the RTL of LEVEL.
# eqcheck refuses paths through a link and inputs in its own folder, so the job
# runs in the real build folder with its inputs one folder below.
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
  extra=""
  boxes=()
else
  libs+=("$lib/fakeram_256x128.lib" "$(realpath build/dwe_slice/views/dwe_slice_SS.lib)")
  clocks="'core_clk', 'fab_clk'"
  reset="core_rst_n: 0, fab_rst_n: 0"
  extra="control_rule: off"
  boxes=(--blackbox dwe_slice)
fi

lib_words=()
for file in "${libs[@]}"; do
  lib_words+=(--lib "$file")
done
gatesyn ref --top "$level" "${lib_words[@]}" "${boxes[@]}" -o "$work/in/ref.v" \
  --findings "$work/in/ref.findings" rtl/*.sv > "$work/ref.log" 2>&1
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

quoted=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$level|g" -e "s|@LIBS@|${quoted%, }|" -e "s|@CLOCKS@|$clocks|" -e "s|@RESET@|$reset|" -e "s|@EXTRA@|$extra|" \
  tools/eqcheck_job.yaml > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml
