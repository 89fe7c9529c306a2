Release 1.3
===========

Run release-1.3 built and checked commit 857695b from a clean clone with an empty build
folder, on this machine: ``make signoff`` (both levels from the RTL to GDS, the sign-off
command on each level with ``--record``, and every own check). Against release 1.2 the
design changed in three ways, each recorded in ``runs/power-08.rst``:

* Every register of the tile sits exactly two gates below the tile's clock pin (row,
  stage and front gates on the tile's clock, the existing gates behind them), and the bus
  slave's write data, held request fields, stage fields and returned read data have gates
  of their own (``runs/rtl-changes.rst``, with the power ratio's pending row as reason).
* The tile's tree is built with a skew bound of 60 ps and the request and accept launch
  registers 20 ps early, and its winners are repaired 40 ps past their budget behind the
  tree.
* The top's repair on routed wires repairs setup however far the routed slack lies short,
  its ECO raises the slew repair margin on a net found over the limit again, and it
  times the outputs 25 ps tighter than their budgets.

Two assertions were added for gate-enable survivors of the mutant checks
(``acc_gate_closed`` and ``key_holds``). The clone had no copy of the specification's
locked limits beside it. The commit tagged ``v1.3`` adds to it only records, documents,
the README, the figures that the run recorded (``runs/signoff.csv``) and the layout
pictures.

Layouts
-------

The clone laid both levels out at 8 threads on cores 0 to 7. The tile's and the top's
final reports give the figures of runs tile-28 and top-57 to the tenth of a picosecond
and cell for cell (tile setup -0.0 ps at SS and hold +3.4 ps at FF, top +3.6 ps and
+18.1 ps), which those runs had from the same scripts; the files of those runs were on
a machine since replaced, so the DEF files were not compared byte for byte. The whole
``make signoff`` took 85.5 minutes (06:05 to 07:31 UTC): 10 for the layouts, 12 and 30
for the two sign-off runs, and 34 for the own checks.

Sign-off
--------

Both runs passed every applicable check::

   signoff run signoff/sch_tile.toml --record
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS sch_tile: 26 passed; not applicable: lock, frozen, macros, antenna,
   rebuilt, levels, faults, record

   signoff run signoff/desna_sch.toml --record
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS desna_sch: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
   faults, record

(The excerpt keeps the deciding checks. Every other check of both runs passed as well.)

Worst slack in ps, from the sign-off runs' figures (the lower of register and port
paths); every slack item passed, so no mode has a negative slack sum:

==========  =====  =====================  ===============  =====
Level       Mode   setup SS / FF          hold SS / FF     TNS
==========  =====  =====================  ===============  =====
sch_tile    func   +35.2 / +79.5          +15.6 / +3.4     0
sch_tile    shift  +8,924.2 / +8,968.5    +15.6 / +3.4     0
desna_sch   func   +6.5 / +207.1          +27.1 / +8.5     0
desna_sch   shift  +4,301.8 / +4,581.3    +27.1 / +8.5     0
desna_sch   bist   +6.5 / +207.1          +27.1 / +8.5     0
==========  =====  =====================  ===============  =====

=====================================  ====================  ====================
Figure                                 sch_tile              desna_sch
=====================================  ====================  ====================
DRC judged markers, LVS                0, pass               0, pass
DRC windows run, unjudged markers      36 of 80, 21,473      231 of 1,152, 256,748
die (um), area (um2), goal             74.844 x 96.660,      712.800 x 153.360,
                                       7,234, 7,300          109,315, 132,000
utilization                            64.7% placed          65.9% with macros
synthesized, placed cells              29,570, 33,622        23,334, 47,627
buffers, clock buffers, clock gates    3,289, 279, 126       24,138, 568, 50
(final report)
insertion delay at SS (ps)             247.9 to 326.4,       260.2 to 674.3,
                                       mean 314.3            mean 614.7
flop clock arrival at SS (ps)          277.8 to 310.9        285.8 to 642.2
power, sign-off workload (mW)          1.596                 41.98 (tiles at
                                                             1.596 each)
IR drop, sign-off workload             0.076%                0.621%
mutants, all and control               28 of 30, 20 of 20    27 of 30, 18 of 20
coverage, lines and branches           100%, 100%            100%, 100%
=====================================  ====================  ====================

All eight tiles and the top together: 259,865 cells synthesized (logic cells, as the
sign-off run counts them) and 316,603 placed (release 1.2: 260,059 and 312,734). The
tile has 365 cells more than in release 1.2 and 15 clock buffers more (279 against
264), for its 15 gates on the tile's clock, and is one site wider (74.844 um). The
strip grew with it to 712.8 um, and the channel between tiles is 11.99 um (tile pitch
86.832 um in the final DEF, limit 12 um). The top has 949 placed cells more, 917 of them
buffers (24,138 against 23,221): the route step's setup repair and the ECO.

The tile's mutant check set aside ten mutants by its own rule and redrew them. Its
survivors are the test enable inverted at one accept key gate and one write-data bit;
the top's are the pointer enable of one tile, the slot control's step condition, one
write-data bit, a commit term in one row's match clear and the reset term of one tile's
accept gate enable (*Desna-SCH verification*, section "Known survivors", which gives the
assertion that answers each gate-enable survivor).

Own checks
----------

