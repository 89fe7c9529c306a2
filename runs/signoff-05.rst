Sign-off run signoff-05: the top's ECO for flat timing signed off
=================================================================

The clone of run signoff-04 was brought to commit e3c3bae, whose only change to the
layout is the top's ECO (run top-70h), and ran ``make signoff`` on cores 0 to 7 at 8
threads. Make redid only the stages whose inputs had changed: the top's ECO and its
final stage. The tile is that run's layout tile-36d, and the top up to routing is top-69.
Both levels then went through ``signoff run signoff/NAME.toml --record`` whole, in every
mode, and the own checks ran after them from the same build (``make -k own-checks``).
``runs/signoff.csv`` holds what the sign-off recorded.

Tile (layout tile-36d)::

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS sch_tile: 26 passed; not applicable: lock, frozen, macros, antenna,
   rebuilt, levels, faults, record

Top (layout top-70h)::

   PASS  lvs          7 of 7 items passed, 619 s
   PASS  routing      6 of 6 items passed, 739 s
   PASS  ir           2 of 2 items passed, 870 s
   PASS  drc          3 of 3 items passed, 1405 s
   PASS  mutants      2 of 2 items passed, 1579 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS desna_sch: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
   faults, record

The lock check was not applicable in the clone, which has no locked copies beside it.
In the project's own checkout ``signoff lock`` passes, with the pending row of the
tile's starting utilization.

=================================  ==================  ==================
Figure                             Tile                Top
=================================  ==================  ==================
setup at SS, func (ps)             +29.5               +3.4
hold at FF, func (ps)              +4.0                +10.2
cells, synthesized and placed      29,453 and 33,943   28,617 and 53,923
die (um)                           74.844 x 96.660     712.8 x 153.36
routed utilization                 66.1%               66.3%
static IR drop at full load        0.082%              0.580%
DRC markers, LVS                   0, pass             0, pass
mutants caught (all, control)      27 of 30, 20 of 20  27 of 30, 18 of 20
lines and branches covered         99.6%, 99.4%        99.8%, 99.7%
=================================  ==================  ==================

All levels together have 264,210 synthesized cells. The bench runs pass at both levels,
with ``test=shares`` counting 299 and 151 grants (1.98) at output 7 and 300 and 150
(2.00) at output 14. The mutant survivors are those of run signoff-04, and none was
given a new test in this run.

Own checks
----------

Flat timing, with every tile flat, meets setup and hold in every mode::

   corner mode   setup WNS   ends   hold WNS
   ss     func         5.9      0       17.8
   ss     shift     3446.5      0       17.8
   ss     bist         5.9      0       17.8
   ff     func       202.3      0        4.5
   ff     shift     4182.1      0        4.5
   ff     bist       202.3      0        4.5
   setup_path 5.9 u_bist.bist_fail$_DFF_P_/QN bist_fail

The scan shift simulation passed on all 18 chains of the routed netlists and failed on
the broken netlists it is given. The four-state reset check passed (400 cycles, no
control output unknown). The SLVT share is 0% at both levels. The level report gives the
tile 66.14% routed utilization and a flop arrival of 295.8 ps on the mean at SS (257.9 to
309.3 ps), and the top 589.4 ps (521.5 to 669.4 ps). The pin order of the final DEF
matches ``doc/pin_order.rst``, and the check fails on a DEF with two pins swapped.

The power runs (gate-level activity of the full-load, 30% load and idle runs, TT, routed
netlists) gave, in mW of standard cells over the whole design::

   full      23.386   (tiles 13.682, top's own 9.704)
   load30    10.417   (tiles  5.973, top's own 4.444)
   idle       2.319
   idle/full      9.91%   15.0%   PASS
   load30/full   44.54%   45.0%   PASS

The SRAMs drew 21.12, 8.05 and 2.06 mW apart. Static IR drop at full load is 0.118% in
the tile (limit 0.8%) and 0.629% at the top (limit 1.6%). The power breakdown check
passed, and every check that the project writes failed on its bad input.

``make handoff`` then wrote the 20 hand-off files (465 MB with its work folder) from
these layouts. Its GDS check found the top cell at 712.800 by 153.360 um, ``sch_tile`` in
8 places and ``fakeram7_256x32`` in 16 places as an empty cell.
