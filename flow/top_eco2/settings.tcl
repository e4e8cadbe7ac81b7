# ECO 2 of the top, on the released routed top
set eco_level top
set eco_prefix eco2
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

# The released top kept 22.8 ps of setup at SS and 7.0 ps of hold at FF on
# its own extraction, so hold is repaired to 5 ps only.
set eco_setup_margin 10
set eco_hold_margin 5
