Tile run 02: placement with the platform's cells only
=====================================================

This run took the tile RTL with the slot step port and the clock gates of every register
group (4,511 flops, 36 clock gates) through ``make -f tools/tools.mk tile-place``, from an
empty build folder. Slack is reported at the slow corner with the functional constraints
(5% OCV, 35 ps of setup uncertainty, ideal clocks). The RTL was read as

::

   15e259d1db3f rtl/common/sch_pkg.sv          7882f9f80027 rtl/tile/sch_config.sv
   a2e3ab81afaa rtl/common/sch_clock_gate.sv   76df2db19f70 rtl/tile/sch_input_row.sv
   d8b04b959121 rtl/common/sch_reset_sync.sv   84d32e504377 rtl/tile/sch_memory_port.sv
   c36c44054193 rtl/tile/sch_accept.sv         c469e87582ec rtl/tile/sch_request.sv
   451b5b5c1b0c rtl/tile/sch_tile.sv           8e89ec492309 rtl/tile/sch_voq_group.sv

(the first 12 digits of each file's SHA-1, from ``build/sch_tile/rtl.sha1``). The runs
before the last one read ``sch_voq_group.sv`` at 0daba5020a64. The change gave the same
figures to the last digit.

Repair with barred cells
------------------------

The first placement of this RTL met timing by 17.9 ps, but 6,335 of its cells were of
kinds that the platform bars (``*xp*``, ``*x1p*``). The stock floorplan and post-placement
repair steps read the libraries afresh and set no dont-use list, so their repairs used
every cell. Both steps now get the list from a hook (``floorplan.tcl`` and
``repair.tcl``), and the report counts barred cells. The slack fell to -3.2 ps on one
request output, and a later change of the scan order, which moved the placement a little,
gave +2.7 ps:

================================  ==============  ==============  ==============
Figure                            all cells       barred cells    scan order
                                                  kept out        changed (final)
================================  ==============  ==============  ==============
barred cells                      6,335           0               0
worst slack (ps)                  +17.9           -3.2            +2.7
total negative slack (ps)         0               -3.2            0
cells (without taps)              35,025          35,000          35,183
================================  ==============  ==============  ==============

The chains first snaked through columns of a fixed 6 um. With an odd number of columns
in a half of the tile, a chain would end at the south edge, a tile's height from its
``scan_out`` pin on the north edge. The columns are now fitted so that each chain has an
even number, and both chains end within 16 um of the north edge of the core.

Figures
-------

================================  ==============================
Figure                            run 02
================================  ==============================
synthesis: cells, flops, area     32,662, 4,511, 4,098 um2
synthesis: estimated slack        -2 ps
core, die (um)                    80.41 x 104.76, 82.566 x 106.920
cells (without taps)              35,183
utilization                       55.5%
clock gates                       36
scan chains                       2,255 + 2,256
scan enable leaf nets             159, at most 64 enables each
slack before repair               -243 ps (47 endpoints)
worst slack after repair          +2.7 ps
total negative slack              0
SLVT share                        0%
barred cells                      0
================================  ==============================

The whole flow, synthesis included, takes about 2.5 minutes on 8 cores. Before repair, the worst paths came from
``tile_id`` and ``slot_pointer`` through the tie-break rank into ``u_request.req_rank``::

   tile_id[2] (in)                                  309.3
   rebuffer1383/Y (INVx3_ASAP7_75t_L)        91.8   431.7
   _54401_/Y (XOR2x2_ASAP7_75t_L)            94.0   622.8
   _54411_/Y (AO32x1_ASAP7_75t_R)           139.0  1210.5
   u_request.req_rank[89]$_DFF_P_/D           1.6  1288.2
   slack (VIOLATED)                                -243.3

Repair closed these. After it, the request outputs are the worst paths, with the flop,
the inverter behind it and the port buffer in 126 ps::

   u_request.req_rank[18]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   61.4   61.4
   rebuffer1568/Y (INVx3_ASAP7_75t_L)                        21.8   83.2
   rebuffer3213/Y (BUFx12f_ASAP7_75t_L)                      27.0  110.3
   req_rank[18] (out)                                        13.0  123.3
   slack (MET)                                                       2.7

Checked and not checked
-----------------------

The chains were traced from port to port in the report (both complete, and a chain with
one scan input cut was seen to fail the trace). An early sign-off run on the placement
with barred cells kept out passed constraints, exceptions and taps in both modes. The
views of both corners and the abstract were written.

Hold, the clock tree, routing and the drop were not run, and the chains were not flushed
in simulation. ``tile_id`` is tied at the top, so its paths cannot switch in use, but they
are timed as the 300 ps budget says.
