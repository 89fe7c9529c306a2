Top run 29: ECO on the routed database
======================================

Run top-29 is the top's whole flow (``make -f flow/desna_sch/top.mk top-final``, cores 0
to 7, eight threads) with the new ECO stage between the routed, filled database and the
final stage. Floorplan to fill gave the same database as run top-28 (the figures before
the ECO are equal to the last digit), and the ECO then mended it. The script is
``flow/desna_sch/eco.tcl``, its settings ``flow/desna_sch/eco.mk``; it writes
``build/desna_sch/eco.odb`` and its figures to ``build/desna_sch/eco/eco.rpt``.

What the ECO does
-----------------

Both corners are loaded, each with its own copy of the extracted wires. Fillers come out
first. Each round ends with legal placement, the wires of every net whose cells are new,
moved or resized taken out, an incremental global route, a detailed route, a check of
the router's markers and the antenna rules, and a new extraction.

1. Structure. A buffer at each data input that meets logic without one (26 ports: 11
   ``haddr`` bits, three ``hsize`` bits, 12 ``hwdata`` bits), and design repair on the
   nets with a pin over the slew limit (the six nets of the scan-enable tree), with every
   other net and cell held (``set_dont_touch``). The tree's own hold mark is lifted on
   those nets for the repair and set again.
2. Two passes of sizing: ``repair_timing -setup`` with buffering, buffer removal, pin
   swaps and cloning off, so that only cell sizes change; hold buffers at the fast
   corner where an end has less than 8 ps; one ``BUFx2`` ahead of each end that data
   inputs reach for each 10 ps that it lacks of 15 ps hold; repeaters again where a pin
   went over the slew limit.
3. Fillers back, a last detailed route and extraction.

Design repair over the whole die would have buffered 10,674 nets with 10,995 buffers
(every long net and every net over a tile, within its limits or not), and still left
the scan-enable root over its limit; held to the six nets it added 19 buffers and
cleared all 23 pins.

Figures of the ECO
------------------

On the flow's own extraction, at SS for setup and FF for hold, in ps (``eco.rpt``):

===============  ==========  ===========  =========  ==========  ========
Step             Setup WNS   Setup TNS    Hold WNS   Slew pins   Cells
===============  ==========  ===========  =========  ==========  ========
before           -131.5      -29,034.7    +4.1       23          52,525
structure        -130.4      -29,071.6    +4.1       0           52,570
sizing 1         +3.6        0            +4.0       0           52,571
hold 1           +3.6        0            +8.1       0           53,618
routed 1         -12.7       -130.9       +8.7       0           53,637
sizing 2         +3.4        0            +8.6       0           53,637
routed 2         -3.7        -5.8         +8.6       0           53,639
final            -4.3        -7.6         +8.6       0           188,540
===============  ==========  ===========  =========  ==========  ========

Cells count taps, and fillers in the last row. The first pass resized 1,275 cells
(1,255 up, most of them the BUFx2 and BUFx3 repeaters on the strip's long wires, 9 down,
11 to the other threshold) and put in one buffer, and hold repair added 1,047 buffers;
19 more went ahead of ends that data inputs reach. The second pass resized 273 cells and
added two buffers at data-input ends. Each pass loses slack between sizing on the old
wires and the new route (16 ps in the first, 7 in the second), since the larger cells
take more room and their neighbours move. The stage took under four minutes.

The final stage's reports on the ECO's database (``build/desna_sch/reports/final_*``):
setup -4.3 ps at SS in func and bist (two endpoints, -7.6 ps in all, the winner
broadcast into tile 7), +214.5 ps at FF; hold +29.9 ps at SS and +8.6 ps at FF in every
mode; no router violation; 43,616 cells, 20,293 buffers, 66.1% of the core with the
macros.

Trial on run top-28
-------------------

Before the stage joined the flow, the same script ran on a copy of run top-28's routed
database. Its first version missed the slew repair (the scan-enable tree's own hold mark
kept design repair off its nets) and ran hold repair in every pass, which added about
1,050 buffers each time, up to its 2% cap, even where every end met the margin; both
are mended. Sign-off's slack and electrical checks on the first ECO of run top-29
(without the extra hold at data inputs) read setup +7.4 ps at SS, slew and port buffers
clean, and hold -0.4 ps at FF from ``hwdata[2]`` into the slave's request data, where
the flow read +6.6 ps; the 15 ps kept at ends that data inputs reach answers that.
