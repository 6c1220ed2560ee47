# THE 1.6 GHZ GRADE
# Settings that the grade's 625 ps core clock adds to release 1.0's. The run records name the runs that decided
# each of them.

# CLOCK TREE
# The tree is built of SLVT buffers. Port budgets count from the registers' mean clock arrival, and the 5% derates
# act in opposite directions on the whole tree from the root to the reference register and to the port register,
# with no common path to credit, so every picosecond of insertion costs a port path 0.1 ps of setup and of hold.
# SLVT buffers took the mean insertion at SS from 259 to 221 ps.
SLVT_CLOCK_BUFFERS = $(foreach size,2 3 4 5 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(SLVT_CLOCK_BUFFERS)}

# HOLD ECO
# Hold that the routed wires break is repaired on the routed database, until each end keeps this much in ps.
export ECO_HOLD_MARGIN = 4
# The routed timing is read as sign-off reads it, so the ECO keeps only a small setup reserve.
export ECO_SETUP_MARGIN = 2