=========================  =========================================================  ======
Check                      Result                                                      Verdict
=========================  =========================================================  ======
four-state reset check     every control output known after reset (400 cycles)        pass
scan shift, tile and top   2 of 2 and 18 of 18 chains load and unload, 36,210 flops   pass
flat timing                setup +4.5 ps at SS in func and bist (+4,309.0 in shift);   pass
                           hold +16.1 ps at SS and +3.7 ps at FF in every mode; 0
                           nets without parasitics (run release-1.3)
SLVT share                 0% at every level (limit 25%)                              pass
level report               tile 64.74%, flop clock 261.0 to 310.9 ps, skew 49.9 ps    pass
                           at SS; top 14.73% of its rows, skew 104.3 ps at SS
power and IR, whole        idle/full 9.08% (limit 15%), load30/full 47.51% (limit     fail
design                     45%); IR of the top 0.804% at full load (limit 1.6%)
power and IR, tile         idle/full 5.38%, load30/full 49.00%; IR 0.102% at full     fail
                           load (limit 0.8%)
power breakdown            every workload and category present, sums agree            pass
pin order                  the final DEF's 864 signal pins agree with the table       pass
=========================  =========================================================  ======

Every check that the project writes failed on its bad input, as it must. Standard-cell
power of the whole design at TT in mW: full 23.02, load30 10.94, idle 2.09 (the eight
tiles 14.15, 6.82 and 0.75 of them, the top's own cells 8.87, 4.11 and 1.34), and the 16
SRAMs apart 21.12, 8.05 and 2.06. Against release 1.2 (24.64, 12.81, 2.75) the 30% load
fell by 1.88 mW and full load by 1.62 mW. Leakage: 0.190 mW at full load (eight tiles
0.160, top 0.030) and 0.207 mW at 30% load. IR drop of the top: 0.804% at full load,
0.575% at 30% load and 0.493% idle; of the tile 0.102%, 0.099% and 0.047%.

The flat check's worst setup ends at SS are the top's quad registers, fed from the
tiles' request keys and ranks (+4.5 ps, tile 3 into the quad register of output 21),
and its worst hold ends are scan inputs inside the tiles (+16.1 ps at SS, +3.7 ps at FF).
The figures equal those of run flat-18, which read tile-28 and top-57.

The parts of the breakdown that do not fall with load, at 30% load (mW, TT, whole
design; release 1.2 from ``runs/power-08.rst``):

================================================  =============  =============
Part                                               release-1.2    release-1.3
================================================  =============  =============
tile trunks, root chains and top part              2.656          1.028
top's free tree (all segments)                     1.005          0.829
tree behind the top's gates on the free clock      0.620          0.627
bus slave clock pins                               0.594          0.118
clock gates in cycles they stay shut               0.205          0.090
top match clock pins                               0.717          0.718
tile tag lead clock pins                           0.686          0.686
slot control clock pins and data                   0.150          0.153
leakage                                            0.192          0.207
================================================  =============  =============

The breakdown marks 1.317 mW that runs in every cycle at every load (the top's free
tree, the bus slave's, BIST's, slot control's and reset synchronizers' clock pins, the
slot control's data and leakage) and 1.777 mW that does not fall from full to 30% load
but stops when idle (the tile trunks, the tree behind the top's gates on the free clock
and the tile control's clock pins; the gates' internal power in their shut cycles, 0.090
mW, is marked so as well and lies inside the gates' row). 45% at this full load needs
the 30% load at 10.36 mW, 0.58 mW less, or 1.05 mW off both runs.

Hand-off
--------

``make handoff`` in the same clone after the run (exit status 0, 28 s) wrote 20 files and
``MANIFEST.txt``, 444 MB with its work folder, into ``build/handoff``: the top's GDS with
the tile merged in its eight places (712.800 x 153.360 um, the 16 SRAM cells empty), the
LEF, Liberty, netlists and SPEF of both levels and the SDC of every mode. The manifest
names commit 857695b "with uncommitted changes", because ``--record`` had rewritten
``runs/signoff.csv`` in the clone; ``make doc-images`` then rewrote the four layout
pictures. The tagged commit carries both.

What failed or went unchecked
-----------------------------

* The 30% load power ratio: 47.51% against 45% (whole design), in ``signoff/pending``
  after four attempts (``runs/power-08.rst``).
* ``lock`` was not applicable in the clone (CI runs it in the project's checkout).
* The DRC runs judged 36 of the tile's 80 windows and 231 of the top's 1,152 windows, and
  the 21,473 and 256,748 markers in rules that stock blocks also break are not judged.
* The SRAM views are typical only, so every SRAM path and the SRAM power are estimates.
* The bench's twelve runs took 43 s in the sign-off run, above its guidance of 40 s.
* Three causes named for the load-independent power were judged and left out of this
  release: the tile gate at the top on the union of the enables inside the tile, which
  would stop the trunk in only 10% of the 30% load's cycles (run duty-01; about 0.1 mW
  on this trunk of 1.03 mW, by that share, not measured); the top's free tree in fewer,
  larger stages, which drew 1.21 mW against 1.19 mW in its trial; and cells with setup
  slack to spare in the higher threshold voltage, 16 uW in its trial on release 1.2's
  layouts (both in ``runs/power-08.rst``).
