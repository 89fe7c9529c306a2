Top runs 01 and 02: first placement of the top
==============================================

These runs took the first complete top RTL through ``make -f flow/desna_sch/top.mk
top-place``: synthesis with the tile as a Liberty cell, the floorplan from the tile's LEF,
placement with repair, one global route and the reports. The tile views were a copy of
``build/sch_tile/views`` with an outline of 85.752 um by 111.24 um, from between tile
runs 01 and 02. Slack is at the slow corner with the functional constraints (5% OCV,
35 ps of setup uncertainty, ideal clocks), on wires estimated from the placement, and again
on the global route. The top's own netlist had 19,021 cells and 2,425 flops.

Scan enable in the flow constraints
-----------------------------------

An earlier attempt stopped in the floorplan's repair at -1,204 ps on ``u_tile_7/scan_en``.
The tile's view asks for ``scan_en`` 600 ps before the clock, because the tile's own
constraints never time its enable tree at the fabric clock, and the flow constraints had
``scan_en`` and ``test_mode`` free at the functional period. Sign-off holds both by case
analysis in functional mode and times them at 10 ns in shift mode, so the flow constraints
now give their port paths the shift budget of 5 ns (``set_max_delay 5000``), with the
reason written above it.

Scan ports on the west edge
---------------------------

Run top-01 placed the scan ports of all 18 chains on the west edge, with the other test
ports. The functional constraints time ``scan_in`` and ``scan_out`` at the fabric clock
with 500 ps outside, and the tiles' views time their scan pins like any other, so tile
7's chains crossed 780 um of the die::

   Endpoint                               Delay   Delay   Slack
   u_tile_7/scan_in[0] (sch_tile)        990.53 1470.83 -480.29 (VIOLATED)
   scan_out[15] (output)                 576.00  878.48 -302.48 (VIOLATED)

Run top-02 moved the ports of chains 2t and 2t+1 to the north edge above tile t, and
those of the top's chains 16 and 17 to the ends of the halves they will cover. The worst
path is then the reduction's first cycle (T1), from tile 7's request into the quad
register of tiles 4 to 7. The first compare ends at ``_33785_``, the pair's result crosses
200 um from the pair node over channel 6 to the quad over channel 4, and the second compare
ends at ``_33857_``::

     1    5.6   23.2  103.6  103.6 v u_tile_7/req_rank[65] (sch_tile)
     3    2.8   29.1   44.3  489.2 ^ _33785_/Y (OA331x2_ASAP7_75t_L)
     1   12.1  281.6  196.5  998.3 ^ load_slew30934/Y (HB1xp67_ASAP7_75t_R)
     2    2.9   28.0   54.0 1319.2 v _33857_/Y (AO331x2_ASAP7_75t_L)
                17.7    0.0 1376.3 ^ u_match.g_output[13].quad[1][16]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)
                            -329.8   slack (VIOLATED)

The HB1xp67 delay cells there come from the post-placement repair, which loads the design
without the dont-use list. That was mended for run top-03.

============================  ===========  ===========
Figure                        top-01       top-02
============================  ===========  ===========
placed worst slack (ps)       -480.3       -329.8
placed total slack (ps)       -48,730      -54,338
global route worst (ps)       -443.8       -413.0
overflow (tracks)             515          448
top cells                     37,688       37,552
of them buffers               18,508       18,178
============================  ===========  ===========

Not checked in these runs: scan chains (the top's flops are not swapped yet), hold, and
the shift and BIST modes.
