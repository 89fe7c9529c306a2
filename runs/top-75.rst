Runs top-75 and top-76: estimates from the extraction rules, and the ECO's long wires
=====================================================================================

Both runs lay out the top of commit 35c748b's RTL (synthesis unchanged, 29,825 cells of
its own) on the tile of run tile-39, rebuilt on this machine: the tile came out cell for
cell as before (44,052 placed cells) and its sign-off run gave the same figures as run
signoff-06 (setup +16.9 ps at SS, hold +0.3 ps at FF, mutants 25 of 30). The layout of
commit 35c748b, rebuilt the same way, repeated run top-74 to the tenth of a ps: the ECO
began at -95.4 ps of setup at SS (TNS -77.6 ns) and ended at -144.1 ps.

Where the time went
-------------------

The worst paths of that routed top, before its ECO, run from the tiles' request
registers into the quad registers, from the quads into the winner registers, and from
the winners into the far tiles, each short by 80 to 100 ps, and the BIST engine, the bus
slave and the result registers as well. On the worst of them (tile 0's ``req_rank`` into
output 14's quad 0), the wires and their repeaters from the tile's pin to the first
compare took 379 ps on the extracted wires; the same path read 212 ps behind the clock
tree, where the whole top read +10 to +12 ps. The first extraction behind the detailed
route gave -396 ps, and the router's repair brought that to -95 ps.

The tree stage's estimates came from the platform's plain layer values. Read with the
extraction rules instead, the same database behind the tree gave -139.1 ps and -72.5 ns
of TNS, near what routing then found (-95.4 ps and -77.6 ns after the router's repair), and that quad path's wire and repeaters 278 ps. Every step from
placement on now takes its estimates from the rules, and its repairs take one percent of
period to be worth ten of area: the router's repair had stopped at -95 ps because each
further step cost more area than it gained in period at the default price, with the core
far from full (commit 682f58f).

Run top-75: the new estimates under the former ECO
--------------------------------------------------

Behind the tree, ahead of its repair, the new estimates read -495.4 ps where the plain
values had read -250.2 ps (both against the repair's 10 ps margin), and repair took the
tree stage to +24.4 ps on that margin. The global route left 520
tracks over on 285 gcell edges, as before, the tightest at the north end of the channel
between tiles 3 and 4 (126%). The first extraction read -448.9 ps on a few ends but
-10.7 ns of TNS (against -143.8 ns), and the router's repair came to the ECO at -38.3 ps
(TNS -0.2 ns) with hold at +5.1 ps at FF.

The former ECO took that to +3.8 ps of setup at SS in sign-off's slack check, with hold
-10.0 ps at FF on four ends (the tiles' configuration read data into the bus slave's
``rdata_returned``), 19 pins over the slew limit (worst 0.849 ns) and one over the
capacitance limit (54.1 fF), sign-off run with ``--only slack,electrical``.

The ECO's routes
----------------

Each round of the ECO ends with a detailed route, and that route also lays again wires
of nets next to the ones that it was given. In the channels between the tiles some of
these came back several times longer than their pins ask. On the rebuilt top-74, a net
of three pins 16 um apart, behind a new BUFx2, went 250 um down the centre channel and
back (62.8 fF, 992 ps of slew), and the first pass's route took setup from -95.5 to
-586.0 ps. On top-75 the routes of the passes took setup from +0.3 to -216.3 ps and
from +4.1 to -30.9 ps, each on a few such nets (the BIST engine's address fan-out
through the north end of the centre channel in the first).

The ECO now lays every net longer than three times the half perimeter of its pins' box
and 40 um again, alone, after each route (27 nets after the first round, most of them
left long by the flow's own route), counts pins over the capacitance limit with those
over the slew limit, and ends with up to three closing rounds that buffer hold and
repair the limits again until no pin is over a limit and hold at FF is 8 ps. Its tail
changed over three trials on the filled database of top-75:

========  ==============================================  ========  ========  =========
Trial     Tail of the ECO                                 Setup,    Hold,     Pins over
                                                          func SS   FF        288 ps
========  ==============================================  ========  ========  =========
top-75    former ECO (passes, fillers, LVT twins)         -1.8      -6.5      38
top-75a   long nets laid again, three rounds of limits    +0.9      -3.2      11
          alone, fillers with decaps
top-75b   closing rounds with hold buffers, then          -4.3      +17.8     18
          fillers with decaps
top-75c   fillers with decaps first, closing rounds       stopped   stopped   stopped
          around them
top-76    closing rounds, then plain fillers              +4.2      +17.7     8
========  ==============================================  ========  ========  =========

Figures are the ECO's own, on its extraction, at the ECO's held slew of 288 ps. In
top-75b the fillers' route behind the closing rounds put pins up to 457 ps; in top-75c
the first closing round's route with the decaps back took setup to -451.9 ps and 71
pins over a limit, and the second left -10.0 ps and -13.9 ps of hold, and the run was
stopped. The decap cells carry M1 shapes, and the route that mends their spacing lays
again the wires around them. The ECO now puts back the plain fillers alone, so the top's
rows hold no decap cells; the tiles keep theirs.

Run top-76
----------

Run top-76 is the full flow of commit e5dd2aa from a clean build folder, which
repeated top-75 up to the ECO (the filled databases are the same file), then ran the
ECO with closing rounds and plain fillers:

==================  ========  ========  =========  ======================================
Step                Setup,    Hold,     Pins over  Notes
                    SS (ps)   FF (ps)   288 ps
==================  ========  ========  =========  ======================================
before              -38.3     +5.1      229
structure           -37.0     -53.0     51         27 long nets laid again, shorter
sizing passes       +4.1      +18.0     7          three passes; their routes took setup
                                                   to -216.3 and -30.9 ps on the way
closing 1 to 3      +3.0      +17.6     8          hold buffers and repeaters
fillers, swaps      +4.2      +17.7     8          functional mode; 37 LVT twins,
                                                   no RVT twin helped
==================  ========  ========  =========  ======================================

Sign-off's slack and electrical checks (``--only slack,electrical``, the same figures in
run signoff-07) read setup +15.9 ps at SS and hold +9.3 ps at FF in every mode, with no
output or input budget missed, and five pins over the slew limit of 0.32 ns at SS (three
at FF), worst 0.380 ns at ``u_bist.pair_select[3]``'s scan input and ``_39344_/C``, on a
net of 293 um whose pins lie 62 um by 19 um apart. The five pins are on three nets, each
with a cell in the free end of the channel between tiles 3 and 4, north of its SRAMs,
and others in the band above, laid 246 to 293 um long against half perimeters of 35 to
81 um. The ECO found them over
its limit in every closing round and laid them again each time; design repair on
placement estimates saw no need for a repeater, and the driver of the worst is a BUFx24.
No pin is over the capacitance limit. The whole sign-off run on this layout (run
signoff-07) also fails the clocks check, which passed on top-74: one port register
71.2 ps from the port registers' mean clock at SS against 55.6 ps, and six clock pins
at 61.1 ps of slew at TT against 60 ps.

A soft placement blockage over the channels' free ends north and south of the SRAM
columns, to keep cells out of the spots that those nets pass, changed nothing: the tree
stage came out the same to the tenth of a ps, since soft blockages do not bind the
global placement. A hard blockage stopped the detailed placement, since the taps and
edge cells stand there. Neither is in the flow.
