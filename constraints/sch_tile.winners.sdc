# Winners in the tile's repair behind the clock tree

# The whole design reads the winners about 560 ps after the tile's mean clock arrival
# (run flat-09), past their 450 ps budget, and the top's winner wires to the far tiles
# came out 12.5 ps short on a tile whose paths behind the pins were 15 ps longer than
# release 1.2's (run top-47). The repair behind the tree takes them 55 ps later than the
# budget, since with the node group gates the top's wire to tile 0 came out 9.5 ps short
# at 40 (run top-58). That costs cells after placement but no synthesized area, so the
# outline stays, and synthesis, sign-off and the tile's views keep the budget.
set_input_delay {*}$outside -max 505 [get_ports win_*]
