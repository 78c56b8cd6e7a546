# Timing ECO settings
# Threshold swaps on the paths whose setup slack at SS is under this margin
# (ps), on the sign-off's extraction of the frozen layout. Sign-off and the
# ECO's timer agreed within 0.1 ps on the same parasitics; the margin covers
# the small changes of slew and load that a swap brings to its neighbours.
ECO_SETUP_MARGIN = 10

# Hold paths under this margin (ps) get a slower threshold on one cell of
# their data path, chosen among cells with at least the guard (ps) of setup
# slack at SS, a swap adding at most a few ps there.
ECO_HOLD_MARGIN = 3
ECO_HOLD_SETUP_GUARD = 30

# Port registers whose clock arrival at SS lies more than this (ps) off the
# mean of all port registers get a threshold swap on their nearest clock
# buffer. The sign-off's limit is 5% of the period, 35.7 ps. The port
# registers behind gates pull the mean late, and the write port's early data
# registers already have the slowest buffers, so the late registers are
# brought in towards the mean instead.
ECO_PORT_SKEW_TARGET = 12

# Loads on the scan enable tree, which the flow's repair does not see under
# the case analysis, are held under this slew (ps) at SS by threshold swaps
# on their drivers. The kit's limit is 320 ps.
ECO_SLEW_TARGET = 310
