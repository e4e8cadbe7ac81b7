# Release 1.1's top fed at the plan's first bump sites, 28 a net on a 100 um
# pitch with 16 um pads, in place of the layout's 50 um array (-D bumps=bumps).
# Its static drop is judged here (--only ir), while lzd_top_eco1 signs the
# release off.
include = ["signoff/lzd_top.limits.toml", "signoff/lzd_top.$bumps.toml"]
design = "designs/lzd_top_eco1.json"

# Databases of another build folder: -D top=... -D merged=... -D lane=...
[vars]
bumps = "planned_bumps"
lane = "build/lzd_lane_eco1"
top = "build/lzd_top"
merged = "build/lzd_top_eco1"

# The ECO changes only the lane, whose pins, pin order and outline stay as
# released, so the top's synthesized netlist and routed database are the
# released ones. Only the GDS is new, with the ECO lane merged in.
[files]
synth = "$top/synth/synth.v"
def = "$top/layout/final.def"
gds = "$merged/layout/final.gds"

# The final DEF is the released file itself, which the frozen check refuses
# as its own start, so the check starts from the released routed netlist.
# Placement, pins, pin order and outline are the released DEF's. A repair
# on the top's database would start from that DEF and keep all seven.
[frozen]
start = "$top/layout/final.v"
keep = ["ports", "netlist", "clock_tree"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lzd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzd_top_shift.sdc"]

# Each lane copy draws the workload power of the lane's own sign-off run
# (155.19 mW in the run of the release), since a run of this configuration
# alone finds no lane report and would draw nothing at the lanes' pins.
[power.macro_mw]
lzd_lane = 155.19

# Memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# ECO lane, placed four times
[[macro]]
name = "lzd_lane"
lef = "$lane/views/lzd_lane.lef"
gds = "$lane/layout/final.gds"
# Timing views written on the lane's hand-off SPEF, which equals sign-off's extraction
lib = { slow = "$lane/handoff_views/lzd_lane_SS.lib", typical = "$lane/handoff_views/lzd_lane_TT.lib", fast = "$lane/handoff_views/lzd_lane_FF.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously at their pins and each passes lzd_reset_sync in its own domain"

# Ring and core handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request", "u_cfg_cdc.acknowledge", "u_stat_cdc.request", "u_stat_cdc.acknowledge", "u_stat_cdc.alive"]
reason = "request, acknowledge and core-alive levels of the configuration copy and the status snapshot, each into its own lzd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_*", "u_stat_cdc.held_*"]
reason = "held copies stay still from before the request rises until the acknowledge has returned, and the other side loads them only on its synchronized request"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops and stitched by location during layout, and the lanes' chains are joined to their pins, while the RTL ties scan_out low"
