Runs top-72 to top-74: the top on the 14-bit tile
=================================================

The top took the tile of run tile-39 (85.698 x 112.320 um) in a die of
795.744 x 192.240 um, 152,974 um2, with a channel of 11.5 um, bands of 36.7 um and
38.9 um north and south, and 32 VDD and 32 VSS bumps (commit d12e24d). Synthesis gave
29,825 cells for the top's own logic.

Top-72 stopped in global routing with 814 tracks over on 414 gcell edges. The router
named the cause: 846 nets had to cross the channel between tiles 3 and 4, from
(392.2, 55.3) to (405.3, 152.8) um, against 776 tracks. The root windows of both bands
sit over that channel, and the placer had put the step's eight group-key registers in
the south window, so the north outputs' root keys, 16 x 14 bits, crossed it. The bands
script now places each group's key registers and their cones in the root window of the
group's own band (commit a8cac8b), and only the group keys cross.

Top-73 routed with 447 tracks over on 243 edges (tightest gcell 124%) and came to the
ECO 117.2 ps short at SS, TNS -52.8 ns, against +5.4 ps in the clock-tree stage's
estimate. The worst ends were the winner broadcast into tiles 0 and 7 (-117 ps, whose
input setup in the tile's view grew from 232 to 251 ps with the wider accept keys), the
quad registers (-85 ps) and the tiles' step copies (-90 ps). The ECO's hold repair then
stopped at its cap of 2% of the cells (1,473 buffers), and with the cap at 4% the ECO ran
through but diverged: sizing took setup to -80.4 ps, and the route after it to -325.1 ps,
on the path from the group keys through the tree of eight to the tiles' step copies.
With the group keys now in both bands, that tree and the wires to the far tiles fell in
one cycle. The copies now load in phase 14 from the central step register (commit
6f2192a), which the tiles read in phase 0 as before.

=========  ======================  =====================  ============================
Run        global route            ECO before / after     cause, change
=========  ======================  =====================  ============================
top-72     814 tracks over,        not reached            root keys across the centre;
           stopped                                        group keys in their bands
top-73     447 tracks over         -117.2 / -287.9 ps     step copies behind the tree;
                                                          copies from the step register
top-74     see signoff-06          see signoff-06         both changes
=========  ======================  =====================  ============================
