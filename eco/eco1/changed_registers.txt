# Registers whose next state the lane RTL patch changes
# The patch changes the flush flag of the segmenter's item and adds the
# register u_segmenter.warm, which the ECO stage finds by itself. The item
# goes only to the scoreboard, which stores the flag (bit 4 of item_t) in its
# command and spare entries and, for its assertion, in spare_expected, which
# synthesis drops. Equivalence proves every other register unchanged.
u_scoreboard.command[4]
u_scoreboard.spare[4]
u_scoreboard.spare_expected[4]
