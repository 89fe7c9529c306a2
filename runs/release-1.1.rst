Release 1.1
===========

Run release-1.1 built and checked commit 53f3f73 from a clean clone with an empty build
folder, on this machine: ``make signoff`` (both levels from the RTL to GDS, the sign-off
command on each level with ``--record``, and every own check). Against release 1.0 the
tile's clock gates are gathered at its core's centre and its mean insertion delay is
held at 311 ps by buffers at its clock root (``runs/power-06.rst``), and the tile's RTL
carries the ``key_loads`` assertions, with which synthesis gives the release 1.0 netlist
byte for byte. The clone had no copy of the specification's locked limits beside it.
The commit tagged ``v1.1`` adds to it only records, documents, the README, the figures
that the run recorded (``runs/signoff.csv``) and the flat timing target's verdict
(commit 2c5d2cf); no RTL, constraint or flow script changed.

Layouts
-------

The clone laid both levels out at 8 threads on cores 0 to 7. Its final DEF files equal
those of runs tile-12b and top-42 byte for byte, so the figures of those runs hold. The
whole ``make signoff`` took 81 minutes (17:27 to 18:48 UTC): 12 for the layouts, 12 and
26 for the two sign-off runs, and 31 for the own checks.

Sign-off
--------

Both runs passed every applicable check::

   signoff run signoff/sch_tile.toml --record
   PASS  slack        30 of 30 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS sch_tile: 26 passed; not applicable: lock, frozen, macros, antenna,
   rebuilt, levels, faults, record

   signoff run signoff/desna_sch.toml --record
   PASS  slack        54 of 54 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS desna_sch: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
   faults, record

(The excerpt keeps the deciding checks. Every other check of both runs passed as well.)

Worst slack in ps, from the figures that the sign-off runs recorded:

==========  =====  =====================  ===============  =====
Level       Mode   setup SS / FF          hold SS / FF     TNS
==========  =====  =====================  ===============  =====
sch_tile    func   +35.6 / +75.2          +18.9 / +4.6     0
sch_tile    shift  +8,924.6 / +8,964.2    +18.9 / +4.6     0
desna_sch   func   +23.3 / +226.7         +31.1 / +10.4    0
desna_sch   shift  +4,328.5 / +4,600.8    +31.1 / +10.4    0
desna_sch   bist   +23.3 / +226.7         +31.1 / +10.4    0
==========  =====  =====================  ===============  =====

=====================================  ====================  ====================
Figure                                 sch_tile              desna_sch
=====================================  ====================  ====================
DRC judged markers, LVS                0, pass               0, pass
die area (um2), goal                   7,229, 7,300          108,851, 132,000
utilization                            64.4% placed          66.0% with macros
synthesized, placed cells              29,586, 33,257        23,402, 46,597
power, sign-off workload (mW)          1.733                 43.50 (tiles at
                                                             1.733 each)
IR drop, sign-off workload             0.104%                0.701%
mutants, all and control               28 of 30, 20 of 20    27 of 30, 17 of 20
coverage, lines and branches           100%, 100%            100%, 100%
=====================================  ====================  ====================

The survivors are those of release 1.0 (*Desna-SCH verification*, section "Known
survivors"). The top's synthesis gives 23,402 cells against 23,385 in release 1.0 from
the same RTL, since it reads the tile's new timing views.

Own checks
----------

=========================  =========================================================  ======
Check                      Result                                                      Verdict
=========================  =========================================================  ======
four-state reset check     every control output known after reset                     pass
scan shift, tile and top   2 of 2 and 18 of 18 chains load and unload                 pass
flat timing                setup +6.2 ps at SS in func and bist (+4,341.8 in shift);  fail
                           hold +18.4 ps at SS, -3.0 ps at FF on 5 ends (TNS -10.7
                           ps) in every mode; 0 nets without parasitics
SLVT share                 0% at every level (limit 25%)                              pass
level report               tile 64.4%, insertion 267 to 318 ps, skew 50.7 ps at SS;   pass
                           top 14.4% of its rows, skew 82.2 ps at SS
power and IR, whole        idle/full 11.14% (limit 15%), load30/full 51.97% (limit    fail
design                     45%); IR of the top 0.777% at full load (limit 1.6%)
power and IR, tile         idle/full 4.78%, load30/full 53.35%; IR 0.169% at full     fail
                           load (limit 0.8%)
power breakdown            every workload and category present, sums agree            pass
pin order                  the final DEF's 864 signal pins agree with the table       pass
=========================  =========================================================  ======

Every check that the project writes failed on its bad input, as it must. Standard-cell
power of the whole design at TT in mW: full 24.65, load30 12.81, idle 2.75, and the 16
SRAMs apart 21.13, 8.05 and 2.06, the figures of run power-06 on the same layouts.

The flat hold misses are on paths from ``hsel`` and ``haddr[16]`` into the bus slave's
read data register (``hrdata[15]``, ``[10]``, ``[3]``, ``[9]``, ``[13]``), whose input
delay has a minimum of 0. The ports' budgets count from the mean clock arrival of the
registers. In the top's own session that is the top's registers, in the whole design it
is mostly the tiles', and at FF the capture register sees its clock 58 ps after the
whole design's mean. The top's ECO, which keeps 35 ps of hold on ends that data inputs
reach, reads these ends above that margin, so it adds nothing there. Release 1.0 met the
same check with +3.4 ps, and the tile's new clock tree moved the whole design's mean.

A second top run (top-43, not released) asked the ECO for 50 ps on those ends. It added
805 hold buffers, left the five ends unchanged (-2.8 ps), and the buffer it put at
``hrdata[11]``, whose data input also takes the returned read data, cost that path its
setup (-9.4 ps at SS). The fix needs the ECO to read hold on these ends against the
whole design's mean, and its hold delay placed on the bus inputs' branch ahead of the
read data multiplexer. That was not done in this run.

Hand-off
--------

``make handoff`` in the same clone after the run (30 seconds, exit status 0) wrote 20
files, 451 MB, into ``build/handoff`` with ``MANIFEST.txt``: the top's GDS with the tile
merged in its eight places (top cell ``desna_sch``, 709.776 x 153.360 um, ``sch_tile``
in 8 places with 339,635 shapes of its own, the 16 SRAM cells empty), the LEF, Liberty,
netlists and SPEF of both levels and the SDC of every mode. The manifest names commit
53f3f73 "with uncommitted changes", because ``--record`` and ``make doc-images`` had
rewritten ``runs/signoff.csv`` and the pictures in the clone; the tagged commit carries
both.

What failed or went unchecked
-----------------------------

* The 30% load power ratio: 51.97% against 45% (whole design), in ``signoff/pending``
  after three attempts (``runs/power-06.rst``, ``runs/power-07-trial.rst``).
* Flat timing hold at FF: -3.0 ps on five ends from the bus inputs, in
  ``signoff/pending``. Both levels' sign-off runs pass hold at FF (+4.6 and +10.4 ps).
* ``lock`` was not applicable in the clone (CI runs it in the project's checkout).
* The DRC runs judged 36 of the tile's 80 windows and 228 of the top's 1,136 windows, and
  the 21,621 and 255,125 markers in rules that stock blocks also break are not judged.
* The SRAM views are typical only, so every SRAM path and the SRAM power are estimates.
