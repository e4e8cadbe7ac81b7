# Registers of the top whose next state the RTL patch changes
# The dispatcher frees a lane only once its beat buffer can take the next
# first beat (busy) and shows a busy lane's space only in its lane's phase
# (in_lane_space). The patch adds the register u_dispatch.space_phase, which
# the ECO stage finds by itself. The packer's last_grant steps every cycle;
# its grant logic and every register behind it are unchanged as functions of
# the registers. The assertion change in lzd_top has no logic. Yosys's
# equiv_simple on each changed module against release 1.1, registers paired by
# name, left exactly these unproven.
u_dispatch.busy[0]
u_dispatch.busy[1]
u_dispatch.busy[2]
u_dispatch.busy[3]
u_dispatch.in_lane_space[0]
u_dispatch.in_lane_space[1]
u_dispatch.in_lane_space[2]
u_dispatch.in_lane_space[3]
u_packer.last_grant[0]
u_packer.last_grant[1]
