Run top-70: the top's ECO for flat timing
=========================================

With every tile flat, the layouts of sign-off run signoff-04 (tile-36d, top-69) missed
setup at SS on five ends: the outputs ``bist_done``, ``xbar_valid[0]``, ``xbar_input[3]``
and ``xbar_input[34]`` by up to 4.6 ps, and the quad register
``u_match.g_output[25].quad[1][14]`` by 1.7 ps. The sign-off of the top alone passed
them. These runs change only the top's ECO, on the routed database of top-69 in the
clone of signoff-04, on cores 0 to 7 at 8 threads. Slack is in ps, at SS for setup and
FF for hold. "Flow" is the final report of the flow, "flat" the project's flat timing
(``make flat-timing``) and "sign-off" ``signoff run --only slack,electrical`` on the top.

The outputs are a budget question. Flat timing counts output budgets from the whole
design's mean clock arrival, which the tiles set ahead of the top's own, and the ECO
timed the outputs only 25 ps tighter. At 40 ps every output meets flat timing with
+5.9 ps or more.

Two internal ends then stayed short in every variant by 1.4 to 3.7 ps: the enable of the
BIST engine's clock gate, whose path gathers the eight pair-select registers from along
the strip to a gate near the root of the tree, and the quad register above, which holds
three hold buffers. Both lay a few ps above zero after the ECO's last sizing pass, and
the route that follows the fillers moved them below it again. Sizing alone had nothing
left for them, and repair with buffers, or with buffer removal and cloning as well, added
no buffer there and cost sign-off 0.5 ps elsewhere.

The mend is a last round after the fillers' route that swaps the RVT cells on paths under
10 ps for their LVT twins. The twins share footprint and pins, so nothing moves and no
wire changes. A swap that lowers the worst hold at FF is taken back. The ends are found
with ``scan_en`` and ``test_mode`` held at 0: with them free, as the flow keeps them for
hold repair in shift mode, the engine gate's enable read at least 13 ps better, so the
first version of the round (top-70g) never saw it.

=========  ==========================================  ==============  =============  ===============
Run        ECO change on top of the last               Flow            Flat           Sign-off
=========  ==========================================  ==============  =============  ===============
top-70a    outputs 40 ps tighter, sizing aims at 30    -3.7            -3.7, -1.5     +4.1, +10.4
top-70b    sizing price of 20% of area per 1% of       -2.8            -2.0, -1.4     +3.8, +10.1
           period (tried on top-67b before)
top-70c    a pass with buffers, aiming at 10           -2.5            -2.5           -0.5, fails
top-70d    top-70a, and a pass with every repair,      -3.2            -3.2           -0.6, slew fails
           aiming at 10
top-70e    top-70a, sizing with the test inputs at 0   -3.6 in the     not run        not run
                                                       ECO
top-70f    outputs 40 ps tighter alone                 -3.1            -3.1, -1.6     +3.4, +10.2
top-70g    top-70f and the LVT round, ends found       -3.1            -3.1           +3.4, +10.2
           with the test inputs free (38 swaps)
top-70h    top-70f and the LVT round in the            +10.3           +5.9, hold     +3.4, +10.2
           functional mode (40 swaps, 3 taken back)                    +4.5
=========  ==========================================  ==============  =============  ===============

From top-70b on, the layout ahead of the ECO was built again from the floorplan, since a
new script in the tools folder had joined the inputs of the flow's stages. The first
stage of the ECO read the same figures as before (-59.7 ps, 62,606 cells), so the runs
compare. The price setting of top-70b is a tool option, and it was dropped with the
passes of top-70c to top-70e. Flat timing of top-70h met setup and hold in every mode at
both corners::

   corner mode   setup WNS   ends   hold WNS
   ss     func         5.9      0       17.8
   ss     bist         5.9      0       17.8
   ff     func       202.3      0        4.5
   flat timing: every run meets setup and hold

The ECO's settings are in ``flow/desna_sch/eco.mk`` (``ECO_OUTPUT_MARGIN=40``,
``ECO_SWAP_MARGIN=10``) and the round in ``flow/desna_sch/eco.tcl``. The swaps leave the
SLVT share at 0%, since only RVT cells become LVT ones. The whole sign-off of this layout
is run signoff-05.
