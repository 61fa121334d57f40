# ==============================================================================
# routed.mk : settings of the changes on the routed top
# ==============================================================================

# Kept apart from config.mk, whose content every stage from the grid on
# follows, so that a change here reruns only the routed stages

# Routed slew at SS above which a clock leaf is split (ps). Sign-off's limit
# is 60 ps at TT, which read 3.5% below SS on run top 11's leaves.
export TOP_ECO_LEAF_SLEW         = 50
# Split such leaves (1) or only report them (0). Split, they moved the
# buckets' scan paths by their skew: run top 13 missed hold at one scan input
# by 3.1 ps, and run top 14, which gave 122 scan inputs hold cells for it,
# stuck in routing at 500 markers among those cells. Whole, the worst leaf
# keeps its routed slew (90.2 ps at TT on run top 11), which the clock slew
# limit's pending entry carries.
export TOP_ECO_LEAF_SPLIT        = 0

# Hold targets at FF (ps). The partitions' inputs read 3.7 ps worse at
# sign-off than in the flow (run top 11), other endpoints within 1 ps.
export TOP_ECO_HOLD_TARGET_PIPE  = 8
export TOP_ECO_HOLD_TARGET       = 1
# Scan inputs: the split leaves' skew is all their margin, and the estimate
# missed it by 4.3 ps at one of them (run top 13)
export TOP_ECO_HOLD_TARGET_SCAN  = 8

# Setup slack at SS that an endpoint keeps before it takes a hold cell (ps)
export TOP_ECO_SETUP_GUARD       = 50

# Route only the changed nets, holding every other net as fixed wiring (1),
# or let the router work the whole die (0). Held, run top 13 routed in 47
# minutes at 18.8 GB but left 3 shorts and 578 spacing and end-of-line
# violations against held clock wires at sign-off; the whole die took 71
# minutes at 22.7 GB and routed clean on run top 12.
export TOP_ECO_HELD_WIRES        = 0
