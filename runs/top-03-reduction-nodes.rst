Top runs 03 to 05: where the reduction nodes go
===============================================

Runs top-01 and top-02 put each node of the 32 reductions in a window over a channel:
pairs over channels 0, 2, 4 and 6, each quad with the pair nearer the centre (channels 2
and 4), the root over channel 3. The first cycle (T1) then carried one pair's result
across two tiles, 200 um, on top of two compares, and missed by 330 ps. These runs moved
the nodes and read the global route after each move. Tile views, constraints and
reports are those of runs top-01 and top-02, and the flow now sets the dont-use list
before every repair (``flow/desna_sch/dont_use.tcl``).

Quads between their pairs (top-03)
----------------------------------

With each quad over channel 1 or 5, midway between its two pairs, no T1 wire crosses more
than one tile, and placed slack rose to -35 ps. But three bundles of 288 wires now ran over
tiles 2 and 5 (one tile's requests, a pair's result and a quad's result on its way to the
root), and the global route overflowed by 34,075 tracks::

   [INFO GRT-9010] 30378 gcell edges exceed the adjusted capacity by 34075 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (289.6, 140.2) (291.8, 142.5) um: 116% of what detailed routing can fill; 3.5% of the die is above 100%.

The congestion map of that run shows 70 to 80% of the raw horizontal tracks in use over
tiles 1 and 2 and over tiles 5 and 6, against 50 to 55% elsewhere in the bands.

Strips along the tile row (top-04, top-05)
------------------------------------------

A request pin of output j lies at the same place in every tile, so the best place for
output j's pair node is halfway between the pins of its two tiles, 49 um from each, and
the best place for its quad is halfway between its pairs. The nodes of the 16 outputs of
a band then spread evenly along it, and so do their wires. Run top-04 therefore put all
pair, quad and root cells of a band into one strip along the tile row and left their x to
the placer. A first try sized the strip for the cells with a third more room, 2.97 um
high, and detailed placement failed (DPL-0036, 2,590 sites short) after repair had grown
the cells by 55%. With room for twice the cells (4.32 um) it placed, and the overflow fell
to 61 edges. The root and mask cells were then spread along the strip, and the accept
gather of output 9 zigzagged from tile 0 to x = 520 um and back to x = 171 um.

Run top-05 keeps the pair and quad cells in the strip (3.51 um high) and puts the root,
mask and winner cells of each band into a window over channel 3, the full height of the
band (24.6 um wide in the north band, 25.5 um in the south). T1 is still the worst
placed path, now within the target::

   u_match.g_output[22].quad[1][15]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L) 1059.36 1070.81  -11.45 (VIOLATED)

====================================  =========  =========  =========
Figure                                top-03     top-04     top-05
====================================  =========  =========  =========
placed worst slack (ps)               -35.2      -52.0      -11.4
placed total slack (ps)               -1,586     -6,832     -139
global route worst (ps)               -275.0     -431.5     -258.6
global route total (ps)               -46,578    -190,635   -134,633
overflow (tracks)                     34,075     61         20
global route wire (um)                1,613,524  1,734,001  1,863,506
top cells                             40,134     35,261     38,228
of them buffers                       21,043     16,038     18,598
====================================  =========  =========  =========

Global route
------------

The 20 edges of run top-05 exceed the capacity that the 25% adjustment leaves, but every
one still has free tracks. Slack on the global route's wires is 150 to 300 ps worse than on
the placement's estimate for every path that crosses much of the die, not for T1 alone.
The worst of top-05, by end point, after the global route::

   u_bus_slave.hrdata[1]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_L) 1059.03 1317.62 -258.60 (VIOLATED)
   u_tile_7/cfg_write (sch_tile)         891.95 1084.08 -192.13 (VIOLATED)
   u_sram_7_1.u_ram/we_in (fakeram7_256x32) 1026.00 1207.87 -181.87 (VIOLATED)
   u_match.g_output[2].win_input_q[4]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_L) 1059.61 1234.83 -175.22 (VIOLATED)
   u_slot_control.accept_phase$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R) 1045.97 1212.12 -166.15 (VIOLATED)

These are the configuration read data of all tiles into one register of the bus slave,
the configuration bus from that slave to tile 7, the BIST port from the engine to tile 7's
SRAMs and the root's cycle (T2). Repair at the clock tree and global route steps has not
been tried on them. Not checked in these runs: scan chains, hold, shift and BIST modes.
