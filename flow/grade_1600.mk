# THE 1.6 GHZ GRADE
# Settings that the grade's 625 ps core clock adds to release 1.0's. Runs 19 to 21 decided them; their records
# give the figures.

# CLOCK TREE
# The tree is built of SLVT buffers. Port budgets count from the registers' mean clock arrival, and the 5% derates
# act in opposite directions on the whole tree from the root to the reference register and to the port register,
# with no common path to credit, so every picosecond of insertion costs a port path 0.1 ps of setup and of hold.
# SLVT buffers took the mean insertion at SS from 259 to 221 ps (run 20); with LVT buffers the same flow missed
# setup by 9 ps at the routed stage (run 21).
SLVT_CLOCK_BUFFERS = $(foreach size,2 3 4 5 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(SLVT_CLOCK_BUFFERS)}

# HOLD MARGIN AND ECO
# Hold that the routed wires break is repaired on the routed database (flow/eco_hold.tcl), until each end keeps
# ECO_HOLD_MARGIN ps by the extracted wires, which read the worst hold end within 0.2 ps of sign-off (run 21).
# The repairs before routing then keep 5 ps in hand instead of 1.0's 15. At 15 ps the key stream inputs kept up
# to 16 ps of hold at FF and only 4.1 ps of setup at SS, and scan shift took 2,739 hold buffers; at 5 ps they
# kept 7.6 ps of setup, and scan shift took 947 (run 21).
export HOLD_SLACK_MARGIN = 5
export ECO_HOLD_MARGIN = 4
# The routed timing is read as sign-off reads it, so the ECO keeps only a small setup reserve.
export ECO_SETUP_MARGIN = 2

# PORT OUTPUT BUFFERS
# Each output port's buffer, put back after the last repair at global route, is the SLVT twin of 1.0's BUFx6f.
# With the LVT one the key_ready path met sign-off with 27.3 ps, but the hand-off timing model, which counts the
# output budget from the reference register's early arrival and gives no credit for the common clock path, left
# it 1.9 ps short at SS; the SLVT buffer gave it 4.3 ps back (run 23).
export PORT_OUTPUT_BUFFER = BUFx6f_ASAP7_75t_SL

# PINS
# The grade's pin placer places its own pins within 1.0's edge regions, so most of them stand elsewhere than
# 1.0's. Taking 1.0's pin placement as the footprint (FOOTPRINT_TCL = flow/pins_1470.tcl) was tried in run 26
# and left the grade over the SLVT cap and short of setup, so it is not set here.
