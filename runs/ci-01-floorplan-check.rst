CI run 01: layout checks of the placed tile and top
===================================================

This run brought in the layout checks of CI (``make check-floorplan``, ``make
check-placed`` and the equivalence of the placed tile with its RTL) and ran them on the
placed tile of run tile-02 and the placed top of run top-14. Each check was then run on
a bad input made from the tile of run tile-02 by the scripts in ``tests/cases`` (``make
check-cases``), and each of them failed there.

The real design
---------------

The tile meets every target of its table. The excerpt from ``check-floorplan``::

   PASS  utilization         55.5% of 8423 um2 of rows (band 52.0 to 64.0%)
   PASS  supply_layer        grid up to M6, supply pins on M6 (target M6)
   PASS  pin_edges           1097 pins, 0 off their edge or layer
   PASS  pin_order           groups in order on each edge (east 2, north 27, south 16), 0 out of order
   PASS  pin_corners         nearest pin 2.958 um from a corner (at least 1.5), 0 closer
   PASS  scan_chains         2 chains of 2255 and 2256 flops from scan_in[k] to scan_out[k], 0 broken
   PASS  scan_flops          4511 flops, 0 without scan, 0 off the chains
   PASS  scan_enable         4511 enables on 159 nets, 0 not driven by scan_en
   check_floorplan: 20 passed, 0 failed, 0 skipped

``check-placed`` passed on the tile as well: 36,544 cells legally placed, 73,088 supply
pins all on their nets, both supplies joined, and in each of the func, shift and flow
constraints no warning while they were read, no unconstrained endpoint and no register
without a clock. No log of synthesis or layout named a constraint that matched nothing.

The equivalence check proved the placed tile equal to the RTL in 21 s on 4 threads, with
``scan_en`` held at 0. It left out 1,361 instances of the netlist, which are the tap
cells. A first job that compared register by register stopped with no answer, because
synthesis removed bits 11 to 15 of ``u_config.config_data`` (unread, as the register
record says), and the RTL's copies of them have no partner. Registers are therefore
matched by behaviour. The same job without ``scan_en`` held at 0 fails (exit 1, 9,027
registers without a partner), so the scan paths are really compared.

The top of run top-14 meets its targets but one:

::

   FAIL  supply_layer        grid up to M9, supply pins on M8 M9 (target M9)
   PASS  channels            8 sch_tile, channels 11.610 to 11.610 um (at most 12.0)
   PASS  macro_facing        16 fakeram7_256x32 with pins on the west edge towards their own sch_tile, 0 faults
   PASS  pin_order           groups in order on each edge (north 53, south 33, west 21), 0 out of order
   SKIP  scan_chains         chains 16 and 17 are not stitched yet (targets), and reach no scan input
   SKIP  scan_flops          2527 flops, 0 of them scan flops, not held to scan until the chains are stitched

Besides its 288 VDD and 285 VSS pins on M9, the top has 40 pins of each supply on M8,
at the east and west edges of the die, where the M8 straps are extended to the boundary.
The bumps feed M9 alone, so we expect the M8 pins to go, for example by ending the M8
straps inside the die. Until then ``check-floorplan`` fails wherever a top placement
exists. CI does not place the top, so it is not held up by this.
``check-placed`` passed on the top in all four modes (func, shift, bist, flow).

Bad inputs
----------

Four bad inputs were made from the tile of run tile-02:

* ``break_floorplan.tcl``: ``clk`` moved to the centre of the south edge, and the flop
  ``acc_valid[12]$_SDFF_PP0_`` taken off its chain (its successor takes its scan input).
* ``break_placement.tcl``: one cell moved onto another, and the VDD pin of a third cut.
* ``break_constraints.sh``: the functional constraints with ``scan_en`` misspelt and
  without the port budgets. Synthesis also read them once, for the log check.
* ``break_netlist.tcl``: one ``AND2x2`` turned into an ``OR2x2``.

