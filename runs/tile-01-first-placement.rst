Tile run 01: first synthesis and placement of the RTL
=====================================================

This run took the first complete tile RTL (4,302 flops) through synthesis, floorplan,
scan insertion and placement with timing repair, with the flow of ``tools/tools.mk`` and
``flow/sch_tile``. Slack is reported at the slow corner with the functional constraints
(5% OCV, 35 ps of setup uncertainty, ideal clocks).

Port budgets in synthesis
-------------------------

The first synthesis estimated the clock missed by 132 ps, and its report of the whole
netlist showed -322 ps from ``tile_id[0]`` into ``u_accept.group_order``. Its estimate
started the port paths 150 ps early or late, by the clock tree it expects between the
clock port and the registers::

   Path from slot_pointer[2] to u_request.req_rank[68]$_DFF_P_/D: starts at 33.448,
   arrives at 1054.717, is needed at 1050.074, slack -4.643

A budget that counts from the mean clock arrival at the registers puts this input at
300 ps, not 33 ps. We now give the clock a latency of 0 in synthesis after the
constraints, so that port delays count from the registers' clock as at sign-off. The
estimate then had the inputs at their budgets and still came within 2 ps of the clock:

=================================  ==============  ==============
Synthesis                          without         with latency 0
=================================  ==============  ==============
cells                              35,120          36,382
area (um2)                         4,411           4,558
flops                              4,229           4,302
estimated slack (ps)               -132            -2
=================================  ==============  ==============

The RTL changed between the two runs (73 flops more), so the area figures compare only
roughly.

Placement
---------

================================  ==========================
Figure                            run 01
================================  ==========================
core (um)                         84.35 x 110.16
cells (without taps)              39,894
scan flops, chains                4,302, 2,151 + 2,151
clock gates                       20
utilization                       54.4%
slack before repair (ps)          -72.6 (184 endpoints)
worst slack after repair (ps)     +17.0
total negative slack (ps)         0
SLVT share                        0%
scan enable leaf nets             191, at most 33 enables each
================================  ==========================

The worst paths are the request outputs, which have 126 ps inside the tile::

   u_request.req_valid[26]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)   62.9   62.9
   _62442_/Y (INVx2_ASAP7_75t_L)                                  15.0   78.0
   output1140/Y (BUFx3_ASAP7_75t_L)                               30.2  108.2
   req_valid[26] (out)                                             0.8  109.0
   slack (MET)                                                          17.0

The clock gates' enables had 210 ps of slack or more. An early sign-off run on this
placement (constraints, exceptions and taps, both modes) passed.

Learned, and left open
----------------------

The flop of ASAP7 stores the complement of D, so synthesis under ``-same_polarity`` puts
an inverter behind every flop that drives a port. It costs 15 ps on the outputs.

The outline is 1.5 times the planned 69 um by 90 um, since the tile has 36,000 cells
rather than 27,000. Hold, the clock tree and routing were not run. Slack with ideal
clocks says nothing yet of the gated branches' skew.
