Runs top-80, top-81 and top-82: far clock registers behind a buffer of their own
================================================================================

Run signoff-08 failed the top on the slew of eight register clock pins at TT (71.4 ps
at ``u_bus_slave.rdata_returned[5]`` and ``[6]``, 61.5 ps at six ``u_match.tile_slot_step``
copies, against 60 ps), and flat timing missed setup at SS by 13.4 ps at the output
``bist_fail``. All three runs start from the filled database of run top-78 (tile-40,
placement and routes of commit 56e9a0a) and change the ECO alone, with 8 threads.

What the layout of top-78 showed
--------------------------------

Read on top-78's final database with the flow's extraction at SS:

* ``clknet_leaf_5__11670_`` has four pins: a BUFx24 at (202.9, 35.2) um, one register
  16 um away at 42.6 ps and bits 5 and 6 of the returned read data 105 um away at
  (98, 33) um, at 73.1 ps. A larger driver does not help against that wire, and no leaf
  of the same root lies within 40 um of the far pair (run top-79).
* ``clknet_leaf_2__11683_`` has 14 pins: a BUFx12f at (263.4, 168.9) um, eight slot step
  copies within 20 um at 41.6 ps and six 77 um away at (341, 168) um, at 61.1 ps.
* Five more leaf nets have the same shape, a near group and a far one with pins at 58 to
  61 ps: the bus slave's ``busy_returned[4]``, ``rdata_returned[109]``, ``[93]``, ``[125]``,
  four ``tile_slot_close`` registers, ``xbar_valid[6]`` and ``[7]``, and four BIST pair
  registers.
* The registers of the two worst far groups have 240 ps or more of setup slack at SS
  on their outputs.
* ``bist_fail``'s register sits at (339.7, 164.8) um, its port at the west edge,
  (0, 4.7) um; the path runs through six repeaters along the north band and down the
  west edge, 374 ps from the register's clock to the port. The top alone reads it at
  +47.4 ps; flat timing counts the budget from the whole design's mean clock arrival,
  which the tiles' registers set, and reads it at -13.4 ps. The ECO timed outputs 40 ps
  tighter than their budgets, which no longer covers that 61 ps.

The ECO's changes
-----------------

* Clock nets with a register pin over 57 ps at SS (was 62): the registers farther than
  40 um from the net's driver are grouped (a register joins a group when it lies within
  25 um of one of its members), and each group that holds a pin over the bound gets a
  BUFx6f at its centre, fed from the same net, that drives the group alone. A group is
  split only where each register's outputs keep 40 ps of setup slack at SS, and only in
  the closing rounds ahead of the last, so that a hold repair follows. Where no group is
  split, the driver takes the next size, as before.
* Outputs are timed 70 ps tighter than their budgets (was 40).

Run top-80 (not kept)
---------------------

The first form also asked 40 ps of hold slack at FF on each data input of a group's
registers. Every group failed it: the scan inputs of the slot step copies hold 18 to
30 ps at FF, and ``rdata_returned[5]``'s data input 38.3 ps. No group was split, the
closing rounds upsized 21 drivers and the clock nets over 57 ps stayed. With 70 ps on
the outputs the ECO ended at +10.3 ps of setup and +8.3 ps of hold in its own view, with
no pin over its limits.

Run top-81 and top-82
---------------------

Run top-81 asked setup slack on the outputs alone, in the rounds ahead of the last. The
first closing round split nine groups (27 registers) off seven clock nets, among them
the two above, and the second round's hold repair took in the inputs that the later
clock left short:

=======================  ===============================  ===========  ==============
Net                      Registers split off              Near (um)    Buffer
=======================  ===============================  ===========  ==============
clknet_leaf_7__11717_    4 BIST pair registers            (588, 23)    split_1
clknet_leaf_81_clk       ``busy_returned[4]``             (501, 31)    split_2
clknet_leaf_81_clk       ``awake_seen[6]``                (604, 31)    split_3
clknet_leaf_10__11670_   4 returned read data bits        (375, 162)   split_4
clknet_leaf_10__11670_   3 returned read data bits        (484, 161)   split_5
clknet_leaf_5__11670_    ``rdata_returned[5]``, ``[6]``   (98, 33)     split_6
clknet_leaf_4__11679_    4 ``tile_slot_close`` registers  (440, 163)   split_7
clknet_leaf_2__11683_    6 ``tile_slot_step`` copies      (341, 168)   split_8
clknet_leaf_16__11721_   ``xbar_valid[6]``, ``[7]``       (189, 29)    split_9
=======================  ===============================  ===========  ==============

The closing rounds also upsized 17, 20 and 7 clock drivers and moved three port flops to
another leaf (``start_sample``, ``bist_done``, ``bist_fail``). The ECO went from -24.9 ps
of setup and +1.9 ps of hold with 77 pins over its limits to +3.3 ps and +13.3 ps with
none, in its own view with the outputs 70 ps tight. On the flow's extraction at SS the
far pins now read 12.6 ps (``rdata_returned[5]``, ``[6]``) and 14.6 ps (the slot step
copies), their clocks 24 to 27 ps later than before (730.5 against 706.4 ps and 726.5
against 699.9 ps), and the worst register clock pin of the top is 56.4 ps
(``u_match.tile_slot_close_drop[7]``). The top alone reads ``bist_fail`` at +52.8 ps,
and flat timing (run flat-22) meets setup at SS by 7.1 ps in the functional and BIST
modes, worst at ``xbar_load``, and hold at FF by 3.2 ps.

Top-81's netlist names each new buffer and its net alike, and the simulator's build of
the routed netlist stopped on it in the scan shift and power runs. Run top-82 names the
net ``eco_clock_split_N_out`` (commit 632a79f) and gives the same figures; flat timing
on it (run flat-23) reads as flat-22. Top-82 is the layout of run signoff-09.

Left as they are
----------------

The ECO's bound also takes in the clock pins of clock gates and SRAMs. On top-82's
flow extraction at SS, seven SRAM clock pins (the second SRAM of seven tiles, each on
the net behind its gate) read 58.1 to 73.2 ps, the worst ``u_sram_3_1``, and six clock
gate pins 57.7 to 85.1 ps, the worst ``u_sram_6_0``'s RAM gate. Their drivers were
upsized in each round, and the gates' and SRAMs' pins are no register's, so no group
was split there.
