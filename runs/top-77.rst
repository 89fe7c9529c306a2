Runs tile-40, top-77 and top-78: the mended tile, the channels' free ends and the clocks
=========================================================================================

The tile's mend (commit 76de50f) keeps ``tile_busy`` high from each commit to the end of
the bin-map scan. Its netlist has 38,539 cells and 4,933.3 um2 (38,667 and 4,951.0 before),
so the outline rule gives a core of 83.538 um by 109.620 um and a die of 85.698 um by
111.780 um, one rail pair lower than tile-39's, where the cells and scan flops start at
57.86%. The top's plan gives the same die of 795.744 um by 192.240 um with it, and the
bumps did not move. A first form of the mend, the scan step ANDed with ``busy_next``,
gave the same function but 41,197 cells and 5,161.6 um2 in synthesis, and a die of
87.858 um by 113.400 um; it was not kept.

===========================================  ==============  ==============
Tile figure                                  tile-39         tile-40
===========================================  ==============  ==============
synthesized cells                            38,667          38,539
cells placed and routed                      44,052          45,047
flow final setup, SS func (ps)               -18.1           -8.4
flow final hold, FF func (ps)                +1.1            +15.5
sign-off setup, SS / hold, FF (ps)           +16.9 / +0.3    +24.9 / +3.0
utilization routed                           64.0%           65.6%
===========================================  ==============  ==============

The flow's final report puts a few ``req_valid``, ``req_rank`` and ``acc_valid`` outputs up
to 8.4 ps short, where sign-off's port budgets pass them, as on tile-39.

Top-77: the committed flow on the new tile
------------------------------------------

Run top-77 took the flow of commit c11fe3d as it stood. The global route left 171
gcell edges over (total of the congestion report), the ECO came in at -31.2 ps of setup
and +4.0 ps of hold with 155 pins over its limits, and left -8.2 ps (an output under its
40 ps of extra margin) and +18.1 ps with 3 pins. Sign-off's slack, electrical and clocks
checks (``--only``, 6 cores) read:

* slack: pass in every mode, setup +19.1 ps at SS, hold +10.0 ps at FF;
* electrical: 2 pins over the slew limit of 0.32 ns, ``rebuffer12209/A`` at 0.488 ns and
  ``rebuffer12213/A`` at 0.367 ns, in every mode and corner;
* clocks: port skew passed (39.6 ps against 55.6 ps); 17 clock pins over 60 ps of slew at
  TT, the worst 66.9 ps at ``u_match.g_output[4].win_input_q[2]``.

Both slew nets run from a BUFx24 at (358, 166) um in the north band to a BUFx3 repeater at
(397, 140) um, inside the north end of the channel between tiles 3 and 4, which drives
the BIST address down the channel to the south band. Their pins are 65 um apart and the
router laid them 310 and 266 um long, as on top-76. The placement left 2,869 movable cells
in the channels' free ends, north and south of the SRAM columns.

Changes
-------

* Hard placement blockages over the channels' free ends, around the columns of taps and
  edge cells (commit df0de71). A blockage over a whole end had stopped the detailed
  placer on the taps (run top-75); one that is removed ahead of legalization still left
  1,358 cells there after the tree. The blockages now stand from before global placement
  to the final database, and no movable cell is left in an end after placement.
* The ECO's closing rounds also buffer the ends that data inputs reach back to their
  35 ps of hold, give the driver of any clock net with a pin over 62 ps of slew at SS the
  next size, and move a port flop more than 45 ps from the port flops' mean clock to a
  nearer leaf of the same root (commit 56e9a0a). On top-77's filled database (run
  top-77a) this ECO ended at -8.1 ps and +18.1 ps, like the old one, and sign-off's checks then read one pin
  over the slew limit (0.403 ns) and 4 clock pins over 60 ps at TT (worst 69.3 ps, at
  ``u_match.tile_slot_close_drop[14]``), against 2 and 17.

Top-78
------

