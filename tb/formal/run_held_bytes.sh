#!/usr/bin/env bash
# Held-bytes proof: tb/formal/run_held_bytes.sh [proof|faulty|faulty_order|reach] (default proof)
# Each faulty task drops one input rule and has to end in FAIL. The reach task
# has to reach both covers.
set -euo pipefail

task=${1:-proof}
root=$(pwd -P)
work=$root/build/formal/held_bytes
mkdir -p "$work"
rm -rf "$work/held_bytes_$task" "$work/$task.log"

# The assembler with its registers brought out to ports, and beside them the
# push data and held-byte load of mutant 93, made from the same lines
python3 - "$root/rtl/lane/lzd_out_asm.sv" "$work/lzd_out_asm_probe.sv" <<'PY'
import re
import sys
source, target = sys.argv[1:3]
text = open(source).read()

def one(pattern):
    found = re.findall(pattern, text, re.S)
    if len(found) != 1:
        sys.exit(f'{source}: expected one match of {pattern}')
    return found[0]

def mutant(line):
    return re.sub(r'\bmerged\b', 'merged_mutant', line)

merge_block = one(r"\n(  always_comb begin\n    for \(int q = 0; q < 16; q\+\+\) begin\n      if \(5'\(q\) < held_count\) begin\n.*?\n  end\n)")
push_select = one(r'\n  assign push_data = ([^;]*);')
held_next = one(r'\n    held <= ([^;]*);')
mutant_block = mutant(merge_block).replace("if (5'(q) < held_count)", "if ((q != 10) && (5'(q) < held_count))")
if '(q != 10)' not in mutant_block:
    sys.exit(f'{source}: mutant 93 not applied')

ports = '''  output logic [1:0]   stat_cause,
  output logic [127:0] probe_held,
  output logic [4:0]   probe_held_count,
  output logic [3:0]   probe_align,
  output logic [127:0] probe_block,
  output logic [127:0] probe_final_bytes,
  output logic [127:0] probe_rotated,
  output logic         probe_final_valid,
  output logic [1:0]   probe_final_kind,
  output logic [4:0]   probe_final_new,
  output logic         probe_final_complete,
  output logic         probe_held_load,
  output logic [127:0] probe_held_next,
  output logic [127:0] probe_held_next_mutant,
  output logic [127:0] probe_push_data_mutant
);'''
assigns = '''
  assign probe_held = held;
  assign probe_held_count = held_count;
  assign probe_align = align;
  assign probe_block = block_bytes;
  assign probe_final_bytes = final_bytes;
  assign probe_rotated = rotated;
  assign probe_final_valid = final_valid;
  assign probe_final_kind = final_kind;
  assign probe_final_new = final_new;
  assign probe_final_complete = final_complete;

  logic [127:0] merged_mutant;

''' + mutant_block + f'''
  assign probe_held_load = held_load;
  assign probe_held_next = {held_next};
  assign probe_held_next_mutant = {mutant(held_next)};
  assign probe_push_data_mutant = {mutant(push_select)};

endmodule'''
steps = [
    ('module lzd_out_asm', 'module lzd_out_asm_probe'),
    ('  output logic [1:0]   stat_cause\n);', ports),
    ('\nendmodule', assigns),
]
for old, new in steps:
    if text.count(old) != 1:
        sys.exit(f'{source}: expected one "{old.strip()}"')
    text = text.replace(old, new)
open(target, 'w').write('// Written by tb/formal/run_held_bytes.sh from rtl/lane/lzd_out_asm.sv\n' + text)
PY

cp tb/formal/clock_gate_model.v tb/formal/held_bytes_proof.sv tb/formal/held_bytes.sby \
   rtl/lane/lzd_lane_pkg.sv rtl/common/lzd_clock_gate.sv "$work"/

cd "$work"
set +e
sby -f held_bytes.sby "$task" > "$task.log" 2>&1
status=$?
set -e
grep -h 'DONE' "$task.log" | tail -1
exit $status