The floorplan check on the first::

   FAIL  pin_edges           1097 pins, 1 off their edge or layer (clk on south M5, not north M5)
   FAIL  pin_spans           149 pins in their stretches, 1 outside (clk at 0.500 of south)
   PASS  scan_chains         2 chains of 2254 and 2256 flops from scan_in[k] to scan_out[k], 0 broken
   FAIL  chain_balance       lengths differ by 2 (at most 1)
   FAIL  scan_flops          4511 flops, 0 without scan, 1 off the chains (acc_valid[12]$_SDFF_PP0_)
   check_floorplan: 16 passed, 4 failed, 0 skipped

The flow gate on the others::

   FAIL  placement           36544 cells, faults in placement_faults.rpt: ...
   FAIL  supply_pins         73088 supply pins, 1 not on a supply net (_33629_/VDD)
   FAIL  sdc_func            bad_func.sdc read with 1 warnings (... port 'scan_enable' not found ...)
   FAIL  unconstrained_func  5317 unconstrained endpoints (acc_valid[0], acc_valid[10], ...)
   FAIL  flow_logs           constraints that match nothing:

The placement report names the overlap of ``_33418_`` and ``_33525_``, and the log check
found the misspelt port in the log of synthesis (line 13 of the copy) and in the log of
the session that read the copy. The equivalence check on the last input ended not
equivalent (exit 1).

=====================  ==============================  ===================================
Check                  Tile of run tile-02             Bad input
=====================  ==============================  ===================================
pin edges              1097 of 1097 on their edge      ``clk`` on the south edge
scan chains            2255 and 2256, every flop       2254 and 2256, one flop off
placement              legal                           one overlap
supply pins            all on their nets               one VDD pin open
func constraints       0 warnings, 0 unconstrained     1 warning, 5317 unconstrained
logs                   none matches nothing            the misspelt port, in both logs
equivalence            exit 0 in 21 s                  exit 1
=====================  ==============================  ===================================

CI from a clean copy
--------------------

``make -k ci`` ran in a copy of the working tree with an empty build folder, with the
layout on 8 cores. The bench failed at cycle 309 and the mutants stopped on that failure,
so their times below are those of a failing bench. Everything after them passed:

=========================================  ========
Step                                       Time (s)
=========================================  ========
lock, bench (failed)                       254
mutants (stopped on the bench)             358
tile: synthesis, floorplan and placement   85
tile views (SS, FF, TT), written twice     41 + 39
top synthesis                              17
early sign-off of the tile                 90
early sign-off of the top                  43
floorplan check                            1
flow gate                                  3
equivalence                                14
total                                      945
=========================================  ========

The layout checks add about 20 s to CI. The views are written once by ``tile-place`` and
again for the top's synthesis. The time that a passing bench and mutation run take was not
measured here.

After the package changed
-------------------------

During this run ``rtl/common/sch_pkg.sv`` changed from 15e259d1db3f, which the tile of
run tile-02 was built from, to 6e1125fb08b3, and the request key became narrower. The
equivalence check then refused the old placement (the ports of ``req_key`` differ),
which is right: the placed tile no longer stood for the RTL. A second copy of the tree
was laid out afresh from the new package (4,101 flops, a die of 77.976 by 100.980 um)
and gave the same verdicts: every floorplan check passed (chains of 2,050 and 2,051
flops, utilization 55.5%), the flow gate passed, the equivalence check passed in 11 s,
and every bad input failed again, the altered gate with a proof of difference (exit 1).
The bad-netlist case now accepts only that exit code, since a refused job says nothing
of the fault.

Not checked
-----------

The top's own chains (16 and 17) are not stitched yet, and its flops are not scan flops,
so the top's scan checks are skipped. Nothing follows the tiles' chains 0 to 15 through
the top. The synthesis of the bad constraints could not read
``constraints/sch_tile.drivers.sdc``, which the copy sources from outside its own
folder. That did not affect the case, whose first warning is the misspelt port. The
global check of grid and bumps, and the IR drop, are left to sign-off.
