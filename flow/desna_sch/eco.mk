# Settings of the top's ECO on the routed database (eco.tcl), stamped with its script

# Setup slack that the sizing aims for, on the flow's extraction, which read setup about
# 20 ps worse and hold about 6 ps better than sign-off on the layout of run top-28.
# Hold buffers aim for 8 ps at the fast corner. Two passes of sizing and routing: the
# first pass lost 39 ps between sizing on the old wires and its new route (experiment
# of this ECO on top-28).
#
# Ends that data inputs reach keep 15 ps of hold at the fast corner: sign-off read such a
# path 7 ps worse than the flow did after the first ECO of run top-29 (-0.4 ps at sign-off
# where the flow read +6.6 ps). Each buffer of ECO_HOLD_CELL adds about 10 ps there.
ECO_VARS = ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=8 ECO_SIZING_PASSES=2 \
  ECO_PORT_HOLD_MARGIN=15 ECO_HOLD_CELL=BUFx2_ASAP7_75t_R
