Top runs 06 to 09: placement with the tile of run tile-02
=========================================================

These runs use the views of tile run tile-02 (82.566 um by 106.92 um), copied from
``build/sch_tile/views``, and the node regions of run top-05 (pair and quad strip along
the tile row, root window over channel 3). The smaller tile gives a die of 770.688 um by
164.16 um. Slack is at the slow corner with the functional constraints (5% OCV, 35 ps of
setup uncertainty, ideal clocks), on the placement's wire estimate and again on the wires
of one global route. Run top-09 is the whole flow, synthesis included, in one call of
``make -f flow/desna_sch/top.mk top-place`` on the RTL as it stood after the top's last
edits. It gave the same netlist (18,769 cells, 2,417 flops) and every figure of top-08.

What changed
------------

Run top-06 moved to the new tile. The worst placed path was now the AHB-Lite slave,
which the placer had spread from the west edge to tile 2: ``hready`` arrives 610 ps into
the cycle and still has to reach the load enable of 16 ``hrdata`` flops::

                         610.0  610.0 v input external delay
        16   10.5   20.2   60.7 1067.2 ^ rebuffer12900/Y (BUFx12f_ASAP7_75t_L)
                               -32.0   slack (VIOLATED)

Run top-07 kept the first four rows along each tile edge free of cells, to let the wires
from the tiles' pins out, since the overflow of top-06 sat at those edges. It made both
worse (137 tracks over, slack -121 ps) and was taken back.

Run top-08 puts the slave into a region at the west end: every cell that the bus inputs
reach before a register, and those registers (221 cells, 38 um2).

====================================  =========  =========  =========  =========
Figure                                top-06     top-07     top-08     top-09
====================================  =========  =========  =========  =========
placed worst slack (ps)               -32.0      -121.1     -22.8      -22.8
placed total slack (ps)               -638       -64,714    -592       -592
global route worst (ps)               -256.5     -380.1     -311.9     -311.9
global route total (ps)               -150,872   -252,830   -126,411   -126,411
overflow (tracks)                     38         137        23         23
global route wire (um)                1,823,009  1,686,423  1,840,978  1,840,978
top cells                             39,008     39,433     41,700     41,700
of them buffers                       19,492     20,032     21,823     21,823
utilization of the rows (%)           9.7        10.7       10.4       10.4
LVT share (%)                         62.6       57.4       66.6       66.6
SLVT share (%)                        0          0          0          0
====================================  =========  =========  =========  =========

Every overflow is a single gcell edge that exceeds the capacity left by the global
route's 25% adjustment and still has free tracks (GRT-9010). The utilization counts the
top's own cells over the rows left between the macros. With the tiles, SRAMs and taps it
is 66% of the core.

Placed against routed
---------------------

The worst end point of each group in run top-08, on the placement's estimate and on the
global route's wires:

=======================================  ===========  ===========
End points                               placed (ps)  routed (ps)
=======================================  ===========  ===========
quad registers (T1)                      -22.8        -185.2
winner inputs (T2)                       31.8         -169.9
bus slave registers                      9.3          -311.9
BIST registers                           64.0         -160.1
tiles' ``win_*`` pins                    22.9         -141.5
tiles' ``cfg_*`` pins                    130.2        -139.6
tiles' ``slot_*`` pins                   24.9         -68.6
SRAM pins                                121.8        -89.4
``xbar_*`` outputs                       16.2         -38.1
setting registers                        213.2        -5.7
=======================================  ===========  ===========

Only paths that cross much of the die lose this much. The worst routed one gathers tile
7's configuration read data into the slave's ``hrdata`` register at the west end, 17
buffers of 30 to 100 ps each over about 750 um::

     1   10.5   46.5  143.1  143.1 v u_tile_7/cfg_rdata[9] (sch_tile)
     1    6.1   81.2   98.9  768.9 v remap41202/Y (OR4x1_ASAP7_75t_R)
     1    0.6   18.5   66.3 1379.0 v _26756_/Y (AO332x1_ASAP7_75t_L)
                            -311.9   slack (VIOLATED)

Repair at the clock tree and global route steps has not been tried on these, and the
tile budgets of the configuration bus (300 ps) and of the winner broadcast (450 ps) leave
less than such a wire takes at the slow corner.

Checks
------

All four constraint files load on the placed database of run top-08 with a clean
``check_setup``. An early sign-off run on that DEF, with a scratch configuration that adds
the three modes and the tile's views to ``signoff/desna_sch.toml``, passed ``exceptions``
and ``placement`` (taps) and failed two checks. ``constrained`` found 96 unconstrained
end points in every mode, the tiles' new ``slot_step`` pins, which the top's RTL does not
drive yet. ``sdc`` failed on the derate of the tiles, because the scratch configuration
gave the tile's slow view as its typical one too, so that sign-off took the tile for a
block with a typical view only. Every other item of both checks passed.

Not checked in these runs: scan (the top's flops are not swapped or stitched yet), hold,
the clock tree, IR drop and detailed routing.
