# Settings of the top's ECO on the routed database (eco.tcl), stamped with its script

# Setup slack that the sizing aims for, on the flow's extraction, which read setup about
# 20 ps worse and hold about 6 ps better than sign-off on the layout of run top-28.
# Hold buffers aim for 8 ps at the fast corner. Two passes of sizing and routing: the
# first pass lost 39 ps between sizing on the old wires and its new route (experiment
# of this ECO on top-28).
#
# Ends that data inputs reach keep 35 ps of hold at the fast corner. The ports' budgets
# count from the mean clock arrival of the registers. Alone, the top's own registers set
# it, while in the whole design the tiles' registers do, and at FF those arrive about
# 45 ps earlier (360.6 against 315.2 ps in runs top-29 and flat-08). With 15 ps, the
# arrival captures met hold alone and missed it by 5.3 ps in the whole design. Each
# buffer of ECO_HOLD_CELL adds about 10 ps there.
#
# Three passes aiming for 25 ps: with two passes aiming for 15 the top of run top-36 ended
# at -12.8 ps, the second route losing 22 ps against its sizing (on two address-phase
# registers of the bus slave).
#
# Hold buffers aim for 18 ps at FF: on run top-38 the flow read +10.0 ps where sign-off
# read -1.5 ps (tile request outputs into the quad registers), 11.5 ps apart.
#
# On the layouts of release 1.1 the top's registers arrive at 342.7 ps on the mean at FF
# (midway between early and late), the whole design's at 323.0 ps, so flat timing reads
# input paths about 20 ps worse than the top alone (hsel and haddr[16] into the bus
# slave's read data: +18.1 ps alone, -3.0 ps flat). The 35 ps margin leaves about 15 ps
# of it in the whole design, once every end under the margin gets its buffers (eco.tcl,
# delay_pin). With the buffers on the bus inputs' branches (run top-45), flat timing's
# worst hold at FF lies inside the tiles again (+4.6 ps, run flat-15).
#
# Outputs are timed 70 ps tighter than their budgets: flat timing counts the budgets from
# the whole design's mean clock arrival, which the tiles' registers set, and reads an
# output up to 61 ps worse than the top alone at SS (bist_fail on run top-78: +47.4 ps
# alone, -13.4 ps flat, with 40 ps here).
#
# After the fillers' route, ends under 10 ps in the functional mode get LVT twins of the
# RVT cells on their paths (run top-70h): that route moved the BIST engine gate's enable
# and one quad register 3 to 4 ps below zero, and no sizing pass follows it.
#
# Up to three closing rounds behind the sizing passes, until no pin is over a limit and
# the worst hold at FF is 8 ps: sign-off read hold 3.5 ps worse than the ECO on the
# tile's configuration read data into the bus slave. The closing rounds also hold the
# ends that data inputs reach to their 35 ps, since on run top-76 flat timing missed hold
# by 1.3 ps at one (haddr[26] into the bus slave's hreadyout) after the last routes.
#
# Clock pins are held to 57 ps of slew at SS. Sign-off holds them to 60 ps at TT, and
# read 0.87 to 1.0 times the ECO's figure at SS on a clock pin (61.1 against 70.0 ps on
# run top-76, 61.5 against 61.1 ps on run top-78). Registers more than 40 um from their
# leaf's driver, in a group with a pin over the bound, get a BUFx6f of their own where
# their outputs keep 40 ps of setup slack (the buffer put 24 to 27 ps on their clock),
# in the closing rounds ahead of the last. Port flops are held
# within 45 ps of their mean clock arrival at SS, against sign-off's 55.6 ps, since the
# ECO's extraction and constraints and sign-off's differ by several ps on a clock path.
ECO_VARS = ECO_SETUP_MARGIN=25 ECO_HOLD_MARGIN=18 ECO_SIZING_PASSES=3 \
  ECO_PORT_HOLD_MARGIN=35 ECO_HOLD_CELL=BUFx2_ASAP7_75t_R ECO_OUTPUT_MARGIN=70 \
  ECO_INPUT_MARGIN=15 ECO_SWAP_MARGIN=10 ECO_CLOSING_ROUNDS=3 ECO_LAST_HOLD_MARGIN=8 \
  ECO_CLOCK_SLEW=57 ECO_CLOCK_FAR=40 ECO_CLOCK_SPLIT_CELL=BUFx6f_ASAP7_75t_L ECO_CLOCK_SPLIT_SLACK=40 \
  ECO_PORT_SKEW=45
