include = "signoff/lzd_lane.limits.toml"
design = "designs/lzd_lane_eco3.json"

[files]
synth = "build/lzd_lane_eco3/synth/synth.v"
def = "build/lzd_lane_eco3/layout/final.def"
gds = "build/lzd_lane_eco3/layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lzd_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzd_lane_shift.sdc"]

# Port budgets, as the released lane's
[[timing.port]]
name = ["out_*"]
modes = ["func", "shift"]
input_pct = [0, 60]
output_pct = [0, 60]
load_ff = 10

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# History banks
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into four chains by location during layout, and the RTL ties scan_out low"

# Short-token rate, kept from release 1.0
[[goal]]
figure = "bench_short_tokens_per_cycle"
min = 1.6

[[goal]]
figure = "bench_short_bytes_per_cycle"
min = 8.0

# ECO 3 inside the released floorplan
# The parser's changes reach the window's consume path, so the lane's cells
# are placed and routed again inside the released outline, banks and grid,
# with every pin where release 1.2 has it. The top keeps its routed wires to
# those pins.
[frozen]
start = "build/lzd_lane_eco2/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "functional ECO 3 of the lane: the ECO 3 netlist placed and routed again inside release 1.2's floorplan, as release 1.2's lane was; the top sees the lane through its ports, pin shapes, pin order and outline alone"
