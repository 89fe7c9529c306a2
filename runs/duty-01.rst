Run duty-01: how often each clock gate opens, on the RTL bench
==============================================================

This run measures, ahead of a third attempt at the 30% load ratio, how often each kind
of clock gate is asked to open in the windows of the power runs, and how often an awake
tile needs its clock at all. It changes no design file.

Run
---

``make -f tools/power.mk gate-duty CPUS=0`` at commit 7d010de's RTL and bench, seed 1,
runs full, load30 and idle in the power runs' windows (slots 528 to 575, 64 to 159 and
90 to 153). ``tests/power/gate_duty.sv`` is bound into every clock gate and reads each
gate's enable at the rising edge of the free clock; ``tests/power/icg_model.sv`` stands
in for the kit's gate cell. A tile counts as needing its clock in a cycle when its gate
at the top is open and any gate inside it, or one of its two SRAM gates, has its enable
high, or its busy, overflow or sweep registers are about to change.
``scripts/power/gate_duty.py`` writes the table below, and stops on a run that did not
pass or a line that it cannot read (seen with a log cut before its last lines).

Results
-------

Share of the window's cycles, in percent (counts are of the whole design):

==============================================  =====  ======  ======  ======
Gate kind                                       gates  full    load30  idle
==============================================  =====  ======  ======  ======
tile gates at the top                           8      100.00  100.00  0.00
any gate inside the tile asking (mean of 8)     8      93.75   90.04   0.00
SRAM gates                                      16     48.84   15.24   0.00
memory port                                     16     68.74   33.74   0.00
request valid bits                              8      37.50   37.50   37.50
request key and rank, per output                256    13.07   0.38    0.00
accept valid bits                               32     18.75   18.75   18.75
accept key, per group                           256    1.11    0.25    0.00
tile accept outputs                             8      37.50   37.50   37.50
row match and grant                             32     24.13   9.84    0.00
row gate (ahead of its group gates)             32     12.21   8.15    0.00
group lead                                      128    6.25    5.92    0.00
group backlog state                             128    4.17    1.39    0.00
slot pointer                                    8      6.25    6.25    100.00
configuration                                   8      0.00    0.00    0.00
top: reduction nodes, winners                   1, 1   37.50   37.50   0.00
top: masks, keys                                1, 1   25.00,  25.00,  0.00
                                                       18.75   18.75
top: result, arrival capture (8)                1, 8   12.50,  12.50,  0.00
                                                       12.50   9.47
==============================================  =====  ======  ======  ======

The idle figures of the tile's inner gates are their enables while the tile gate in
front of them is shut, so no edge reaches them.

What it decides
---------------

* A tile gate at the top whose enable is the union of the enables below it would stop
  the tile's trunk in only 10% of the cycles at 30% load (and 6% at full load), because
  the request, accept and memory-port stages are asked for in 14 to 15 of the 16 cycles
  of every slot in which the tile holds a backlog. On power-05's trunk (2.30 mW) that is
  about 0.2 mW, against the 1.74 mW by which power-05's 30% load exceeds 45% of its full
  load. That change is therefore not made.
* The gates whose duty does not fall with load are the stage gates that run by slot
  phase: request valid (37.5%), accept valid (18.75%), tile accept outputs (37.5%), the
  top's reduction and winner registers (37.5%), and the lead of every group that holds
  any non-zero lead (5.9% against 6.25%: the leads fall by the slot's step at every
  commit, so a group clocks while any of its eight leads is above zero). Their registers
  are few beside the leads, which are 80 flops a group.
* What falls with load is the SRAMs (49% to 15%), the memory ports, the request keys,
  and the rows' match and state registers.

Not measured here
-----------------

The probe counts enables on the RTL bench; it gives no power. How the constant part of
the 30% load divides between the lead registers, the stage registers and the clock tree
above them needs the gate-level breakdown (``make -f tools/power.mk breakdown``) on a
layout, which this run did not have: the machine's build folder was empty and no layout
was run.
