#!/usr/bin/env bash
# Push-data select proof: tb/formal/run_push_select.sh [proof|faulty] (default proof)
# The faulty task drops the marker rule and has to end in FAIL.
set -euo pipefail

task=${1:-proof}
root=$(pwd -P)
work=$root/build/formal/push_select
mkdir -p "$work"
rm -rf "$work/push_select_$task" "$work/$task.log"

# The assembler with its merged word brought out to a port
python3 - "$root/rtl/lane/lzd_out_asm.sv" "$work/lzd_out_asm_probe.sv" <<'PY'
import sys
source, target = sys.argv[1:3]
text = open(source).read()
steps = [
    ('module lzd_out_asm', 'module lzd_out_asm_probe'),
    ('  output logic [1:0]   stat_cause\n);', '  output logic [1:0]   stat_cause,\n  output logic [127:0] probe_merged\n);'),
    ('\nendmodule', '\n  assign probe_merged = merged;\n\nendmodule'),
]
for old, new in steps:
    if text.count(old) != 1:
        sys.exit(f'{source}: expected one "{old.strip()}"')
    text = text.replace(old, new)
open(target, 'w').write('// Written by tb/formal/run_push_select.sh from rtl/lane/lzd_out_asm.sv\n' + text)
PY

cp tb/formal/clock_gate_model.v tb/formal/push_select_proof.sv tb/formal/push_select.sby \
   rtl/lane/lzd_lane_pkg.sv rtl/common/lzd_clock_gate.sv "$work"/

cd "$work"
set +e
sby -f push_select.sby "$task" > "$task.log" 2>&1
status=$?
set -e
grep -h 'DONE' "$task.log" | tail -1
exit $status
