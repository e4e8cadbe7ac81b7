include = "signoff/lzd_lane.limits.toml"
design = "designs/lzd_lane.json"

[files]
synth = "build/lzd_lane/synth/synth.v"
def = "build/lzd_lane/layout/final.def"
gds = "build/lzd_lane/layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lzd_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzd_lane_shift.sdc"]

# Port budgets
# The lane's ports face registers of the top a short distance away, and the
# top keeps 60% of the period outside the lane on the data ports and 50% on
# the scan ports (derived in the lane's functional SDC).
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

# Withdrawn SRAM
[[fault]]
name = "withdrawn_sram"
build = "sed -i 's/^\\( *\\)fakeram_256x64 /\\1fakeram_256x128 /' build/lzd_lane/synth/synth.v"
command = "scripts/check_no_256x128.sh build/lzd_lane/synth/synth.v"
says = "instantiates fakeram_256x128"
