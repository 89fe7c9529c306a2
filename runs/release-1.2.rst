Release 1.2
===========

Run release-1.2 built and checked commit b84f2c4 from a clean clone with an empty build
folder, on this machine: ``make signoff`` (both levels from the RTL to GDS, the sign-off
command on each level with ``--record``, and every own check). Against release 1.1 only
the top's ECO changed: the hold buffers of ends that data inputs reach now go on the
end's worst hold path at the input pin nearest the end that has setup slack to give,
branch after branch (``runs/top-45-input-hold.rst``). RTL, constraints and every other
flow script are those of release 1.1. The clone had no copy of the specification's
locked limits beside it. The commit tagged ``v1.2`` adds to it only records, documents,
the README, the figures that the run recorded (``runs/signoff.csv``) and the top's
layout picture.

Layouts
-------

The clone laid both levels out at 8 threads on cores 0 to 7. The tile's final DEF equals
that of run tile-12b (release 1.1) byte for byte, and the top's equals that of run top-45
byte for byte. The whole ``make signoff`` took 74 minutes (21:04 to 22:18 UTC): 9 for the
layouts, 11 and 26 for the two sign-off runs, and 29 for the own checks.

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
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS desna_sch: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
   faults, record

(The excerpt keeps the deciding checks. Every other check of both runs passed as well.)

Worst slack in ps, from the sign-off runs' slack items (the lower of register and port
paths):

==========  =====  =====================  ===============  =====
Level       Mode   setup SS / FF          hold SS / FF     TNS
==========  =====  =====================  ===============  =====
sch_tile    func   +35.6 / +75.2          +18.9 / +4.6     0
sch_tile    shift  +8,924.6 / +8,964.2    +18.9 / +4.6     0
desna_sch   func   +23.2 / +226.3         +30.5 / +9.9     0
desna_sch   shift  +4,328.5 / +4,601.0    +30.5 / +9.9     0
desna_sch   bist   +23.2 / +226.3         +30.5 / +9.9     0
==========  =====  =====================  ===============  =====

=====================================  ====================  ====================
Figure                                 sch_tile              desna_sch
=====================================  ====================  ====================
DRC judged markers, LVS                0, pass               0, pass
DRC windows run, unjudged markers      36 of 80, 21,621      228 of 1,136, 254,482
die area (um2), goal                   7,229, 7,300          108,851, 132,000
utilization                            64.4% placed          66.0% with macros
synthesized, placed cells              29,586, 33,257        23,402, 46,678
buffers, final report                  2,853                 23,221
power, sign-off workload (mW)          1.733                 43.50 (tiles at
                                                             1.733 each)
IR drop, sign-off workload             0.104%                0.701%
mutants, all and control               28 of 30, 20 of 20    27 of 30, 17 of 20
coverage, lines and branches           100%, 100%            100%, 100%
=====================================  ====================  ====================

All eight tiles and the top together: 260,059 cells synthesized and 312,734 placed
(release 1.1: 312,653). The top has 81 cells more than in release 1.1, and as many more
buffers (23,221 against 23,140): the ECO's hold buffers on the bus inputs' branches.

Own checks
----------

=========================  =========================================================  ======
Check                      Result                                                      Verdict
=========================  =========================================================  ======
four-state reset check     every control output known after reset                     pass
scan shift, tile and top   2 of 2 and 18 of 18 chains load and unload                 pass
flat timing                setup +18.8 ps at SS in func and bist (+4,341.6 in         pass
                           shift); hold +18.4 ps at SS and +4.6 ps at FF in every
                           mode; 0 nets without parasitics (run flat-16)
SLVT share                 0% at every level (limit 25%)                              pass
level report               tile 64.4%, flop clock 266.9 to 317.6 ps, skew 50.7 ps at  pass
                           SS; top 14.4% of its rows, skew 81.9 ps at SS
power and IR, whole        idle/full 11.14% (limit 15%), load30/full 51.99% (limit    fail
design                     45%); IR of the top 0.777% at full load (limit 1.6%)
power and IR, tile         idle/full 4.78%, load30/full 53.35%; IR 0.169% at full     fail
                           load (limit 0.8%)
power breakdown            every workload and category present, sums agree            pass
pin order                  the final DEF's 864 signal pins agree with the table       pass
=========================  =========================================================  ======

Every check that the project writes failed on its bad input, as it must. Standard-cell
power of the whole design at TT in mW: full 24.64, load30 12.81, idle 2.75 (the eight
tiles 15.28, 8.00 and 0.72 of them), and the 16 SRAMs apart 21.13, 8.05 and 2.06. IR
drop of the top: 0.777% at full load, 0.567% at 30% load and 0.539% idle; of the tile
0.169%, 0.157% and 0.030%.

Flat timing (run flat-16) read the same netlists and SPEF files as run flat-15, by their
checksums, and gave the same figures. The worst setup ends at SS are the tiles'
``acc_valid[25]`` (+18.8 ps, the second worst path in release 1.1 too) and the worst
hold ends at FF scan inputs inside the tiles (+4.6 ps, the tile sign-off run's figure);
the bus inputs' paths into the read data register, which missed hold by 3.0 ps in
release 1.1, are no longer among the ten worst.

Hand-off
--------

``make handoff`` in the same clone after the run (exit status 0) wrote 20 files and
``MANIFEST.txt``, 451 MB, into ``build/handoff``: the top's GDS with the tile merged in
its eight places, the LEF, Liberty, netlists and SPEF of both levels and the SDC of every
mode. The manifest names commit b84f2c4 "with uncommitted changes", because ``--record``
and ``make doc-images`` had rewritten ``runs/signoff.csv`` and the pictures in the clone;
the tagged commit carries both.

What failed or went unchecked
-----------------------------

* The 30% load power ratio: 51.99% against 45% (whole design), in ``signoff/pending``
  after three attempts (``runs/power-06.rst``, ``runs/power-07-trial.rst``).
* ``lock`` was not applicable in the clone (CI runs it in the project's checkout).
* The DRC runs judged 36 of the tile's 80 windows and 228 of the top's 1,136 windows, and
  the 21,621 and 254,482 markers in rules that stock blocks also break are not judged.
* The SRAM views are typical only, so every SRAM path and the SRAM power are estimates.
