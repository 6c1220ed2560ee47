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

# SETUP MARGIN
# With 1.0's 10 ps the repairs at the tree and at global route sized about 9,000 cells each, two thirds of them to
# SLVT, to lift a few lane endpoints from 7 to 10 ps, and sign-off then found the register paths 20 to 29 ps above
# zero (runs 24 and 27). The grade's repairs keep 5 ps in hand.
export SETUP_SLACK_MARGIN = 5

# HOLD MARGIN AND ECO
# Hold that the routed wires break is repaired on the routed database (flow/eco_hold.tcl), until each end keeps
# ECO_HOLD_MARGIN ps by the extracted wires, which read the worst hold end within 0.2 ps of sign-off (run 21).
# The repairs before routing then keep 5 ps in hand instead of 1.0's 15. At 15 ps the key stream inputs kept up
# to 16 ps of hold at FF and only 4.1 ps of setup at SS, and scan shift took 2,739 hold buffers; at 5 ps they
# kept 7.6 ps of setup, and scan shift took 947 (run 21).
export HOLD_SLACK_MARGIN = 5
# On 1.0's pins the ECO's timing read the key stream inputs' hold about 2 ps better than sign-off (4.1 against
# 1.3 ps), so the ECO keeps 6 ps (runs 28 and 29).
export ECO_HOLD_MARGIN = 6
# The routed timing is read as sign-off reads it, so the ECO keeps only a small setup reserve.
export ECO_SETUP_MARGIN = 2
# The repairs before routing left some key stream inputs with 14 to 16 ps of hold and 1.5 to 7 ps of setup, a hold
# buffer more than they needed. After the ECO, the buffers of every input under 10 ps of setup take their SLVT twins
# while hold keeps the ECO's margin (flow/eco_setup.tcl). Sign-off then read the key stream inputs' setup at 9.2 ps
# instead of 1.5 (run 29).
export ECO_SETUP_TARGET = 10

# PORT OUTPUT BUFFERS
# Each output port's buffer, put back after the last repair at global route, is the SLVT twin of 1.0's BUFx6f.
# With the LVT one the key_ready path met sign-off with 27.3 ps, but the hand-off timing model, which counts the
# output budget from the reference register's early arrival and gives no credit for the common clock path, left
# it 1.9 ps short at SS; the SLVT buffer gave it 4.3 ps back (run 23).
export PORT_OUTPUT_BUFFER = BUFx6f_ASAP7_75t_SL

# FOOTPRINT
# The grade keeps release 1.0's footprint: every pin stands where 1.0's pin placement put it, written out by
# scripts/fixed_pins.py, so the grade drops in for 1.0 at the top level.
export FOOTPRINT_TCL = $(HOOK_DIR)pins_1470.tcl

# KEY STREAM PORT REGISTERS
# On 1.0's pins the key stream enters within 18 um of the west edge's middle. The first registers, the key_ready
# register and the west clock gate are held in the west strip beside those pins (flow/floorplan.tcl), 11 um above
# and below them, instead of spreading into the west corridor.
export KEY_PORT_MARGIN = 11

# KEY STREAM CLOCK ADVANCE
# The key stream inputs need hold buffers at the fast corner, which cost about twice their delay at the slow corner.
# Clocking their registers about 16 ps ahead of the mean at the slow corner (about 7 ps at the fast corner) takes that
# much setup but removes more hold delay than it costs (flow/key_clock.tcl). Sign-off allows registers on port paths
# 5% of the period (31 ps) from the mean, and the routed tree moved them 4 to 5 ps further ahead than this estimate;
# 27 ps is the bound for the estimate (runs 27 and 28).
export KEY_CLOCK_ADVANCE_PS = 16
export KEY_CLOCK_WINDOW_PS = 27
