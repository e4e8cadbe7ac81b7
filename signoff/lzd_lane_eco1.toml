include = "signoff/lzd_lane.limits.toml"
design = "designs/lzd_lane_eco1.json"

[files]
synth = "build/lzd_lane_eco1/synth/synth.v"
def = "build/lzd_lane_eco1/layout/final.def"
gds = "build/lzd_lane_eco1/layout/final.gds"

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

# ECO on the released routed lane
# Only the changes that the kept kinds count are listed: the patch's new
# register, which the clock tree gains as a sink, and the old gates that the
# patch left without loads. Its other cells (eco1_*) go into free sites and
# move no released cell.
[frozen]
start = "build/lzd_lane/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_segmenter.warm*", "_45176_", "_45174_"]
reason = "functional ECO of the lane RTL patch: u_segmenter.warm is the patch's new register, clocked from a leaf of the ungated core clock tree; _45176_ and _45174_ made the old flush flag of the scoreboard's command and spare entries and were swept once the patch's cone took their place"
