#!/usr/bin/env bash
# Equivalence of a netlist with the RTL: tools/eqcheck/run.sh LEVEL NETLIST STAGES WORK_DIR
set -euo pipefail

level=$1
netlist=$(readlink -f "$2")
stages=$(readlink -f "$3")
root=$(pwd -P)
kit_lib=$(readlink -f build/kit/asap7/lib/NLDM)

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$4"
work=$(readlink -f "$4")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libs=()
for vt in LVT RVT SLVT; do
  libs+=("$kit_lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib"
         "$kit_lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib"
         "$kit_lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib"
         "$kit_lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib"
         "$kit_lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done

# The top takes the lane as a box, declared by its top module alone
shopt -s nullglob
boxes=()
clocks="'core_clk'"
resets="core_rst_n: 0"
if [[ $level == lzd_lane ]]; then
  files=("$root"/rtl/common/*.sv "$root"/rtl/lane/*.sv)
  libs+=("$kit_lib/fakeram_256x64.lib")
else
  files=("$root"/rtl/common/*.sv "$root"/rtl/lane/*_pkg.sv "$root"/rtl/lane/lzd_lane.sv "$root"/rtl/top/*.sv)
  libs+=("$kit_lib/fakeregfile_128x64.lib" "$kit_lib/fakeregfile_64x64.lib")
  boxes=(--blackbox lzd_lane)
  clocks="'core_clk', 'ring_clk'"
  resets="core_rst_n: 0, ring_rst_n: 0"
fi

# Packages ahead of the modules that import them
sources=()
for file in "${files[@]}"; do
  if [[ $file == *_pkg.sv ]]; then sources+=("$file"); fi
done
for file in "${files[@]}"; do
  if [[ $file != *_pkg.sv ]]; then sources+=("$file"); fi
done

# Reference from the RTL, without the scan outputs that layout rewires
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$level" "${lib_args[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1

# The netlist with scan_out turned into an inner wire
python3 - "$netlist" "$work/in/net.v" "$level" <<'PY'
import re, sys
source, target, top = sys.argv[1:4]
text = open(source).read()
head = re.search(r'module\s+\\?' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
if not head:
    sys.exit(f"no module {top} in {source}")
ports = [p.strip() for p in head.group(1).split(',')]
kept = ', '.join(p for p in ports if p != 'scan_out')
text = text[:head.start(1)] + kept + text[head.end(1):]
text, count = re.subn(r'\boutput(\s+(?:wire\s+)?\[\d+:\d+\])\s+scan_out\s*;', r'wire\1 scan_out;', text, count=1)
if count != 1:
    sys.exit(f"no scan_out output in {source}")
open(target, 'w').write(text)
PY

cp -r "$stages" "$work/in/stages"

# The stages of the top name the lane, which only the reference's box file
# declares; without it eqcheck reads no stage and proves the top unguided.
if [[ ${#boxes[@]} -gt 0 ]]; then
  for stage in "$work"/in/stages/*.v; do
    cat "$work/in/ref.v.boxes" >> "$stage"
  done
fi

# An x that the RTL writes, or a read past the end of a vector, may take any
# value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

# Job
lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$level|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@CLOCKS@|$clocks|" \
  -e "s|@RESETS@|$resets|" -e "s|@GOLDEN_X@|$golden_x|" \
  "$root/tools/eqcheck/job.yaml.in" > "$work/job.yaml"
if [[ $level == lzd_top ]]; then
  # Two asynchronous clocks: glitches and crossings are left to sign-off
  echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -h 'Verdict:' run.log | tail -1
exit $status