=============================================  ==============  ==============
Figure                                         top-77          top-78
=============================================  ==============  ==============
placed WNS at SS, estimate (ps)                -30.4           -112.8
global route, gcell edges over                 171             30
behind the tree, SS setup / FF hold (ps)       -69.7 / -21.5   -114.2 / -41.7
ECO in: setup / hold (ps), pins over limits    -31.2 / +4.0,   -4.9 / +1.9,
                                               155             77
ECO out: setup / hold (ps), pins over limits   -8.2 / +18.1,   +3.0 / +16.7,
                                               3               1
flow final SS setup / FF hold (ps)             +0.4 / +18.1    +9.8 / +16.7
top cells after placement (own report)         47,050          47,721
=============================================  ==============  ==============

The closing rounds upsized the drivers of 15, 11 and 5 clock nets in turn (of 15, 11 and 9
over 62 ps; no larger size was found for the other four) and moved one
port flop in each of rounds 2 and 3. Nine clock nets were still over 62 ps at SS after
round 3 in the ECO's view, among them leaf wires of 105 to 210 um from BUFx12f to BUFx24
drivers, where a larger driver no longer helps. Sign-off's figures for top-78 are those
of run signoff-08.

The eight clock pins that sign-off then found over 60 ps at TT lie in the far groups of
two leaf nets, each of which has one group of sinks near its driver and another about
100 um away: ``rdata_returned[5]`` and ``[6]`` at x = 97 um behind a BUFx24 at x = 202 um,
and six ``tile_slot_step`` copies at x = 340 um behind a BUFx12f at x = 263 um. Giving such
a far group a leaf of the same root near it, as the port-skew step does for port flops,
was not tried.

Tried and not kept
------------------

* Run top-79: top-78's filled database through an ECO whose closing rounds also moved
  each clock pin over 55 ps of slew at SS to a leaf of the same root within 40 um whose
  driver it would then see within 15 ps of its present arrival (commit 8ca04d9). The
  rounds moved 14 clock pins, among them the far ``tile_slot_step`` copies, and
  upsized 57 drivers, and the ECO ended at +5.4 ps of setup and +16.6 ps of hold with
  one pin over its limits. But ``rdata_returned[5]`` and ``[6]`` found no leaf of the
  same root within reach and ended at 80.7 ps at SS on the flow's extraction, against
  73.1 ps on top-78, so the clocks check would still fail there. Its first try had
  stopped in the round of RVT twins on a property query that found no object
  (STA-2200); that round's guard stays (commit 2ce798f), and the moves were reverted
  (commit e3c00ff). The sign-off run on top-79 was stopped after its first checks.
* The first port-skew step counted clock gates and every flop that ``scan_en`` reaches as
  port registers (1,872) and moved 115 clocks, clock gates among them, to other leaves.
  On top-77's database the first closing round then read -421.7 ps of setup and
  -410.0 ps of hold, and hold repair stopped on its buffer cap (RSZ-0060).
* A repeater halfway along every clock net over 62 ps with more than 60 um of wire, in
  the ECO on top-78's filled database: the repeaters' own nets were over the limit in the
  next round and got repeaters too, and the ECO ended at -53.3 ps of setup and -4.9 ps
  of hold with 31 port flops beyond 45 ps.
* ``repair_clock_nets -max_wire_length 80`` behind the tree: 137 buffers on 70 clock
  nets, the ECO came in at -247.9 ps (TNS -72.1 ns) and ended at -203.6 ps of setup and
  -34.5 ps of hold.
* The clock tree built with ``-max_slew 40`` in place of 50, in the same trial as the
  blockage removed ahead of legalization, read the worst clock pin at 65.1 ps at SS
  against top-77's 68.2 ps on placement estimates behind the tree, and was not taken
  further.

These trials ran in scratch checkouts with their own build folders, the first at 6
threads, the next two at 8 like the flow, and the last, like the blockage removed ahead
of legalization, at 4.
