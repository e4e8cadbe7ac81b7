# ECO 3 of the top, on release 1.2's routed top
set eco_level top
set eco_prefix eco3
set eco_copies nearest

# Nets are paired by signatures of 4,096 random patterns at each density.
# At 512 a net of the dispatcher's lane-3 space cone (discard and stream
# compare) paired with a released net of another function, and the routed
# top's in_lane_space[3] failed the equivalence proof.
set eco_patterns 4096

# The place of a new cell settles over about as many rounds as its cone is
# deep from the start's cells.
set eco_place_rounds 30
set eco_repair_rounds 4

# Release 1.2's top keeps 8.6 ps of setup at SS and 2.4 ps of hold at FF on
# its own extraction. Repair touches only the patch's cells and nets, so an
# end of the start under these margins stays as it was.
set eco_setup_margin 10
set eco_hold_margin 5

# Nets at the lanes' pins under this much hold slack at FF go to repair
# with the patch's own. The layout's lane views time the lane's outputs
# about 5 ps sooner than its hand-off views, which sign-off reads.
set eco_port_hold_margin 5
