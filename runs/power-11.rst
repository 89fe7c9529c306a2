Power run 11: what each gate would save if it followed the traffic (estimate)
=============================================================================

Release 1.3 draws 47.51% of its full-load standard-cell power at 30% load (full 23.02,
load30 10.94 mW, run release-1.3). At that full load, 45% needs 0.58 mW off the 30% load,
and 0.70 mW with a reserve of a fifth. This record estimates, before any RTL change,
what each gate that still opens by slot phase would save if it opened only where its
registers have work.

How it was measured
-------------------

Two measurements, both on release 1.3 and both in the power runs' windows (full slots
528 to 575, load30 64 to 159):

* Clock power behind each gate, from the routed netlists and the gate-level activity
  of run release-1.3 (``scripts/power/breakdown.tcl``, which now writes for every gate
  the buffers, flop clock pins and next gates whose nearest gate above is that one).
  Its table is in ``build/power/breakdown/summary.txt`` under "Clock power behind each
  gate".
* Shares of cycles from the RTL bench (``make -f tools/power.mk gate-work``, the probe
  ``tests/power/gate_work.sv``): the gate's enable is high, the registers behind it
  have work (the condition a traffic-following enable would test), and a register
  behind it takes a new value. The enable shares agree with the gate-level ones of the
  breakdown to the last digit (37.50%, 25.00%, 18.75% at the top), so the RTL bench and
  the gate-level runs see the same traffic.

Work is: for a reduction node, a tile of the quad requests one of the gate's outputs
or a node holds a valid value to clear; for a winner, a valid root in the root phase or
a valid winner to clear; for the mask, an accept for the output or a set bit in the
result phase; for the tile's request stage, any input with a request in a request
phase or a valid bit to clear; for an accept stage, an unmatched input with a backlog
in a grant phase or a group valid bit to clear; for the accept result, an accept or a
bit to clear; for the status registers, ``tile_busy`` or ``tile_overflow`` about to
change. In every run, no register behind any of these gates changed in a cycle without
work, so each work condition covers its registers.

Estimate
--------

A gate's saving is the power behind it times the share of its open cycles in which it
would now stay shut. For the top's per-output and per-group gates, which would sit
behind the existing gate, only the flops' clock pins are counted, since the tree in
front of the new gates keeps running with the old enable. Power in mW at TT, shares in
percent of cycles.

=============================================  ===============  ======  =============  ===============
Candidate                                      Behind it,       Open    Work,          Saving,
                                               load30 / full    now     load30 / full  load30 / full
=============================================  ===============  ======  =============  ===============
top nodes, a gate per quad and group of four   0.435 / 0.538    37.50   9.42 / 36.70   0.326 / 0.011
outputs (16 gates)
top nodes, a gate per quad and output (64)     0.435 / 0.538    37.50   2.81 / 35.42   0.402 / 0.030
top winners, a gate per output (32)            0.113 / 0.130    37.50   4.57 / 27.89   0.099 / 0.033
top mask and settings, a gate per output (32)  0.051 / 0.054    25.00   3.81 / 11.91   0.043 / 0.028
top root keys, a gate per output (32)          0.078 / 0.097    18.75   3.93 / 12.50   0.062 / 0.032
tile request stage, enable only                0.525 / 0.715    37.50   15.54 / 28.71  0.307 / 0.168
tile accept stages, enable only                0.420 / 0.429    18.75   4.83 / 14.82   0.312 / 0.090
tile accept result, enable only                0.280 / 0.285    37.50   9.51 / 24.58   0.209 / 0.098
tile status registers, enable only             0.158 / 0.158    100.00  0.00 / 0.00    0.158 / 0.158
tile gate at the top on the union of the       1.141 / 1.165    100.00  59.72 / 84.03  0.460 / 0.186
tile's front-gate enables
=============================================  ===============  ======  =============  ===============

The four tile rows change only enables: no gate, register or port is added. Together
they give about 0.99 mW at load30 and 0.51 mW at full load, 44.2% against today's
47.51%. With the full load unchanged they clear the 0.70 mW reserve. With full load
falling by 0.51 mW, 45% needs 0.82 mW off the 30% load and the reserve 0.99 mW, so the
tile rows alone sit just at it.

The node gates per quad and group of four outputs add 0.33 mW or more at 30% load for
16 gates. A gate per output or per quad would save a little more, but the 64 quad gates
of run top-50 did not route (*Design review*, finding 58). The winner, mask and root-key
gates would add 0.20 mW for 96 gates between them and were left out.

The tile gate on the union of the front-gate enables (with the stage gates above) would
save 0.46 mW. Its enable would be a tile output formed from the tile's registers in the
same cycle, and every partition output must be driven by a flop (*Desna-SCH
architecture*, Slot timing). A registered look-ahead of every front gate's enable is
a change of its own, and it was left out.

The tag leads were not estimated again. Run power-09 measured that a lead gate per VOQ
would still be asked for in 29.3% of the 30% load's cycles, and the half-group gates it
laid out grew the tile's tree by more than the leads saved.

Changes taken
-------------

The four tile enables, and, for a trial, the top's 16 node group gates. Their layouts
and measured figures are in ``runs/power-12.rst``. The node group gates were withdrawn
there.
