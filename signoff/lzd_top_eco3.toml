include = ["signoff/lzd_top.limits.toml", "signoff/lzd_top.bumps.toml"]
design = "designs/lzd_top_eco3.json"

# The lane's database before its ECO lands: -D lane=build/lzd_lane_eco2
[vars]
lane = "build/lzd_lane_eco3"

# The ECO changes the top's RTL, so the top is synthesized again and the
# patch is carried into release 1.2's routed top, with the ECO 3 lane placed
# as the released lane was.
[files]
synth = "build/lzd_top_eco3/synth/synth.v"
def = "build/lzd_top_eco3/layout/final.def"
gds = "build/lzd_top_eco3/layout/final.gds"

# ECO on release 1.2's routed top
# Only the registers that the patch changed or gave a scan twin and the cells
# that the patch removed or swept are excepted. flow/lane_eco1/frozen_except.py
# prints them from the stages' cell lists.
[frozen]
start = "build/lzd_top_eco2/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco2_cell_41", "eco2_cell_43", "u_dispatch.space_phase$_DFF_P_", "u_dispatch.space_phase*"]
reason = "functional ECO 3 of the top on release 1.2's routed top: u_dispatch.space_phase takes its scan twin on its own site and joins a chain, and eco2_cell_41 and eco2_cell_43 are ECO 2's gates that made the old next state of the packer's last_grant, swept once the patch's cone took their place"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lzd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzd_top_shift.sdc"]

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
